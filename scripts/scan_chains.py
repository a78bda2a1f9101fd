#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)",
                   re.S)
KEYWORDS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "wand", "wor"}

FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# Spare flops stay off the chains. One is left out only if its name and the nets of these pins say it is a spare.
SPARE_PREFIX = "spare_"
SPARE_TIE_PREFIX = "spare_tie_"
SPARE_TIED_PINS = ("CLK", "SE", "SI")
LISTED = 20
UNCHAINED = 3  # exit status when every chain traces but flops are left off them


class NetlistError(Exception):
    pass


# PARSER
def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, number, comment, other = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", other))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def number(self):
        kind, value = self.take()
        if kind != "num":
            raise NetlistError(f"expected a number, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "id":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "eof":
                raise NetlistError(f"module {module.name} has no end")
            if value in KEYWORDS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "id":
                self.instance(module)
            else:
                self.take()

    def declaration(self, module):
        keyword = self.take()[1]
        bounds = None
        while True:
            if self.peek()[1] == "[":
                self.take("[")
                high = self.number()
                self.take(":")
                low = self.number()
                self.take("]")
                bounds = (high, low)
                continue
            kind, value = self.take()
            if value == ";":
                return
            if value == ",":
                continue
            if kind == "id":
                if bounds is not None:
                    module.ranges[value] = bounds
                if keyword in ("input", "output", "inout"):
                    module.direction[value] = keyword

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.skip_group()
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    # Bits of an expression, most significant first. A constant bit is kept as its own text.
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "num":
            self.take()
            return [f"'{value}"]
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return [value]


def expand(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def pin_bits(module_of_cell, pin, bits):
    """Map a pin connection to {pin bit name: net}."""
    if module_of_cell is not None and pin in module_of_cell.ranges:
        names = expand(module_of_cell, pin)
        if len(names) != len(bits):
            raise NetlistError(f"pin {pin} has {len(names)} bits and {len(bits)} connections")
        return dict(zip(names, bits))
    if len(bits) == 1:
        return {pin: bits[0]}
    return {f"{pin}[{index}]": bit for index, bit in enumerate(reversed(bits))}


# CHAIN WALK
class Level:
    def __init__(self, module, modules, blocks):
        self.module = module
        self.blocks = blocks
        self.driver = {}
        for port in module.ports:
            for bit in expand(module, port):
                if module.direction.get(port) == "input":
                    self.driver[bit] = ("port", bit, None, {})
        for cell, name, pins in module.instances:
            block = blocks.get(cell)
            connections = {}
            for pin, bits in pins.items():
                connections.update(pin_bits(block.module if block else modules.get(cell), pin, bits))
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if block is not None:
                    is_output = block.module.direction.get(base) == "output"
                else:
                    is_output = base in CELL_OUTPUTS
                if is_output and not net.startswith("'"):
                    self.driver[net] = (cell, name, pin, connections)
        for left, right in module.assigns:
            for net, source in zip(left, right):
                self.driver[net] = ("assign", source, None, {})

    def trace(self, chain):
        """Walk back from scan_out[chain] and return (length, parity, latches, start bit, flops from scan_in)."""
        net = f"scan_out[{chain}]"
        self.own = []
        length = 0
        parity = 0
        latches = 0
        flops = []
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"chain {chain} loops at net {net}")
            seen.add(net)
            if net not in self.driver:
                raise NetlistError(f"chain {chain}: net {net} has no driver")
            cell, name, pin, connections = self.driver[net]
            if cell == "port":
                if not name.startswith("scan_in["):
                    raise NetlistError(f"chain {chain} starts at port {name}")
                return length, parity, latches, int(name[8:-1]), list(reversed(flops))
            if cell == "assign":
                if name.startswith("'"):
                    raise NetlistError(f"chain {chain} is tied to {name[1:]}")
                net = name
                continue
            if cell in self.blocks:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin or "")
                if not match:
                    raise NetlistError(f"chain {chain} runs into pin {pin} of {name}")
                inner = self.blocks[cell].chains[int(match.group(1))]
                length += inner["length"]
                parity ^= inner["parity"]
                latches += inner["latches"]
                flops.append(f"{name}/chain{match.group(1)}({inner['length']})")
                net = connections.get(f"scan_in[{inner['start']}]")
            elif FLOP.match(cell) and pin == "QN":
                length += 1
                parity ^= 1
                self.own.append(name)
                flops.append(name)
                net = connections.get("SI")
            elif LATCH.match(cell) and pin == "Q":
                latches += 1
                net = connections.get("D")
            elif BUFFER.match(cell) and pin == "Y":
                net = connections.get("A")
            elif INVERTER.match(cell) and pin == "Y":
                parity ^= 1
                net = connections.get("A")
            else:
                raise NetlistError(f"chain {chain} runs into {cell} {name} pin {pin}")
            if net is None or net.startswith("'"):
                raise NetlistError(f"chain {chain}: {cell} {name} has an open or tied scan input")


class Block:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains


def load(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            modules.update(Parser(tokenize(source.read())).modules())
    return modules


def walk(modules, top, blocks, strict):
    module = modules.get(top)
    if module is None:
        raise NetlistError(f"no module {top}")
    if "scan_out" not in module.ranges:
        raise NetlistError(f"{top} has no scan_out bus")
    high, low = module.ranges["scan_out"]
    level = Level(module, modules, blocks)
    chains = {}
    chained = set()
    for chain in range(min(high, low), max(high, low) + 1):
        try:
            length, parity, latches, start, flops = level.trace(chain)
        except NetlistError as error:
            if strict:
                raise
            print(f"scan_chains: {error}", file=sys.stderr)
            length, parity, latches, start, flops = 0, 0, 0, None, []
        chains[chain] = {"length": length, "parity": parity, "latches": latches, "start": start, "flops": flops}
        if start is not None:
            chained.update(level.own)

    # FLOPS OFF THE CHAINS
    unchained = []
    spares = []
    for cell, name, pins in module.instances:
        if not FLOP.match(cell) or name in chained:
            continue
        if not name.startswith(SPARE_PREFIX):
            unchained.append(f"flop {name} is on no chain")
            continue
        loose = [f"{pin} on {describe(pins.get(pin))}" for pin in SPARE_TIED_PINS if not tied(pins.get(pin))]
        if loose:
            unchained.append(f"spare flop {name} is on no chain and not tied off: {', '.join(loose)}, "
                             f"not on a {SPARE_TIE_PREFIX}* net")
        else:
            spares.append(name)
    return chains, unchained, spares


def tied(bits):
    return bits is not None and len(bits) == 1 and bits[0].startswith(SPARE_TIE_PREFIX)


def describe(bits):
    if bits is None:
        return "no connection"
    if not bits:
        return "an open pin"
    return " ".join(bit.lstrip("'") for bit in bits)


def report_unchained(top, unchained):
    for line in unchained[:LISTED]:
        print(f"scan_chains: {top}: {line}", file=sys.stderr)
    if len(unchained) > LISTED:
        print(f"scan_chains: {top}: {len(unchained) - LISTED} more flops on no chain", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist from scan_out back to scan_in.")
    parser.add_argument("netlist", nargs="+", help="netlists of the level and of its blocks")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[], help="module of a hardened block under the level")
    parser.add_argument("--out", help="chain table for the testbench: index, length, parity")
    parser.add_argument("--order", help="flop order of every chain, from scan_in")
    arguments = parser.parse_args()

    try:
        modules = load(arguments.netlist)
        blocks = {}
        for name in arguments.block:
            if name not in modules:
                raise NetlistError(f"no module {name} for the block")
            block_chains, unchained, spares = walk(modules, name, {}, True)
            print(f"block {name}: {len(block_chains)} chains, "
                  f"{sum(chain['length'] for chain in block_chains.values())} flops, "
                  f"{len(spares)} spare flops left out")
            if unchained:
                report_unchained(name, unchained)
                raise NetlistError(f"{len(unchained)} flops of {name} are on no chain")
            blocks[name] = Block(modules[name], block_chains)
        chains, unchained, spares = walk(modules, arguments.top, blocks, False)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    # A broken chain stays in the table with length 0, so that the testbench reports it with the others.
    status = 0
    for index, chain in sorted(chains.items()):
        if chain["start"] is None:
            print(f"chain {index:3d}: broken")
            status = 1
            continue
        print(f"chain {index:3d}: {chain['length']:5d} flops, parity {chain['parity']}, "
              f"{chain['latches']:2d} lockup latches, from scan_in[{chain['start']}]")
        if chain["start"] != index:
            print(f"scan_chains: scan_out[{index}] is fed from scan_in[{chain['start']}]", file=sys.stderr)
            status = 1
        if chain["length"] == 0:
            print(f"scan_chains: chain {index} holds no flop", file=sys.stderr)
            status = 1
    lengths = [chain["length"] for chain in chains.values()]
    print(f"{arguments.top}: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{len(spares)} spare flops left out")

    # The shift can't see a flop that is on no chain, so this status stops the run when the chains themselves trace.
    if unchained:
        report_unchained(arguments.top, unchained)
        print(f"scan_chains: {len(unchained)} flops of {arguments.top} are on no chain", file=sys.stderr)
        status = status or UNCHAINED

    if arguments.out:
        with open(arguments.out, "w") as table:
            for index, chain in sorted(chains.items()):
                table.write(f"{index} {chain['length']} {chain['parity']}\n")
    if arguments.order:
        with open(arguments.order, "w") as order:
            for index, chain in sorted(chains.items()):
                order.write(f"chain {index}: {' '.join(chain['flops'])}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
