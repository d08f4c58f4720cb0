#!/usr/bin/env python3
"""Gate for CI: fail on negative slack, routing overflow, router violations or a utilization miss of
a layout stage that signoff/pending does not list, or that is worse than the figure listed there."""

import argparse
import pathlib
import re
import sys

# A listed miss may move by this much before the gate fails: a few picoseconds of slack, no gcell
# edge, no router violation and one printed step of utilization.
TOLERANCE = {"ns": 0.005, "edges": 0, "violations": 0, "%": 0.1}
UNITS = {"slack": {"ns": 1.0, "ps": 0.001}, "overflow": {"edges": 1}, "drc": {"violations": 1},
         "utilization": {"%": 1.0}}
FIGURE = re.compile(r"(-?\d[\d,]*(?:\.\d+)?) ?(ns|ps|edges|violations|%)(?=[\s,;]|$)")


def figures(stage_dir):
    if not (stage_dir / "summary.rpt").exists():
        raise SystemExit(f"check_stage: {stage_dir}/summary.rpt is missing")
    summary = (stage_dir / "summary.rpt").read_text()
    found = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?[\d.]+)", summary, re.M)
        if not match:
            raise SystemExit(f"check_stage: no 'worst slack {kind}' line in {stage_dir}/summary.rpt")
        found["setup_slack" if kind == "max" else "hold_slack"] = float(match[1])
    log = stage_dir / "log.txt"
    if stage_dir.name == "global_route":
        if not log.exists():
            raise SystemExit(f"check_stage: {log} is missing")
        # The router's warnings name the edges over their adjusted capacity (GRT-9016) and those with
        # more wires than free tracks (GRT-9014, also after an incremental route). A route that ends
        # congested (GRT-0115) counts the edges over their adjusted capacity in the congestion
        # report that it wrote, which an incremental route can leave with no GRT-9014 at all. The
        # last of these stands, and none of them means no overflow.
        text = log.read_text()
        events = re.findall(r"GRT-9016\] (\d+) gcell edges exceed|GRT-9014\] (\d+) gcell edges have more wires"
                            r"|(GRT-0115)\]", text)
        if not events:
            found["overflow"] = 0
        elif events[-1][2]:
            report = stage_dir / "congestion.rpt"
            if not report.exists():
                raise SystemExit(f"check_stage: the route ended congested (GRT-0115) and {report} is missing")
            edges = report.read_text().count("violation type:")
            if not edges:
                raise SystemExit(f"check_stage: the route ended congested (GRT-0115) and {report} lists no edge")
            found["overflow"] = edges
        else:
            found["overflow"] = int(events[-1][0] or events[-1][1])
    if stage_dir.name == "route":
        # The router writes each violation it leaves as a "violation type:" line, and an empty
        # report when it leaves none.
        report = stage_dir / "drc.rpt"
        if not report.exists():
            raise SystemExit(f"check_stage: {report} is missing")
        text = report.read_text()
        count = len(re.findall(r"^\s*violation type:", text, re.M))
        if not count and text.strip():
            raise SystemExit(f"check_stage: {report} is not empty and lists no violation")
        found["drc"] = count
    return found


# UTILIZATION
# The layout checks' verdict line gives the judged figure and its band. A miss is the distance from
# the band, so a figure that moves away from the band is worse whichever side it lies on.
def utilization(checks_dir):
    report = checks_dir / "utilization.txt"
    if not report.exists():
        raise SystemExit(f"check_stage: {report} is missing (make utilization first)")
    match = re.search(r"^(PASS|FAIL) netlist utilization (-?[\d.]+)% (?:within|outside) (-?[\d.]+) to (-?[\d.]+)%$",
                      report.read_text(), re.M)
    if not match:
        raise SystemExit(f"check_stage: no netlist utilization verdict in {report}")
    return float(match[2]), float(match[3]), float(match[4])


def distance(value, low, high):
    return max(low - value, value - high, 0.0)


# OPEN ITEMS
# A row of signoff/pending is its key, then the figure and unit of the miss, then its cause.
def pending_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows.setdefault(words[0], []).append(words[1] if len(words) > 1 else "")
    return rows


def listed_figure(text, kind):
    """The row's figure in the gate's unit (ns, edges or %), or None when the row gives none."""
    match = FIGURE.match(text)
    if not match or match[2] not in UNITS[kind]:
        return None
    return float(match[1].replace(",", "")) * UNITS[kind][match[2]]


def judge(key, value, kind, miss, worse, rows, pending):
    """Print the verdict of one figure and return whether it fails."""
    unit = next(iter(UNITS[kind]))
    tolerance = TOLERANCE[unit]

    def shown(figure):
        return f"{figure:g}{'' if unit == '%' else ' '}{unit}"

    if key not in rows:
        if miss:
            print(f"FAIL {key} = {shown(value)}, and {pending} does not list it")
            return True
        print(f"pass {key} = {shown(value)}")
        return False
    if len(rows[key]) > 1:
        print(f"FAIL {key} = {shown(value)}: {pending} lists it {len(rows[key])} times")
        return True
    bound = listed_figure(rows[key][0], kind)
    if bound is None:
        print(f"FAIL {key} = {shown(value)}: its row in {pending} does not begin with a figure in "
              f"{' or '.join(UNITS[kind])} ('{rows[key][0][:40]}')")
        return True
    if not miss:
        print(f"FAIL {key} = {shown(value)} is met, so its row in {pending} must go")
        return True

    # Figures are printed to the unit's last digit, so a tie with the tolerance passes.
    excess = worse(value, bound)
    if excess > tolerance + 1e-9:
        print(f"FAIL {key} = {shown(value)} is worse than the {shown(bound)} listed in {pending} "
              f"(tolerance {shown(tolerance)})")
        return True
    if -excess > tolerance + 1e-9:
        print(f"open {key} = {shown(value)}, better than the {shown(bound)} listed, so the row's figure can be updated")
    else:
        print(f"open {key} = {shown(value)}, listed at {shown(bound)}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", help="a layout stage such as global_route or finish, or utilization")
    parser.add_argument("--revision", choices=("base", "final"), default="base")
    parser.add_argument("--build", help="default build, or build/final_revision for the final revision")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build or ("build" if arguments.revision == "base" else "build/final_revision"))
    pending = pathlib.Path(arguments.pending)
    rows = pending_rows(pending)

    if arguments.stage == "utilization":
        value, low, high = utilization(build / "layoutchecks")
        key = f"{arguments.revision}_utilization"
        failed = judge(key, value, "utilization", distance(value, low, high) > 0,
                       lambda measured, bound: distance(measured, low, high) - distance(bound, low, high),
                       rows, pending)
        return 1 if failed else 0

    prefix = "final_" if arguments.revision == "final" else ""
    failed = False
    for name, value in figures(build / arguments.stage).items():
        key = f"{prefix}{arguments.stage}_{name}"
        if name.endswith("slack"):
            failed |= judge(key, value, "slack", value < 0, lambda measured, bound: bound - measured, rows, pending)
        elif name == "drc":
            failed |= judge(key, value, "drc", value > 0, lambda measured, bound: measured - bound, rows, pending)
        else:
            failed |= judge(key, value, "overflow", value > 0, lambda measured, bound: measured - bound, rows, pending)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
