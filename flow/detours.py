#!/usr/bin/env python3
import argparse
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


# LEF
class Library:
    def __init__(self):
        self.layers = set()
        self.vias = set()
        self.sizes = {}
        self.pins = {}

    def read(self, path):
        macro = pin = layer = None
        in_obs = in_via = False
        box = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0].upper()
                # Definition lines have no semicolon, unlike the LAYER and VIA references in blocks.
                if macro is None and layer is None and not in_via:
                    if ";" in line or len(words) < 2:
                        continue
                    if key == "MACRO" and len(words) == 2:
                        macro = words[1]
                        self.sizes[macro] = None
                        self.pins[macro] = {}
                        origin = (0.0, 0.0)
                    elif key == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif key == "VIA":
                        self.vias.add(words[1])
                        in_via = words[1]
                    continue
                if layer is not None:
                    if key == "TYPE" and words[1].rstrip(";").upper() == "ROUTING":
                        self.layers.add(layer)
                    elif key == "END" and words[1:2] == [layer]:
                        layer = None
                    continue
                if in_via:
                    if key == "END" and words[1:2] == [in_via]:
                        in_via = False
                    continue
                if key == "SIZE" and pin is None:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN" and pin is None:
                    origin = (float(words[1]), float(words[2]))
                elif key == "OBS":
                    in_obs = True
                elif key == "PIN":
                    pin = words[1]
                    box = None
                elif key in ("RECT", "POLYGON") and pin is not None and not in_obs:
                    values = [float(word) for word in words[1:] if word not in (";", "MASK")]
                    if key == "RECT" and "MASK" in words:
                        values = values[1:]
                    xs = values[0::2]
                    ys = values[1::2]
                    if not xs or len(xs) != len(ys):
                        raise ParseError(f"{path}:{number}: cannot read the shape {line.strip()}")
                    shape = (min(xs), min(ys), max(xs), max(ys))
                    box = shape if box is None else (min(box[0], shape[0]), min(box[1], shape[1]),
                                                     max(box[2], shape[2]), max(box[3], shape[3]))
                elif key == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        if box is not None:
                            self.pins[macro][pin] = ((box[0] + box[2]) / 2 + origin[0],
                                                     (box[1] + box[3]) / 2 + origin[1])
                        pin = None
                    elif words[1] == macro:
                        if self.sizes[macro] is None:
                            raise ParseError(f"{path}:{number}: macro {macro} has no SIZE")
                        macro = None
                        in_obs = False
                elif key == "END" and in_obs:
                    in_obs = False


# DEF
# Statements of a section as (first line, tokens), up to its END line.
def statements(lines, first_line, section):
    tokens = []
    start = first_line
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not tokens and words[0] == "END":
            if words[1:2] != [section]:
                raise ParseError(f"line {number}: END {section} expected, found {line.strip()}")
            return
        if not tokens:
            start = number
        for word in words:
            if word == ";":
                yield start, tokens
                tokens = []
            else:
                tokens.append(word)
    raise ParseError(f"the file ends inside the {section} section (statement from line {start})")


def place(library, master, pin, x, y, orientation, dbu):
    if library is None:
        return x, y
    if master not in library.sizes:
        raise ParseError(f"the LEF holds no macro {master}")
    if pin not in library.pins[master]:
        raise ParseError(f"the LEF macro {master} has no pin {pin}")
    width, height = library.sizes[master]
    px, py = library.pins[master][pin]
    width, height, px, py = (value * dbu for value in (width, height, px, py))
    dx, dy = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orientation]
    return x + dx, y + dy


class Design:
    def __init__(self, library):
        self.library = library
        self.dbu = None
        self.components = {}
        self.ports = {}
        self.vias = set()
        self.nets = []
        self.declared_nets = None

    def read(self, path):
        with open(path) as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.dbu = float(words[3])
                elif words[0] == "VIAS":
                    for start, tokens in statements(lines, number, "VIAS"):
                        self.vias.add(tokens[1])
                elif words[0] == "COMPONENTS":
                    for start, tokens in statements(lines, number, "COMPONENTS"):
                        self.read_component(start, tokens)
                elif words[0] == "PINS":
                    for start, tokens in statements(lines, number, "PINS"):
                        self.read_port(tokens)
                elif words[0] == "NETS":
                    self.declared_nets = int(words[1])
                    for start, tokens in statements(lines, number, "NETS"):
                        self.nets.append(self.read_net(start, tokens))
        if self.dbu is None:
            raise ParseError(f"{path} has no UNITS DISTANCE statement")
        if self.declared_nets is None:
            raise ParseError(f"{path} has no NETS section")
        if len(self.nets) != self.declared_nets:
            raise ParseError(f"{path} declares {self.declared_nets} nets and holds {len(self.nets)}")

    def read_component(self, start, tokens):
        name, master = tokens[1], tokens[2]
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                x, y = float(tokens[index + 2]), float(tokens[index + 3])
                self.components[name] = (master, x, y, tokens[index + 5])
                return
        self.components[name] = None

    def read_port(self, tokens):
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                self.ports[tokens[1]] = (float(tokens[index + 2]), float(tokens[index + 3]))
                return

    def pin_location(self, start, net, component, pin):
        if component == "PIN":
            if pin not in self.ports:
                raise ParseError(f"line {start}: net {net} reaches the unplaced port {pin}")
            return self.ports[pin]
        entry = self.components.get(component)
        if entry is None:
            raise ParseError(f"line {start}: net {net} reaches {component}, which is unknown or unplaced")
        master, x, y, orientation = entry
        try:
            return place(self.library, master, pin, x, y, orientation, self.dbu)
        except ParseError as error:
            raise ParseError(f"line {start}: net {net}: {error}")

    def check_layer(self, start, net, layer):
        if self.library is not None and self.library.layers and layer not in self.library.layers:
            raise ParseError(f"line {start}: net {net} has wire on {layer}, which is no routing layer")

    def check_via(self, start, net, via):
        if self.library is not None and via not in self.vias and via not in self.library.vias:
            raise ParseError(f"line {start}: net {net} has the unknown via or token {via}")
        if self.library is None and not (via[0].isalpha() or via[0] == "_"):
            raise ParseError(f"line {start}: net {net} has the unknown token {via}")

    def read_net(self, start, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise ParseError(f"line {start}: a net statement must begin with '- NAME'")
        name = tokens[1]
        points = []
        index = 2
        count = len(tokens)
        while index < count and tokens[index] == "(":
            if index + 3 >= count:
                raise ParseError(f"line {start}: net {name} ends inside a connection")
            points.append(self.pin_location(start, name, tokens[index + 1], tokens[index + 2]))
            index += 3
            while index < count and tokens[index] != ")":
                index += 1
            index += 1
        length = 0.0
        route = None
        while index < count:
            if tokens[index] != "+":
                raise ParseError(f"line {start}: net {name} has the unparsed token {tokens[index]}")
            keyword = tokens[index + 1] if index + 1 < count else ""
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index, wire, route = self.read_wiring(start, name, tokens, index, route)
                length += wire
            elif keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE",
                             "SHIELDNET", "XTALK", "FREQUENCY", "PROPERTY"):
                while index < count and tokens[index] != "+":
                    index += 1
            else:
                raise ParseError(f"line {start}: net {name} has the unparsed option + {keyword}")
        return name, points, length, route

    def read_wiring(self, start, name, tokens, index, route):
        count = len(tokens)
        length = 0.0
        layer_expected = True
        previous = None
        while index < count and tokens[index] != "+":
            token = tokens[index]
            if layer_expected:
                self.check_layer(start, name, token)
                layer_expected = False
                previous = None
                index += 1
            elif token == "NEW":
                layer_expected = True
                index += 1
            elif token == "(":
                close = index + 3
                if close < count and tokens[close] != ")":
                    close += 1
                if close >= count or tokens[close] != ")":
                    raise ParseError(f"line {start}: net {name} has an unreadable point near token {index}")
                x, y = tokens[index + 1], tokens[index + 2]
                if previous is None and "*" in (x, y):
                    raise ParseError(f"line {start}: net {name} repeats a coordinate with no point before it")
                try:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                except ValueError:
                    raise ParseError(f"line {start}: net {name} has the point ( {tokens[index + 1]} {tokens[index + 2]} )")
                if previous is not None:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                route = (x, y, x, y) if route is None else (min(route[0], x), min(route[1], y),
                                                            max(route[2], x), max(route[3], y))
                index = close + 1
            elif token == "RECT":
                if index + 6 >= count or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ParseError(f"line {start}: net {name} has an unreadable RECT")
                index += 7
            elif token == "VIRTUAL":
                if index + 4 >= count or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ParseError(f"line {start}: net {name} has an unreadable VIRTUAL point")
                previous = (float(tokens[index + 2]), float(tokens[index + 3]))
                index += 5
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                if previous is None:
                    raise ParseError(f"line {start}: net {name} has the unparsed token {token}")
                self.check_via(start, name, token)
                index += 1
                if index < count and tokens[index] in ORIENTATIONS:
                    index += 1
        if layer_expected:
            raise ParseError(f"line {start}: net {name} has a wire statement without a layer")
        return index, length, route


# REPORT
def box_text(box, dbu):
    return "({:.1f} {:.1f}) ({:.1f} {:.1f})".format(*(value / dbu for value in box))


def main():
    parser = argparse.ArgumentParser(description="Lists the routed nets of a DEF that run far beyond "
                                     "the half perimeter of their pins.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF for pin offsets, layers and vias")
    parser.add_argument("--min-hpwl", type=float, default=200.0, help="half perimeter in um above which a net counts")
    parser.add_argument("--ratio", type=float, default=1.8, help="routed length over half perimeter that counts as a detour")
    parser.add_argument("--worst", type=int, default=30, help="detours to list")
    parser.add_argument("--tsv", help="file for every detour found")
    options = parser.parse_args()

    library = None
    try:
        if options.lef:
            library = Library()
            for path in options.lef:
                library.read(path)
        design = Design(library)
        design.read(options.def_file)
    except ParseError as error:
        sys.exit(f"detours: {options.def_file}: {error}")

    dbu = design.dbu
    long_nets = 0
    detours = []
    for name, points, length, route in design.nets:
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        pins = (min(xs), min(ys), max(xs), max(ys))
        hpwl = (pins[2] - pins[0] + pins[3] - pins[1]) / dbu
        if hpwl <= options.min_hpwl:
            continue
        long_nets += 1
        routed = length / dbu
        if routed > options.ratio * hpwl:
            detours.append((routed - hpwl, name, hpwl, routed, pins, route))
    detours.sort(reverse=True)

    print(f"{options.def_file}: {len(design.nets)} nets, {long_nets} with over {options.min_hpwl:.0f} um of half perimeter")
    print(f"{len(detours)} of them routed over {options.ratio} times their half perimeter: "
          f"{sum(item[2] for item in detours) / 1000:.1f} mm of half perimeter, "
          f"{sum(item[3] for item in detours) / 1000:.1f} mm routed, "
          f"{sum(item[0] for item in detours) / 1000:.1f} mm more than their half perimeters")
    print()
    print(f"{'extra um':>9} {'hpwl um':>8} {'routed um':>9} {'ratio':>5}  {'pins (um)':<31} {'wire (um)':<31} net")
    for extra, name, hpwl, routed, pins, route in detours[:options.worst]:
        print(f"{extra:9.0f} {hpwl:8.0f} {routed:9.0f} {routed / hpwl:5.2f}  {box_text(pins, dbu):<31} "
              f"{box_text(route, dbu):<31} {name}")
    if options.tsv:
        with open(options.tsv, "w") as table:
            table.write("net\thpwl_um\trouted_um\textra_um\tpins_x0\tpins_y0\tpins_x1\tpins_y1\n")
            for extra, name, hpwl, routed, pins, route in detours:
                table.write(f"{name}\t{hpwl:.1f}\t{routed:.1f}\t{extra:.1f}\t"
                            + "\t".join(f"{value / dbu:.1f}" for value in pins) + "\n")


if __name__ == "__main__":
    main()
