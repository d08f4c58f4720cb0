#!/usr/bin/env python3
"""Gate for CI: fail on negative slack or routing overflow of a layout stage unless signoff/pending lists it."""

import argparse
import pathlib
import re
import sys


def figures(stage_dir):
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
    return found


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    stage_dir = pathlib.Path(arguments.build) / arguments.stage
    listed = pending_keys(pathlib.Path(arguments.pending))
    failed = False
    for name, value in figures(stage_dir).items():
        key = f"{arguments.stage}_{name}"
        miss = value < 0 if name.endswith("slack") else value > 0
        if miss and key not in listed:
            print(f"FAIL {key} = {value}, and signoff/pending does not list it")
            failed = True
        elif not miss and key in listed:
            print(f"FAIL {key} = {value} is met, so its row in signoff/pending must go")
            failed = True
        else:
            print(f"{'open' if miss else 'pass'} {key} = {value}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
