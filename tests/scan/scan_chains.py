#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# NETLIST READER
def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(), match.start(), match.end()))
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.tokens = tokenize(self.text)
        self.position = 0
        self.inputs = set()
        self.outputs = set()
        self.instances = {}   # name: (cell, {pin: (net, start, end)})
        self.assigns = {}     # left net: right net
        self.parse()

    def peek(self):
        return self.tokens[self.position][1]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def bits(self, name, msb, lsb):
        if msb is None:
            return [name]
        step = 1 if lsb >= msb else -1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        """One net of a connection, or None for a constant, a concatenation or an open pin."""
        kind, text, start, end = self.tokens[self.position]
        if text == ")":
            return None, start, start
        if text == "{":
            depth = 0
            while True:
                _, text, _, end = self.take()
                depth += {"{": 1, "}": -1}.get(text, 0)
                if depth == 0:
                    return None, start, end
        self.take()
        if kind == "number":
            return None, start, end
        net = text
        if self.peek() == "[":
            self.take("[")
            index = self.take()[1]
            end = self.take("]")[3]
            net = f"{text}[{index}]"
        return net, start, end

    def declaration(self, direction):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
        while True:
            name = self.take()[1]
            if direction is not None:
                direction.update(self.bits(name, msb, lsb))
            if self.take()[1] == ";":
                return

    def instance(self, cell):
        name = self.take()[1]
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: instance {name} has parameters, so the netlist is not flat")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def parse(self):
        self.take("module")
        self.take()
        self.skip_statement()
        while True:
            text = self.peek()
            if text == "endmodule":
                break
            if text == "module":
                raise NetlistError(f"{self.path}: more than one module; the netlist must be flat")
            if text in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.take()
                self.declaration({"input": self.inputs, "output": self.outputs}.get(text))
            elif text == "assign":
                self.take()
                left = self.expression()[0]
                self.take("=")
                right = self.expression()[0]
                self.take(";")
                self.assigns[left] = right
            else:
                self.instance(self.take()[1])


# CELL LIBRARY
def cell_pins(model_files):
    """Input and output pins of every module in the given Verilog models."""
    cells = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = {"input": set(), "output": set()}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", declaration.group(2))
                pins[declaration.group(1)].update(re.findall(r"[A-Za-z_]\w*", body))
            cells[match.group(1)] = pins
    return cells


def pass_through(cell):
    """Polarity of a single-input buffer or inverter, or None for any other cell."""
    if re.fullmatch(r"sg13g2_(buf_\d+|dlygate4sd\d_1)", cell):
        return 0
    if re.fullmatch(r"sg13g2_inv_\d+", cell):
        return 1
    return None


# CHAINS
class Chains:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                raise NetlistError(f"cell {cell} of {name} is in none of the models")
            for pin in cells[cell]["output"] & pins.keys():
                net = pins[pin][0]
                if net is not None:
                    self.claim(net, (name, pin))
        for net in netlist.inputs:
            self.claim(net, ("port", net))
        for left, right in netlist.assigns.items():
            self.claim(left, ("assign", right))
        self.scan_flops = {
            name for name, (cell, _) in netlist.instances.items() if "SCD" in cells[cell]["input"]}
        self.plain_registers = sorted(
            name for name, (cell, _) in netlist.instances.items()
            if re.match(r"sg13g2_(df|dlh|dll)", cell) and name not in self.scan_flops)

    def claim(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def source(self, net, reader):
        """The scan flop or scan input behind a net, through buffers and inverters, with the polarity."""
        inverted = 0
        for _ in range(1000):
            if net is None:
                raise NetlistError(f"{reader} is open or tied")
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"{reader} is not driven (net {net})")
            owner, pin = driver
            if owner == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if not match:
                    raise NetlistError(f"{reader} is driven by the port {net}, not by a scan input")
                return ("scan_in", int(match.group(1))), inverted
            if owner == "assign":
                net = pin
                continue
            cell, pins = self.netlist.instances[owner]
            if owner in self.scan_flops and pin in ("Q", "Q_N"):
                return ("flop", owner), inverted ^ (pin == "Q_N")
            polarity = pass_through(cell)
            if polarity is None or "A" not in pins:
                raise NetlistError(f"{reader} is driven by {cell} {owner} pin {pin}, not by a scan flop")
            inverted ^= polarity
            net = pins["A"][0]
        raise NetlistError(f"{reader} is behind a loop of buffers")

    def trace(self):
        successors = {}
        inversions = {}

        def link(reader, sink, net):
            origin, inverted = self.source(net, reader)
            if origin in successors:
                raise NetlistError(f"{origin[1]} feeds both {successors[origin][1]} and {sink[1]}")
            successors[origin] = sink
            inversions[sink] = inverted

        for flop in sorted(self.scan_flops):
            link(f"SCD of {flop}", ("flop", flop), self.netlist.instances[flop][1].get("SCD", (None,))[0])
        for chain in range(CHAINS):
            port = f"scan_out[{chain}]"
            if port not in self.netlist.outputs:
                raise NetlistError(f"the netlist has no port {port}")
            link(port, ("scan_out", chain), port)

        self.chains = []
        owner = {}
        for chain in range(CHAINS):
            members = []
            inverted = 0
            node = ("scan_in", chain)
            while True:
                sink = successors.get(node)
                if sink is None:
                    where = f"after {node[1]}" if node[0] == "flop" else "at its input"
                    raise NetlistError(f"chain {chain} stops {where}, {len(members)} flops in")
                inverted ^= inversions[sink]
                if sink[0] == "scan_out":
                    if sink[1] != chain:
                        raise NetlistError(f"chain {chain} ends on scan_out[{sink[1]}]")
                    break
                if sink[1] in owner:
                    raise NetlistError(f"chain {chain} meets {sink[1]} of chain {owner[sink[1]]} again")
                owner[sink[1]] = chain
                members.append(sink[1])
                node = sink
            self.chains.append((members, inverted))

        missing = sorted(flop for flop in self.scan_flops if flop not in owner)
        if missing:
            raise NetlistError(f"scan flops on no chain: {len(missing)}, such as {missing[0]}")
        if self.plain_registers:
            raise NetlistError(f"registers without a scan input: {len(self.plain_registers)}, such as "
                               f"{self.plain_registers[0]}")


def write_package(chains, path):
    lengths = ", ".join(str(len(members)) for members, _ in chains)
    inverted = "".join(str(flag) for _, flag in reversed(chains))
    Path(path).write_text(
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam logic [CHAINS-1:0] INVERTED = {len(chains)}'b{inverted};\n"
        "endpackage\n")


# COMMANDS
def load(arguments):
    netlist = Netlist(arguments.netlist)
    chains = Chains(netlist, cell_pins(arguments.models))
    chains.trace()
    return netlist, chains


def trace_command(arguments):
    _, chains = load(arguments)
    print(f"{len(chains.scan_flops)} scan flops on {CHAINS} chains")
    print("chain  length  inverted  first flop / last flop")
    for chain, (members, inverted) in enumerate(chains.chains):
        print(f"{chain:5}  {len(members):6}  {'yes' if inverted else 'no':8}  {members[0]} / {members[-1]}")
    if arguments.package:
        write_package(chains.chains, arguments.package)


def swap_command(arguments):
    netlist, chains = load(arguments)
    first, second = arguments.chains
    first_depth, second_depth = arguments.depths
    if (first, first_depth) == (second, second_depth):
        raise NetlistError("a flop cannot be swapped with itself")
    try:
        first_flop = chains.chains[first][0][first_depth]
        second_flop = chains.chains[second][0][second_depth]
    except IndexError:
        raise NetlistError(f"chain {first} or {second} is too short for the depths given")
    _, first_start, first_end = netlist.instances[first_flop][1]["SCD"]
    _, second_start, second_end = netlist.instances[second_flop][1]["SCD"]
    if first_start > second_start:
        first_start, first_end, second_start, second_end = second_start, second_end, first_start, first_end
    text = netlist.text

    # An escaped name ends at white space, which its span leaves out.
    def net_text(start, end):
        net = text[start:end]
        return net + " " if net.startswith("\\") else net

    Path(arguments.output).write_text(
        text[:first_start] + net_text(second_start, second_end) + text[first_end:second_start]
        + net_text(first_start, first_end) + text[second_end:])
    print(f"swapped the scan inputs of {first_flop} (chain {first}) and {second_flop} (chain {second})")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a flat gate netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace every chain and write their lengths as a package")
    swap = commands.add_parser("swap", help="write a copy of the netlist with two scan inputs swapped")
    for command in (trace, swap):
        command.add_argument("netlist")
        command.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells")
    trace.add_argument("--package", help="SystemVerilog package to write")
    swap.add_argument("--output", required=True, help="netlist to write")
    swap.add_argument("--chains", nargs=2, type=int, default=[3, 12])
    swap.add_argument("--depths", nargs=2, type=int, default=[400, 900])
    arguments = parser.parse_args()
    try:
        {"trace": trace_command, "swap": swap_command}[arguments.command](arguments)
    except NetlistError as error:
        print(f"scan chains: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
