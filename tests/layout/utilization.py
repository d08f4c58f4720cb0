#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


# LEF

@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0


@dataclass
class Library:
    masters: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)
    layer_directions: dict = field(default_factory=dict)


def read_lefs(paths):
    library = Library()
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}") from None
        block = None
        name = None
        for line in lines:
            words = line.split("#")[0].split()
            if not words:
                continue
            keyword = words[0]

            # A block opens on a line without a semicolon and closes at END with its name. Inside
            # VIA blocks, LAYER lines are plain statements, so only outer blocks are read.
            if block is None:
                if not words[-1].endswith(";") and keyword != "END":
                    block = keyword
                    name = words[1] if len(words) > 1 else keyword
                    if block == "MACRO":
                        library.masters[name] = Master(name)
                continue
            if keyword == "END" and len(words) > 1 and words[1] == name:
                block = name = None
                continue
            if block == "MACRO":
                master = library.masters[name]
                if keyword == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
            elif block == "SITE" and keyword == "SIZE":
                library.sites[name] = (float(words[1]), float(words[3]))
            elif block == "LAYER" and keyword == "DIRECTION":
                library.layer_directions[name] = words[1].rstrip(";").lower()
    return library


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class PinPort:
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"
    shapes: list = field(default_factory=list)  # (layer, x0, y0, x1, y1), relative to the place

    def boxes(self):
        turn = ORIENTATIONS[self.orient]
        for layer, x0, y0, x1, y1 in self.shapes:
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            yield layer, self.x + min(ax, bx), self.y + min(ay, by), self.x + max(ax, bx), self.y + max(ay, by)


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    ports: list = field(default_factory=list)


@dataclass
class Design:
    name: str = ""
    dbu: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)  # (site, x, y, columns, lines, step_x, step_y)
    components: list = field(default_factory=list)
    pins: dict = field(default_factory=dict)
    regions: dict = field(default_factory=dict)

    def microns(self, value):
        return value / self.dbu


def points(words):
    values = []
    for index, word in enumerate(words):
        if word == "(":
            values.append((int(float(words[index + 1])), int(float(words[index + 2]))))
    return values


def parse_component(words):
    component = Component(words[1], words[2], "UNPLACED")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            component.status = word
            component.x, component.y = points(words[index:index + 4])[0]
            component.orient = words[index + 5]
    return component


def parse_pin(words):
    pin = Pin(words[1])
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if words[index - 1] != "+":
            index += 1
            continue
        if word == "NET":
            pin.net = following
        elif word == "DIRECTION":
            pin.direction = following
        elif word == "USE":
            pin.use = following
        elif word == "PORT":
            port = PinPort()
            pin.ports.append(port)
        elif word in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = PinPort()
                pin.ports.append(port)
            end = index + 1
            while end < len(words) and words[end] != "+":
                end += 1
            corners = points(words[index:end])
            if word == "LAYER":
                (x0, y0), (x1, y1) = corners
                port.shapes.append((following, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif word == "POLYGON":
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                port.shapes.append((following, min(xs), min(ys), max(xs), max(ys)))
            else:
                port.status = word
                port.x, port.y = corners[0]
                port.orient = words[index + 5]
            index = end
            continue
        index += 1
    return pin


def read_def(path, sections=("COMPONENTS", "PINS", "REGIONS")):
    design = Design()
    section = None
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}") from None
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                keyword = words[0]
                if keyword == "DESIGN":
                    design.name = words[1]
                elif keyword == "UNITS":
                    design.dbu = int(words[3])
                elif keyword == "DIEAREA":
                    corners = points(words)
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "ROW":
                    steps = words[words.index("STEP") + 1:][:2] if "STEP" in words else ["0", "0"]
                    design.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                        int(steps[0]), int(steps[1])))
                elif keyword in sections:
                    section = keyword
                elif keyword in ("NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "GROUPS", "NONDEFAULTRULES",
                                 "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"):
                    section = "skip " + keyword
                continue
            if words[0] == "END" and len(words) > 1 and section.endswith(words[1]):
                section = None
                continue
            if section.startswith("skip"):
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    design.components.append(parse_component(statement))
                elif section == "PINS":
                    pin = parse_pin(statement)
                    design.pins[pin.name] = pin
                elif section == "REGIONS":
                    corners = points(statement)
                    design.regions[statement[1]] = [
                        (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                        for a, b in zip(corners[0::2], corners[1::2])]
            statement = []
    if not design.dbu or not design.die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    return design


def core_box(design, library):
    if not design.rows:
        raise InputError("the DEF has no rows, so its core is unknown")
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in design.rows:
        if site not in library.sites:
            raise InputError(f"site {site} is in no LEF")
        width, height = (round(value * design.dbu) for value in library.sites[site])
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def placed_box(component, master, dbu):
    width, height = round(master.width * dbu), round(master.height * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def overlap_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0) * max(height, 0)


def macro_boxes(design, library):
    boxes = {}
    for component in design.components:
        master = library.masters.get(component.master)
        if master and master.kind.startswith("BLOCK"):
            boxes[component.name] = placed_box(component, master, design.dbu)
    return boxes


# AREAS

def cell_group(master):
    kind = master.kind
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    if kind == "CORE SPACER" or "decap" in master.name.lower():
        return "fill"
    if kind.startswith("CORE"):
        return "cell"
    return "other"


def areas(design, library):
    core = core_box(design, library)
    totals = {group: 0.0 for group in ("cell", "tap", "fill", "macro", "other")}
    counts = dict.fromkeys(totals, 0)
    missing = set()
    for component in design.components:
        master = library.masters.get(component.master)
        if master is None:
            missing.add(component.master)
            continue
        group = cell_group(master)
        counts[group] += 1
        if group == "macro":
            # Only the part of a macro inside the core is taken off it.
            box = placed_box(component, master, design.dbu)
            totals[group] += overlap_area(box, core) / design.dbu ** 2
        else:
            totals[group] += master.width * master.height
    if missing:
        raise InputError(f"masters in no LEF: {' '.join(sorted(missing))}")
    width = design.microns(core[2] - core[0])
    height = design.microns(core[3] - core[1])
    return width, height, totals, counts


def read_counts(path):
    values = {}
    try:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2:
                values[words[0]] = float(words[1])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}") from None
    for key in ("scan_inserted_area_um2", "standard_cell_area_um2", "macros"):
        if key not in values:
            raise InputError(f"{path} has no {key}")
    return values


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed block, as the outline rule takes it.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF (repeat)")
    parser.add_argument("--target", type=float, required=True, help="utilization in percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the target, percent")
    parser.add_argument("--counts", help="synthesis counts report; its scan-inserted area is judged instead")
    arguments = parser.parse_args()

    try:
        library = read_lefs(arguments.lef)
        design = read_def(arguments.def_file, sections=("COMPONENTS",))
        width, height, totals, counts = areas(design, library)
        synthesis = read_counts(arguments.counts) if arguments.counts else None
    except InputError as error:
        print(f"ERROR {error}")
        return 2

    core_area = width * height
    free_area = core_area - totals["macro"]
    print(f"design {design.name} from {arguments.def_file}")
    print(f"core                 {width:.2f} x {height:.2f} um, {core_area:.0f} um2")
    print(f"macros               {counts['macro']:6d}  {totals['macro']:10.0f} um2")
    print(f"core less macros                 {free_area:10.0f} um2")
    print(f"standard cells       {counts['cell']:6d}  {totals['cell']:10.0f} um2")
    print(f"taps                 {counts['tap']:6d}  {totals['tap']:10.0f} um2")
    print(f"fill and decap       {counts['fill']:6d}  {totals['fill']:10.0f} um2 (not counted)")
    if counts["other"]:
        print(f"other                {counts['other']:6d}  {totals['other']:10.0f} um2 (not counted)")
    placed = 100.0 * totals["cell"] / free_area
    signoff = 100.0 * (totals["cell"] + totals["tap"] + totals["macro"]) / core_area
    print(f"placed utilization   {placed:.1f}% (standard cells over the core less macros)")
    print(f"utilisation_pct      {signoff:.1f}% (cells, taps and macros over the core)")
    figure, source = placed, "placed"

    if synthesis:
        if int(synthesis["macros"]) != counts["macro"]:
            print(f"ERROR {arguments.counts} has {int(synthesis['macros'])} macros, the DEF {counts['macro']}")
            return 2
        print(f"netlist cells        {synthesis['standard_cell_area_um2']:.0f} um2, "
              f"{synthesis['scan_inserted_area_um2']:.0f} um2 with scan flops, from {arguments.counts}")
        figure = 100.0 * synthesis["scan_inserted_area_um2"] / free_area
        source = "netlist"
        print(f"netlist utilization  {figure:.1f}% (scan-inserted cells over the core less macros)")

    low, high = arguments.target - arguments.tolerance, arguments.target + arguments.tolerance
    verdict = "PASS" if low <= figure <= high else "FAIL"
    place = "within" if verdict == "PASS" else "outside"
    print(f"{verdict} {source} utilization {figure:.1f}% {place} {low:.1f} to {high:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
