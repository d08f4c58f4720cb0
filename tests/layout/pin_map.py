#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

from utilization import InputError, core_box, macro_boxes, read_def, read_lefs

SECTOR_BITS = 60
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CENTRE_TOLERANCE_UM = 10.0
SIDE_ORDER = ("west", "north", "east", "south", "core")
EDGE_DIRECTION = {"west": "horizontal", "east": "horizontal", "north": "vertical", "south": "vertical"}
EDGE_LAYER = {"west": "Metal3", "east": "Metal3", "north": "Metal4", "south": "Metal4"}
EDGE_PITCH_UM = {"west": 2.52, "east": 2.52, "north": 1.92, "south": 1.92}
# Tracks start at the die origin: y on Metal3, x on Metal4.
TRACK_PITCH_UM = {"Metal3": 0.42, "Metal4": 0.48}
SIDE_RULES = (
    (r"sl_(valid|ready|data)\[\d+\]$", "west"),
    (r"clk_core$", "west"),
    (r"ev_", "east"),
    (r"s_axi_", "north"),
    (r"clk_cfg_out$", "north"),
    (r"scan_", "south"),
    (r"test_mode$", "south"),
    (r"rst_", "south"),
)


def is_supply(pin):
    return pin.use in ("POWER", "GROUND")


def pin_boxes(pin):
    return [box for port in pin.ports for box in port.boxes()]


def side_of(box, die):
    _, x0, y0, x1, y1 = box
    touched = [side for side, reached in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                          ("south", y0 <= die[1]), ("north", y1 >= die[3])) if reached]
    if len(touched) == 1:
        return touched[0]
    return "core" if not touched else "corner"


def position(box, side):
    _, x0, y0, x1, y1 = box
    return (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2


def sector_of(name):
    match = re.match(r"sl_(valid|ready|data)\[(\d+)\]$", name)
    if not match:
        return None
    index = int(match.group(2))
    return index // SECTOR_BITS if match.group(1) == "data" else index


def interface_of(name):
    sector = sector_of(name)
    if sector is not None:
        return f"sector {sector}"
    if name == "clk_core":
        return "core clock"
    if name.startswith("ev_"):
        return "event port"
    if name.startswith("s_axi_") or name == "clk_cfg_out":
        return "AXI"
    return "scan, test and reset"


def bus_of(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def along_edge(side):
    return (lambda at: -at) if side in ("west", "east") else (lambda at: at)


def region_span(design, name):
    boxes = design.regions.get(name)
    if not boxes:
        return None
    return min(box[1] for box in boxes), max(box[3] for box in boxes)


# MAP

def pin_rows(design):
    rows = []
    for pin in design.pins.values():
        boxes = pin_boxes(pin)
        if not boxes:
            rows.append((pin, "unplaced", "", None))
            continue
        side = "core" if is_supply(pin) else side_of(boxes[0], design.die)
        layers = " ".join(sorted({box[0] for box in boxes}))
        at = position(boxes[0], side) if side in EDGE_DIRECTION else None
        rows.append((pin, side, layers, at))

    def order(row):
        pin, side, _, at = row
        rank = SIDE_ORDER.index(side) if side in SIDE_ORDER else len(SIDE_ORDER)
        along = 0 if at is None else (-at if side in ("west", "east") else at)
        return rank, along, pin.name

    return sorted(rows, key=order)


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def centre_text(design, pin):
    _, x0, y0, x1, y1 = pin_boxes(pin)[0]
    return f"({design.microns((x0 + x1) / 2):.3f}, {design.microns((y0 + y1) / 2):.3f})"


def interface_rows(design, rows):
    groups = {}
    for pin, side, _, at in rows:
        if side in EDGE_DIRECTION and not is_supply(pin):
            groups.setdefault((side, interface_of(pin.name)), []).append((pin, at))
    lines = []
    for (side, label), members in groups.items():
        members.sort(key=lambda member: along_edge(side)(member[1]))
        steps = sorted({round(design.microns(abs(b[1] - a[1])), 3) for a, b in zip(members, members[1:])})
        if not steps:
            pitch = "-"
        elif len(steps) == 1:
            pitch = f"{steps[0]:.3f}"
        else:
            pitch = f"{steps[0]:.3f} to {steps[-1]:.3f}"
        layers = " ".join(sorted({box[0] for pin, _ in members for box in pin_boxes(pin)}))
        first, last = members[0][0], members[-1][0]
        order = (SIDE_ORDER.index(side), along_edge(side)(members[0][1]))
        lines.append((order, (label, side, layers, str(len(members)), pitch,
                              f"{first.name} {centre_text(design, first)}",
                              f"{last.name} {centre_text(design, last)}")))
    return [line for _, line in sorted(lines)]


def write_map(design, def_file, rows, path):
    um = design.microns
    die = design.die
    summary = []
    for side in SIDE_ORDER:
        places = [at for _, where, _, at in rows if where == side and at is not None]
        count = sum(1 for _, where, _, _ in rows if where == side)
        if not count:
            continue
        span = (f"{um(min(places)):.3f}", f"{um(max(places)):.3f}") if places else ("-", "-")
        summary.append((side, str(count), *span))
    lines = []
    for pin, side, layers, at in rows:
        direction = pin.direction.lower() or "-"
        if at is not None:
            place = f"{um(at):.3f}"
        else:
            place = f"{sum(len(port.shapes) for port in pin.ports)} shapes"
        lines.append((pin.name, direction, side, layers or "-", place))
    text = [
        "Pin map",
        "=======",
        "",
        f"The pins of ``{design.name}`` as placed in ``{def_file}``, on a die of "
        f"{um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um. A position is the centre of the "
        "pin in um from the lower left corner of the die, taken along its edge: y on the west and east "
        "edges, x on the north and south edges. Supply pins cover the core.",
        "",
        table(("Side", "Pins", "From (um)", "To (um)"), summary),
        "",
        "Interfaces run north to south on the west and east edges and west to east on the north and "
        "south edges. First and last are pin centres (x, y) in um.",
        "",
        table(("Interface", "Side", "Layer", "Pins", "Pitch (um)", "First", "Last"), interface_rows(design, rows)),
        "",
        table(("Port", "Direction", "Side", "Layer", "Position (um)"), lines),
        "",
    ]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(text))


# RULES

def check_rules(design, library, rows):
    um = design.microns
    problems = []
    core = core_box(design, library)
    centre_y = (core[1] + core[3]) / 2
    macros = macro_boxes(design, library)
    east_column = max((box[2] for box in macros.values()), default=None)
    band = region_span(design, "band")
    if band is None:
        problems.append("the DEF has no band region, so the event pins are not placed against it")
    if east_column is None:
        problems.append("the DEF has no macros, so the east column is unknown")
    sectors = {}
    placed = []

    for pin, side, layers, at in rows:
        name = pin.name
        if is_supply(pin):
            continue
        if side == "unplaced":
            problems.append(f"{name}: not placed")
            continue
        wanted = next((want for pattern, want in SIDE_RULES if re.match(pattern, name)), None)
        if wanted is None:
            problems.append(f"{name}: no side rule for this port")
            continue
        if side != wanted:
            problems.append(f"{name}: on the {side} edge, expected {wanted}")
            continue
        for layer in layers.split():
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{name}: on {layer}, not a signal layer")
            elif library.layer_directions.get(layer) != EDGE_DIRECTION[side]:
                problems.append(f"{name}: on {layer}, which does not run {EDGE_DIRECTION[side]}ly off the {side} edge")
            if layer != EDGE_LAYER[side]:
                problems.append(f"{name}: on {layer} instead of {EDGE_LAYER[side]}, the layer of the {side} edge")
        track = round(TRACK_PITCH_UM[EDGE_LAYER[side]] * design.dbu)
        origin = design.die[1] if side in ("west", "east") else design.die[0]
        if round(2 * (at - origin)) % (2 * track):
            problems.append(f"{name}: off the {EDGE_LAYER[side]} tracks at {um(at):.3f} um "
                            f"(every {um(track):.2f} um from the die origin)")
        placed.append((name, side, at))
        boxes = pin_boxes(pin)
        low = min(box[2] if side in ("west", "east") else box[1] for box in boxes)
        high = max(box[4] if side in ("west", "east") else box[3] for box in boxes)

        sector = sector_of(name)
        if sector is not None:
            sectors.setdefault(sector, []).append((name, low, high))
        elif name == "clk_core":
            if abs(at - centre_y) > CENTRE_TOLERANCE_UM * design.dbu:
                problems.append(f"clk_core: {um(at - centre_y):+.3f} um from the centre line, "
                                f"more than {CENTRE_TOLERANCE_UM} um")
        elif name.startswith("ev_") and band is not None:
            if low < band[0] or high > band[1]:
                problems.append(f"{name}: at {um(at):.3f} um, outside the middle band "
                                f"{um(band[0]):.3f} to {um(band[1]):.3f} um")
        elif wanted in ("north", "south") and east_column is not None:
            if low < east_column:
                problems.append(f"{name}: at x {um(at):.3f} um, west of the east column at {um(east_column):.3f} um")

    # SECTOR LINKS
    count = max(sectors) + 1 if sectors else 0
    if count == 0:
        problems.append("no sector link pins")
    for sector in range(count):
        members = sectors.get(sector, [])
        if len(members) != SECTOR_BITS + 2:
            problems.append(f"sector {sector}: {len(members)} link pins, expected {SECTOR_BITS + 2}")
        span = region_span(design, f"skid_{sector}")
        if span is None:
            problems.append(f"sector {sector}: the DEF has no region skid_{sector}")
        else:
            for name, low, high in members:
                if low < span[0] or high > span[1]:
                    problems.append(f"{name}: at {um((low + high) / 2):.3f} um, outside the span of sector {sector} "
                                    f"({um(span[0]):.3f} to {um(span[1]):.3f} um)")
        if not members:
            continue
        north_half = sector < count / 2
        for name, low, high in members:
            if (low <= centre_y) if north_half else (high >= centre_y):
                problems.append(f"{name}: sector {sector} not in the {'north' if north_half else 'south'} half")
        if sector + 1 in sectors:
            lowest = min(low for _, low, _ in members)
            below = max(sectors[sector + 1], key=lambda member: member[2])
            if below[2] >= lowest:
                problems.append(f"{below[0]}: sector {sector + 1} reaches {um(below[2]):.3f} um, "
                                f"not south of sector {sector} (lowest at {um(lowest):.3f} um)")

    # BIT ORDER
    # Every bus runs one way along its edge. The way most of its bits step is taken as its order,
    # and each step against it is a miss.
    buses = {}
    for name, side, at in placed:
        bus, index = bus_of(name)
        if bus is not None:
            buses.setdefault(bus, []).append((index, side, at))
    for bus, bits in sorted(buses.items()):
        bits.sort()
        if len({side for _, side, _ in bits}) > 1:
            problems.append(f"{bus}: bits on more than one edge")
            continue
        side = bits[0][1]
        steps = list(zip(bits, bits[1:]))
        rising = sum(1 for lower, upper in steps if upper[2] > lower[2])
        way = 1 if 2 * rising >= len(steps) else -1
        for lower, upper in steps:
            if (upper[2] - lower[2]) * way <= 0:
                problems.append(f"{bus}: bits out of order along the {side} edge, [{lower[0]}] at "
                                f"{um(lower[2]):.3f} um and [{upper[0]}] at {um(upper[2]):.3f} um")

    # PITCH
    interfaces = {}
    for name, side, at in placed:
        interfaces.setdefault(interface_of(name), []).append((at, name, side))
    for label, members in sorted(interfaces.items()):
        members.sort()
        for (low_at, low_name, side), (high_at, high_name, _) in zip(members, members[1:]):
            pitch = round(EDGE_PITCH_UM[side] * design.dbu)
            if abs(high_at - low_at - pitch) > 0.5:
                problems.append(f"{label}: {low_name} and {high_name} are {um(high_at - low_at):.3f} um apart, "
                                f"not one pitch of {um(pitch):.2f} um")

    # TOUCHING PINS
    shapes = sorted((box[0], box[1], box[2], box[3], box[4], pin.name)
                    for pin in design.pins.values() if not is_supply(pin) for box in pin_boxes(pin))
    for index, (layer, x0, y0, x1, y1, name) in enumerate(shapes):
        for other in shapes[index + 1:]:
            if other[0] != layer or other[1] > x1:
                break
            if other[5] != name and other[2] <= y1 and other[4] >= y0:
                problems.append(f"{name}: touches {other[5]} on {layer}")
    return problems


# COMPARISON

def describe(boxes):
    if not boxes:
        return "no shapes"
    text = "; ".join(f"{box[0]} ({float(box[1]):.3f} {float(box[2]):.3f}) ({float(box[3]):.3f} {float(box[4]):.3f})"
                     for box in boxes[:2])
    return text + (" ..." if len(boxes) > 2 else "")


def compare(design, other):
    def scaled(target, value):
        return Fraction(value, target.dbu)

    def shapes(target, pin):
        return sorted((box[0], *(scaled(target, value) for value in box[1:])) for box in pin_boxes(pin))

    differences = []
    if [scaled(design, value) for value in design.die] != [scaled(other, value) for value in other.die]:
        differences.append("die areas differ")
    for name in sorted(set(design.pins) | set(other.pins)):
        if name not in other.pins:
            differences.append(f"{name}: only in the first DEF")
            continue
        if name not in design.pins:
            differences.append(f"{name}: only in the second DEF")
            continue
        first, second = design.pins[name], other.pins[name]
        if (first.direction, first.use) != (second.direction, second.use):
            differences.append(f"{name}: {first.direction} {first.use} against {second.direction} {second.use}")
        ours, theirs = shapes(design, first), shapes(other, second)
        if ours != theirs:
            differences.append(f"{name}: {describe(ours)} against {describe(theirs)}")
    return differences


def report(title, problems):
    if problems:
        print(f"FAIL {title}: {len(problems)} problems")
        for problem in problems[:40]:
            print(f"    {problem}")
        if len(problems) > 40:
            print(f"    and {len(problems) - 40} more")
    else:
        print(f"PASS {title}")


def main():
    parser = argparse.ArgumentParser(description="Pin map of a placed block, checked against the floorplan's pin rules.")
    parser.add_argument("def_file", help="DEF with the placed pins")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF (repeat)")
    parser.add_argument("--output", required=True, help="pin map to write, reStructuredText")
    parser.add_argument("--same-as", metavar="OTHER_DEF", help="DEF whose pins must match exactly")
    arguments = parser.parse_args()

    try:
        library = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        other = read_def(arguments.same_as, sections=("PINS",)) if arguments.same_as else None
        rows = pin_rows(design)
        write_map(design, arguments.def_file, rows, arguments.output)
        problems = check_rules(design, library, rows)
    except InputError as error:
        print(f"ERROR {error}")
        return 2

    signals = sum(1 for pin in design.pins.values() if not is_supply(pin))
    print(f"{signals} signal and {len(design.pins) - signals} supply pins of {design.name} mapped to {arguments.output}")
    report("pin rules", problems)
    failed = bool(problems)
    if other is not None:
        differences = compare(design, other)
        report(f"pins equal to {arguments.same_as}", differences)
        failed = failed or bool(differences)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
