#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

CORNER_VOLTAGES = {"slow": 1.08, "typical": 1.20, "fast": 1.32}
SPEF_CAPACITANCE_UNITS = {"nominal": "1 PF", "max": "1.12 PF", "min": "0.88 PF"}
LOG_PROBLEM = re.compile(r"^(\[(WARNING|ERROR|CRITICAL) ([A-Z]+-\d+)\]|Warning|Error)")


class CheckError(Exception):
    pass


# DEF PINS

def def_pins(path):
    """Die box and {port: (direction, use, [(layer, x0, y0, x1, y1)])} in DEF units."""
    die = None
    dbu = None
    pins = {}
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(numbers[:4])
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                name, direction, use, shapes = parse_def_pin(statement)
                entry = pins.setdefault(name, (direction, use, []))
                entry[2].extend(shapes)
                statement = []
    if die is None or dbu is None or not pins:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS")
    return dbu, die, pins


def parse_def_pin(words):
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    shapes = []
    pending = []
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            x0, y0, x1, y1 = (int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8]))
            pending.append((words[index + 1], x0, y0, x1, y1))
            index += 9
            continue
        if words[index] in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient != "N":
                raise CheckError(f"DEF pin {name}: orientation {orient} is not read")
            shapes.extend((layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pending)
            pending = []
            index += 6
            continue
        index += 1
    if pending:
        raise CheckError(f"DEF pin {name} has shapes without a place")
    return name, direction, use, shapes


def read_pin_map(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().strip().split(",")
        if header != ["port", "direction", "use", "layer", "x_min", "y_min", "x_max", "y_max", "side"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.strip().split(",")
            if len(fields) != 9:
                raise CheckError(f"{path}:{number}: {len(fields)} fields")
            port, direction, use, layer = fields[:4]
            entry = rows.setdefault(port, (direction, use, []))
            entry[2].append((layer, *(float(value) for value in fields[4:8])))
    return rows


# VIEWS

def check_views(arguments):
    problems = []
    handoff = Path(arguments.handoff)
    top = arguments.top
    for name in arguments.views:
        path = handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{name}: missing or empty")
    if problems:
        raise CheckError("; ".join(problems))

    # Pin map against the DEF
    dbu, die, pins = def_pins(arguments.def_file)
    pin_map = read_pin_map(handoff / f"{top}_pins.csv")
    if set(pin_map) != set(pins):
        missing = sorted(set(pins) - set(pin_map))
        extra = sorted(set(pin_map) - set(pins))
        problems.append(f"pin map: {len(missing)} DEF pins missing {missing[:5]}, {len(extra)} extra {extra[:5]}")
    for port in sorted(set(pins) & set(pin_map)):
        direction, use, shapes = pins[port]
        map_direction, map_use, map_shapes = pin_map[port]
        if (map_direction, map_use) != (direction.lower(), use.lower()):
            problems.append(f"pin map: {port} is {map_direction} {map_use}, the DEF has {direction} {use}")
        expected = sorted((layer, *(value / dbu for value in box)) for layer, *box in shapes)
        found = sorted(map_shapes)
        if len(found) != len(expected) or any(
                a[0] != b[0] or any(abs(x - y) > 0.0005 for x, y in zip(a[1:], b[1:])) for a, b in zip(found, expected)):
            problems.append(f"pin map: the shapes of {port} differ from the DEF's")
    if not problems:
        shape_count = sum(len(entry[2]) for entry in pins.values())
        print(f"pin map: {len(pin_map)} ports, {shape_count} shapes, equal to the DEF's")

    # GDS
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(handoff / f"{top}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        problems.append(f"GDS: top cells {tops}, expected {top} alone")
    else:
        box = layout.top_cell().dbbox()
        die_um = [value / dbu for value in die]
        edges = [box.left, box.bottom, box.right, box.top]
        if any(abs(edge - expected) > 0.001 for edge, expected in zip(edges, die_um)):
            problems.append(f"GDS: {top} spans {edges} um, the die {die_um}")
        print(f"gds: top cell {top}, {box.width():.3f} x {box.height():.3f} um, "
              f"{layout.cells()} cells, die {die_um[2] - die_um[0]:.3f} x {die_um[3] - die_um[1]:.3f} um")

    # Liberty corners
    for path in sorted(handoff.glob(f"{top}_*_*.lib")):
        corner = path.stem.rsplit("_", 1)[1]
        text = path.read_text()
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        period = re.search(r"timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(\"([\d.]+)\"", text)
        if corner not in CORNER_VOLTAGES or not voltage or float(voltage.group(1)) != CORNER_VOLTAGES[corner]:
            problems.append(f"{path.name}: nominal voltage {voltage and voltage.group(1)} for corner {corner}")
        if not period:
            problems.append(f"{path.name}: no minimum period")
        else:
            print(f"liberty: {path.name}, {voltage.group(1)} V, minimum period {float(period.group(1)):.3f} ns")

    # SPEF headers
    for extraction, unit in SPEF_CAPACITANCE_UNITS.items():
        path = handoff / f"{top}_{extraction}.spef"
        with open(path) as stream:
            header = [next(stream, "") for _ in range(20)]
        found = [line.split(None, 1)[1].strip() for line in header if line.startswith("*C_UNIT")]
        if found != [unit]:
            problems.append(f"{path.name}: capacitance unit {found}, expected {unit}")
        else:
            print(f"spef: {path.name}, capacitance unit {unit}")

    if problems:
        raise CheckError("; ".join(problems))


# LOGS

def check_log(arguments):
    problems = []
    for line in Path(arguments.log).read_text(errors="replace").splitlines():
        match = LOG_PROBLEM.match(line)
        if match and match.group(3) not in arguments.allow:
            problems.append(line)
    if problems:
        raise CheckError(f"{arguments.log}: {len(problems)} warnings or errors, such as " + " | ".join(problems[:3]))
    print(f"log: {arguments.log} clean" + (f" but for {' '.join(arguments.allow)}" if arguments.allow else ""))


# MODEL WRAPPER

def write_wrapper(arguments):
    header = []
    with open(arguments.netlist) as stream:
        for line in stream:
            if re.match(r"\s*(wire|assign|sg13g2_|RM_)", line):
                break
            header.append(line)
    module = re.search(r"module\s+(\S+)\s*\(", "".join(header))
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", "".join(header), re.M)
    if not module or not ports:
        raise CheckError(f"{arguments.netlist}: no module header")
    name = module.group(1)
    lines = [f"module {name}_model ({', '.join(port for _, _, port in ports)});"]
    lines += [f"  {direction} {width or ''}{port};" for direction, width, port in ports]
    lines.append(f"  {name} u_block (" + ",\n    ".join(f".{port}({port})" for _, _, port in ports) + ");")
    lines.append("endmodule")
    Path(arguments.output).write_text("\n".join(lines) + "\n")


# COMPARISON

def read_port_timing(path):
    rows = {}
    with open(path) as stream:
        if stream.readline().split() != ["port", "kind", "late", "early"]:
            raise CheckError(f"{path}: no header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()}")
            port, kind, late, early = fields
            rows[port] = (kind, late, early)
    if not rows:
        raise CheckError(f"{path}: no ports")
    return rows


def value(text):
    """A figure in ns, or 'untimed' for a port or check that no path reaches."""
    if text in ("none", "INF"):
        return "untimed"
    number = float(text)
    if math.isinf(number):
        return "untimed" if number > 0 else "-INF"
    return number


FIGURES = {
    "input": ("setup slack", "hold slack"),
    "output": ("clock-to-out max", "clock-to-out min"),
    "clock": ("latency max", "latency min"),
}


def compare(arguments):
    flat = read_port_timing(arguments.flat)
    model = read_port_timing(arguments.model)
    margin = arguments.margin_ps / 1000.0
    lines = [f"{'port':24} {'figure':17} {'block':>10} {'model':>10} {'diff ps':>8}"]
    misses = []
    groups = {}
    if set(flat) != set(model):
        misses.append(f"ports differ: {sorted(set(flat) ^ set(model))[:5]}")
    for port in sorted(set(flat) & set(model), key=port_order):
        kind = flat[port][0]
        if model[port][0] != kind:
            misses.append(f"{port}: {kind} in the block, {model[port][0]} in the model")
            continue
        for figure, block_text, model_text in zip(FIGURES[kind], flat[port][1:], model[port][1:]):
            block_value, model_value = value(block_text), value(model_text)
            group = groups.setdefault((re.sub(r"\[\d+\]$", "", port), figure), {"bits": 0, "untimed": 0, "worst": None})
            group["bits"] += 1
            if isinstance(block_value, str) or isinstance(model_value, str):
                miss = block_value != model_value
                group["untimed"] += 1
                lines.append(f"{port:24} {figure:17} {block_value:>10} {model_value:>10} {'':>8}"
                             + (" MISS" if miss else ""))
                if miss:
                    misses.append(f"{port} {figure}: {block_value} in the block, {model_value} in the model")
                continue
            difference = model_value - block_value
            miss = abs(difference) > margin
            lines.append(f"{port:24} {figure:17} {block_value:10.4f} {model_value:10.4f} {difference * 1000:8.1f}"
                         + (" MISS" if miss else ""))
            if miss:
                misses.append(f"{port} {figure}: model {model_value:.4f} ns, block {block_value:.4f} ns, "
                              f"{difference * 1000:+.1f} ps")
            if group["worst"] is None or abs(difference) > abs(group["worst"][0]):
                group["worst"] = (difference, port, block_value, model_value)

    summary = [f"{'ports':16} {'bits':>4} {'figure':17} {'worst diff ps':>13} {'at':24} {'block':>10} {'model':>10}"]
    for (bus, figure), group in sorted(groups.items(), key=lambda item: (port_order(item[0][0]), item[0][1])):
        untimed = f" ({group['untimed']} untimed)" if group["untimed"] else ""
        if group["worst"] is None:
            summary.append(f"{bus:16} {group['bits']:4} {figure:17} {'untimed':>13}")
        else:
            difference, port, block_value, model_value = group["worst"]
            summary.append(f"{bus:16} {group['bits']:4} {figure:17} {difference * 1000:13.1f} {port:24} "
                           f"{block_value:10.4f} {model_value:10.4f}{untimed}")
    timed = [group["worst"] for group in groups.values() if group["worst"] is not None]
    largest = max(timed, key=lambda entry: abs(entry[0])) if timed else None
    compared = sum(group["bits"] - group["untimed"] for group in groups.values())
    untimed = sum(group["untimed"] for group in groups.values())
    verdict = (f"{len(misses)} misses beyond {arguments.margin_ps:g} ps" if misses
               else f"{compared} figures of {len(flat)} ports within {arguments.margin_ps:g} ps, "
               f"{untimed} untimed on both sides")
    if largest:
        verdict += f"; largest difference {largest[0] * 1000:+.1f} ps ({largest[1]})"
    if not compared:
        misses.append("no figure is timed on both sides")
    if arguments.output:
        Path(arguments.output).write_text("\n".join(summary + [""] + lines + ["", verdict]) + "\n")
    print("\n".join(summary))
    for miss in misses[:20]:
        print(f"MISS {miss}")
    print(f"{arguments.label}: {verdict}")
    if misses:
        raise CheckError(f"{arguments.label}: the model differs from the block")


def port_order(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


# PLANTED MISMATCH

TABLE = re.compile(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)(\);)")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def plant(arguments):
    """Copies a Liberty model with the late clock-to-out tables of one port shifted."""
    text = Path(arguments.liberty).read_text()
    start = text.find(f'pin("{arguments.port}")')
    if start < 0:
        raise CheckError(f"{arguments.liberty}: no pin {arguments.port}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    groups = text[start:end].split("timing()")
    shifted = 0
    for index, group in enumerate(groups[1:], 1):
        if "sdf_cond" in group or "timing_type : rising_edge;" not in group:
            continue
        groups[index], count = TABLE.subn(
            lambda match: match.group(1) + NUMBER.sub(
                lambda number: f"{float(number.group(0)) + arguments.shift:.5f}", match.group(2)) + match.group(3),
            group)
        shifted += count
    if not shifted:
        raise CheckError(f"{arguments.liberty}: {arguments.port} has no late clock-to-out table")
    Path(arguments.output).write_text(text[:start] + "timing()".join(groups) + text[end:])
    print(f"planted: {shifted} late clock-to-out tables of {arguments.port} "
          f"{arguments.shift * 1000:+.0f} ps in {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    views = commands.add_parser("views", help="files, pin map, GDS, Liberty corners and SPEF units")
    views.add_argument("--handoff", required=True)
    views.add_argument("--top", required=True)
    views.add_argument("--def", dest="def_file", required=True)
    views.add_argument("views", nargs="+")
    views.set_defaults(run=check_views)

    log = commands.add_parser("log", help="no warning or error in a session's log")
    log.add_argument("log")
    log.add_argument("--allow", nargs="*", default=[])
    log.set_defaults(run=check_log)

    wrapper = commands.add_parser("wrapper", help="a netlist that instantiates the model")
    wrapper.add_argument("netlist")
    wrapper.add_argument("output")
    wrapper.set_defaults(run=write_wrapper)

    comparison = commands.add_parser("compare", help="model against block, port by port")
    comparison.add_argument("flat")
    comparison.add_argument("model")
    comparison.add_argument("--margin-ps", type=float, required=True)
    comparison.add_argument("--label", default="comparison")
    comparison.add_argument("--output")
    comparison.set_defaults(run=compare)

    planted = commands.add_parser("plant", help="a model copy with one port's late arcs shifted")
    planted.add_argument("liberty")
    planted.add_argument("output")
    planted.add_argument("--port", required=True)
    planted.add_argument("--shift", type=float, required=True, help="ns")
    planted.set_defaults(run=plant)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
