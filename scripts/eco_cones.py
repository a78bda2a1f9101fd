#!/usr/bin/env python3
"""Find the registers whose logic a functional ECO changes, and write the cells that bring their new fan-in cones
into the frozen layout.

Both synthesized netlists (before and after the patch) are reduced to a structural signature for every register
input, macro input and output port. Buffers count as wires, and cells count by function, without drive or
threshold flavour. An end point is changed when it is new or its signature differs. Its cone in the new netlist is
copied down to registers, ports, macro outputs and clock gates, which the layout already holds under the same
names. The Tcl file that is written holds plain database edits for the ECO stage to source.
"""
import argparse
import hashlib
import json
import os
import re
import sys

sys.setrecursionlimit(1000000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
FLAVOUR = re.compile(r"^(.*?)(x[0-9p]+(f)?)?_ASAP7_75t_(R|L|SL)$")


# LEF PIN DIRECTIONS
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# CELL FUNCTIONS
def read_functions(liberty_files):
    """Output pin functions of the kit's combinational cells, as Python expressions over the input pins."""
    import gzip
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(function(cell), {})[pin] = expression
    return functions


# NETLIST
def bits(declaration):
    match = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", declaration, re.S)
    if not match:
        return None, []
    kind, _, high, low, names = match.groups()
    result = []
    for name in [word.strip() for word in names.split(",") if word.strip()]:
        if high is None:
            result.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            for index in range(int(low), int(high) + step, step):
                result.append(f"{name}[{index}]")
    return kind, result


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.order = []          # statements in file order: ("text", statement) or ("cell", name)
        self.cell_text = {}
        self.raw = {}            # the net of each cell pin as the file writes it
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        instance = re.compile(r"^([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            if statement.startswith("module"):
                self.order.append(("text", statement))
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco_cones: {path} has an assign, which this reader does not follow: {statement[:80]}")
            kind, names = bits(statement)
            if kind == "input":
                self.inputs.update(names)
                self.order.append(("text", statement))
                continue
            if kind == "output":
                self.outputs.update(names)
                self.order.append(("text", statement))
                continue
            if kind in ("wire", "inout"):
                self.order.append(("text", statement))
                continue
            match = instance.match(statement)
            if not match:
                raise SystemExit(f"eco_cones: cannot read in {path}: {statement[:120]}")
            master, name, body = match.groups()
            name = net_name(name)
            self.order.append(("cell", name))
            self.cell_text[name] = statement
            raw = self.raw.setdefault(name, {})
            if master not in directions:
                raise SystemExit(f"eco_cones: no LEF pins for {master}")
            connections = {}
            for pin_name, net in pin.findall(body):
                net = net.strip()
                if not net:
                    continue
                if pin_name in directions[master]:
                    connections[pin_name] = net_name(net)
                    raw[pin_name] = net
                    continue
                # A bus pin takes a concatenation (most significant bit first) or a whole bus.
                width = len([p for p in directions[master] if re.fullmatch(re.escape(pin_name) + r"\[\d+\]", p)])
                if width == 0:
                    raise SystemExit(f"eco_cones: {master} has no pin {pin_name}")
                if net.startswith("{"):
                    parts = [net_name(word) for word in net[1:-1].split(",")]
                else:
                    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", net)
                    if match:
                        high, low = int(match.group(2)), int(match.group(3))
                        parts = [f"{match.group(1)}[{index}]" for index in range(high, low - 1, -1)]
                    else:
                        parts = [f"{net_name(net)}[{index}]" for index in range(width - 1, -1, -1)]
                if len(parts) != width:
                    raise SystemExit(f"eco_cones: {name} pin {pin_name} has {len(parts)} bits, its LEF {width}")
                raw_parts = [word.strip() for word in net[1:-1].split(",")] if net.startswith("{") else parts
                for index, (part, raw_part) in enumerate(zip(reversed(parts), reversed(raw_parts))):
                    connections[f"{pin_name}[{index}]"] = part
                    raw[f"{pin_name}[{index}]"] = raw_part
            self.cells[name] = (master, connections)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            for pin_name, net in connections.items():
                direction = directions[master].get(pin_name)
                if direction is None:
                    raise SystemExit(f"eco_cones: {master} has no pin {pin_name}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin_name)
                else:
                    self.loads.setdefault(net, []).append((name, pin_name))
        self.memo = {}
        self.values = {}

    def master(self, cell):
        return self.cells[cell][0]

    def is_register(self, cell):
        master = self.master(cell)
        return bool(SEQUENTIAL.match(master)) and not master.startswith("ICG")

    def is_gate(self, cell):
        return self.master(cell).startswith("ICG")

    def is_block(self, cell):
        return "_ASAP7_75t_" not in self.master(cell)

    def inputs_of(self, cell):
        master, connections = self.cells[cell]
        return {pin_name: net for pin_name, net in connections.items()
                if self.directions[master].get(pin_name) == "INPUT"}

    # A signature names what drives a net: a register, a port, a macro pin, or a cell function over the
    # signatures of its inputs.
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            value = ("const", net[-1])
        elif net in self.inputs:
            value = ("port", net)
        elif net not in self.driver:
            value = ("undriven", net)
        else:
            cell, pin_name = self.driver[net]
            master = self.master(cell)
            if self.is_register(cell):
                value = ("register", register_key(cell), pin_name)
            elif self.is_block(cell):
                value = ("block", cell, pin_name)
            elif self.is_gate(cell):
                value = ("gate", tuple(sorted((p, self.signature(n)) for p, n in self.inputs_of(cell).items())))
            elif TIE.match(master):
                value = ("const", "1" if master.startswith("TIEHI") else "0")
            elif BUFFER.match(master):
                (input_net,) = self.inputs_of(cell).values()
                value = self.signature(input_net)
            else:
                value = ("cell", function(master), pin_name,
                         tuple(sorted((p, self.signature(n)) for p, n in self.inputs_of(cell).items())))
        digest = value if value[0] in ("port", "register", "block", "const", "undriven") else \
            ("hash", hashlib.sha1(repr(value).encode()).hexdigest())
        self.memo[net] = digest
        return digest

    # Bit-parallel values of a net over random leaf values: equal values on every pattern stand for equal
    # functions. Sign-off's equivalence check of the final netlist against the patched netlist is the proof.
    def value(self, net, functions, width):
        if net in self.values:
            return self.values[net]
        mask = (1 << width) - 1
        key = None
        if net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = mask
        elif net in self.inputs or net not in self.driver:
            key = ("port", net)
        else:
            cell, pin_name = self.driver[net]
            master = self.master(cell)
            if self.is_register(cell):
                key = ("register", register_key(cell), pin_name)
            elif self.is_block(cell):
                key = ("block", cell, pin_name)
            elif self.is_gate(cell):
                raise SystemExit(f"eco_cones: clock gate output {net} reaches a data pin")
            elif TIE.match(master):
                result = mask if master.startswith("TIEHI") else 0
            else:
                expression = functions.get(function(master), {}).get(pin_name)
                if expression is None:
                    raise SystemExit(f"eco_cones: no function for {master} pin {pin_name}")
                names = {p: self.value(n, functions, width) for p, n in self.inputs_of(cell).items()}
                if expression.strip() in ("0", "1"):
                    result = mask if expression.strip() == "1" else 0
                else:
                    result = eval(expression, {}, names) & mask
        if key is not None:
            seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest(), "big")
            result = 0
            for part in range(0, width, 256):
                result |= (seed & ((1 << 256) - 1)) << part
                seed = int.from_bytes(hashlib.sha256(seed.to_bytes(32, "big")).digest(), "big")
            result &= mask
        self.values[net] = result
        return result

    # A clock pin is told by the clock root and the enable of the gate in front of it.
    def clock_value(self, net, functions, width):
        while net in self.driver:
            cell, _ = self.driver[net]
            if self.is_gate(cell):
                inputs = self.inputs_of(cell)
                return ("gate", self.clock_value(inputs["CLK"], functions, width),
                        self.value(inputs["ENA"], functions, width),
                        self.value(inputs.get("SE", "1'b0"), functions, width))
            if BUFFER.match(self.master(cell)) or self.master(cell).startswith("INV"):
                (net,) = self.inputs_of(cell).values()
                continue
            return ("driver", cell)
        return ("root", net)

    # A register's next state: its data where every clock gate in front of it is enabled, its own state elsewhere.
    # Synthesis may gate a register in one netlist and fold the enable into its data in the other.
    def next_state(self, cell, functions, width):
        mask = (1 << width) - 1
        inputs = self.inputs_of(cell)
        data = self.value(inputs["D"], functions, width)
        enable = mask
        net = inputs["CLK"]
        while net in self.driver:
            driver, _ = self.driver[net]
            if self.is_gate(driver):
                gate_inputs = self.inputs_of(driver)
                enable &= self.value(gate_inputs["ENA"], functions, width)
                net = gate_inputs["CLK"]
            elif BUFFER.match(self.master(driver)):
                (net,) = self.inputs_of(driver).values()
            else:
                break
        own = mask ^ self.value(self.cells[cell][1]["QN"], functions, width)
        return net, (enable & data) | (~enable & own & mask)

    def end_points(self):
        points = {}
        for cell, (master, connections) in self.cells.items():
            if self.is_gate(cell):
                continue
            if self.is_register(cell) or self.is_block(cell):
                for pin_name, net in self.inputs_of(cell).items():
                    key = (register_key(cell) if self.is_register(cell) else cell, pin_name)
                    points[key] = (cell, pin_name, net)
        for port in self.outputs:
            points[("port", port)] = (None, port, port)
        return points


def register_key(cell):
    return cell.split("$")[0]


def function(master):
    match = FLAVOUR.match(master)
    return match.group(1) if match else master


# CONE COPY
def copy_cones(new, changed_nets, prefix):
    """The cells of the new netlist between the changed end points' nets and their leaves."""
    cells = []
    seen = set()
    leaves = set()
    stack = list(changed_nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new.inputs or net not in new.driver:
            leaves.add(net)
            continue
        cell, _ = new.driver[net]
        if new.is_register(cell) or new.is_block(cell) or new.is_gate(cell):
            leaves.add(net)
            continue
        cells.append(cell)
        stack.extend(new.inputs_of(cell).values())
    return sorted(set(cells)), leaves


# PATCHED NETLIST
def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) and "$" not in name.split("[")[0][:1] \
        else "\\" + name + " "


def sanitized(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def cell_statement(master, name, pins):
    body = ", ".join(f".{pin}({net})" for pin, net in pins)
    return f"  {master} {identifier(name)} ({body});"


def write_patched(old, new, changed, new_points, old_points, new_registers, cone_cells, prefix, path):
    """The frozen synthesized netlist with the ECO's edits made to it, as the layout stage makes them."""
    old_registers = {register_key(cell): cell for cell in old.cells if old.is_register(cell)}
    tokens = {}
    wires = []
    modified = {}        # old cell: {pin: token}, the pins that change
    added = []           # (master, name, [(pin, token)])

    def new_wire(name):
        wires.append(name)
        return name

    def token(net):
        if net in tokens:
            return tokens[net]
        if net in new.inputs:
            result = net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else identifier(net)
        elif net in new.driver and new.is_register(new.driver[net][0]):
            cell, pin_name = new.driver[net]
            if cell in new_registers:
                result = new_wire(f"{prefix}q_{sanitized(cell)}")
            else:
                result = old.raw[old_registers[register_key(cell)]][pin_name]
        elif net in new.driver and new.is_block(new.driver[net][0]):
            cell, pin_name = new.driver[net]
            result = old.raw[cell][pin_name]
        else:
            result = new_wire(f"{prefix}net_{sanitized(net).strip('_')}")
        tokens[net] = result
        return result

    for cell in new_registers:
        master, connections = new.cells[cell]
        added.append((master, cell, [(pin, token(net)) for pin, net in sorted(connections.items())]))
    for cell in cone_cells:
        master, connections = new.cells[cell]
        added.append((master, prefix + sanitized(cell).strip("_") if not cell.startswith("_") else prefix + cell,
                      [(pin, token(net)) for pin, net in sorted(connections.items())]))

    # Data pins and clock gate enables.
    gates = {}
    for key, why in changed:
        if why != "changed":
            continue
        cell, pin_name, net = new_points[key]
        old_cell = old_points[key][0]
        if pin_name == "D":
            modified.setdefault(old_cell, {})["D"] = token(net)
        elif pin_name == "CLK":
            gate = new.driver[net][0]
            old_gate = old.driver[old.cells[old_cell][1]["CLK"]][0]
            if not old.is_gate(old_gate):
                raise SystemExit(f"eco_cones: {old_cell} has no clock gate in the frozen netlist")
            enable = token(new.inputs_of(gate)["ENA"])
            entry = gates.setdefault(old_gate, {"enable": enable, "registers": []})
            if entry["enable"] != enable:
                raise SystemExit(f"eco_cones: clock gate {old_gate} would take two enables")
            entry["registers"].append(old_cell)
    copies = 0
    for old_gate, entry in sorted(gates.items()):
        gated = [load for load, pin in old.loads.get(old.cells[old_gate][1]["GCLK"], []) if pin == "CLK"]
        staying = [load for load in gated if load not in entry["registers"]]
        if not staying:
            modified.setdefault(old_gate, {})["ENA"] = entry["enable"]
            continue
        gated_net = new_wire(f"{prefix}clock_gate_{copies}_gclk")
        raw = old.raw[old_gate]
        pins = [("CLK", raw["CLK"]), ("ENA", entry["enable"]), ("GCLK", gated_net)]
        if "SE" in raw:
            pins.append(("SE", raw["SE"]))
        added.append((old.cells[old_gate][0], f"{prefix}clock_gate_{copies}", pins))
        copies += 1
        for register in entry["registers"]:
            modified.setdefault(register, {})["CLK"] = gated_net

    # Cells of the old cones that now drive nothing go, as in the layout stage; cells that drove nothing before
    # stay.
    def connections_of(cell, original=False):
        if cell in modified and not original:
            merged = dict(old.cells[cell][1])
            merged.update({pin: net_name(value) for pin, value in modified[cell].items()})
            return merged
        return old.cells[cell][1]

    def dead_cells(present, extra, original=False):
        loads = {}
        for cell in present:
            master, _ = old.cells[cell]
            for pin, net in connections_of(cell, original).items():
                if old.directions[master].get(pin) != "OUTPUT":
                    loads[net] = loads.get(net, 0) + 1
        for master, name, pins in extra:
            for pin, value in pins:
                if new.directions[master].get(pin) != "OUTPUT":
                    loads[net_name(value)] = loads.get(net_name(value), 0) + 1
        dead = set()
        for cell in present:
            master, _ = old.cells[cell]
            if old.is_register(cell) or old.is_gate(cell) or old.is_block(cell) or master.startswith("DLL"):
                continue
            outputs = [net for pin, net in connections_of(cell, original).items()
                       if old.directions[master].get(pin) == "OUTPUT"]
            if outputs and all(loads.get(net, 0) == 0 and net not in old.outputs for net in outputs):
                dead.add(cell)
        return dead

    present = set(old.cells)
    dead_before = dead_cells(present, [], original=True)
    removed = set()
    while True:
        dead = dead_cells(present, added) - dead_before
        if not dead:
            break
        removed |= dead
        present -= dead

    with open(path, "w") as out:
        out.write(f"// Written by scripts/eco_cones.py: {old.path} with the ECO's edits, cones from {new.path}.\n")
        wrote_wires = False
        for kind, item in old.order:
            if kind == "text":
                out.write(f"  {item};\n" if not item.startswith("module") else f"{item};\n")
                continue
            if not wrote_wires:
                for wire in wires:
                    out.write(f"  wire {wire};\n")
                wrote_wires = True
            if item in removed:
                continue
            if item in modified:
                raw = dict(old.raw[item])
                raw.update(modified[item])
                out.write(cell_statement(old.cells[item][0], item, sorted(raw.items())) + "\n")
            else:
                out.write(f"  {old.cell_text[item]};\n")
        for master, name, pins in added:
            out.write(cell_statement(master, name, pins) + "\n")
        out.write("endmodule\n")
    return len(added), len(removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--patched", help="write the frozen netlist with the ECO's edits here")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    old = Netlist(arguments.before, directions)
    new = Netlist(arguments.after, directions)
    old_points = old.end_points()
    new_points = new.end_points()

    functions = read_functions(arguments.liberty)
    width = arguments.patterns
    changed = []
    restructured = 0
    for key, (cell, pin_name, net) in sorted(new_points.items()):
        if key not in old_points:
            changed.append((key, "new"))
            continue
        if new.signature(net) == old.signature(old_points[key][2]):
            continue
        if pin_name in ("CLK", "D") and cell is not None and new.is_register(cell):
            same = new.next_state(cell, functions, width) == old.next_state(old_points[key][0], functions, width)
        else:
            same = new.value(net, functions, width) == old.value(old_points[key][2], functions, width)
        if same:
            restructured += 1
        else:
            changed.append((key, "changed"))
    removed = sorted(key for key in old_points if key not in new_points)

    # Registers that are new in the patched netlist, and clock gates whose enable differs for a changed register.
    new_registers = sorted({new_points[key][0] for key, why in changed if why == "new" and key[0] != "port"})
    summary = {"changed": [[list(key), why] for key, why in changed], "removed": [list(key) for key in removed],
               "restructured_equal": restructured,
               "new_registers": new_registers}

    # Data pins are rewired to copied cones. A clock pin whose gate's enable changed has the gate's enable cone
    # copied, and the layout's gate (or gates, where the tree copied it) takes the new enable.
    data_nets = []
    gate_enables = {}
    for key, why in changed:
        cell, pin_name, net = new_points[key]
        if cell is None:
            data_nets.append(net)
            continue
        if pin_name == "CLK" and new.is_register(cell):
            driver = new.driver.get(net)
            if driver and new.is_gate(driver[0]):
                gate = driver[0]
                gate_enables[gate] = new.inputs_of(gate)["ENA"]
                data_nets.append(gate_enables[gate])
            continue
        data_nets.append(net)
    cells, leaves = copy_cones(new, data_nets, arguments.prefix)
    summary["cone_cells"] = len(cells)
    summary["leaves"] = sorted(leaves)

    with open(arguments.summary, "w") as out:
        json.dump(summary, out, indent=1)

    # TCL
    def reference(net, clock=False):
        if clock:
            driver = new.driver.get(net)
            return "{clock {" + (driver[0] if driver else net) + "}}"
        if net in new.inputs:
            return "{port {" + net + "}}"
        if net not in new.driver:
            raise SystemExit(f"eco_cones: {net} has no driver in the patched netlist")
        cell, pin_name = new.driver[net]
        if new.is_register(cell):
            return "{register {" + cell + "} " + pin_name + "}"
        if new.is_block(cell):
            return "{block {" + cell + "} " + pin_name + "}"
        if new.is_gate(cell):
            raise SystemExit(f"eco_cones: clock gate output {net} reaches a data pin")
        return "{cone {" + net + "}}"

    def pins(cell):
        master, connections = new.cells[cell]
        return " ".join(f"{p} {reference(n, clock=(p == 'CLK' and new.is_register(cell)))}"
                        for p, n in sorted(connections.items()))

    # An ungated new register takes the clock of a register that both netlists clock the same way, nearest first
    # in name.
    def siblings(cell):
        target = new.clock_value(new.cells[cell][1]["CLK"], functions, width)
        found = []
        for other, (master, connections) in new.cells.items():
            if other in new_registers or not new.is_register(other) or "CLK" not in connections:
                continue
            if other not in old.cells:
                continue
            if new.clock_value(connections["CLK"], functions, width) == target and \
                    old.clock_value(old.cells[other][1]["CLK"], functions, width) == target:
                shared = len(os.path.commonprefix([other, cell]))
                found.append((-shared, other))
        return [other for _, other in sorted(found)[:40]]

    with open(arguments.tcl, "w") as out:
        out.write("# Written by scripts/eco_cones.py from the synthesized netlists before and after the patch.\n")
        for cell in new_registers:
            master = new.cells[cell][0]
            out.write(f"eco_register {{{cell}}} {master} {{{pins(cell)}}}\n")
        for cell in cells:
            master = new.cells[cell][0]
            out.write(f"eco_cell {{{arguments.prefix}{cell}}} {master} {{{pins(cell)}}}\n")
        for key, why in changed:
            cell, pin_name, net = new_points[key]
            if cell is None:
                raise SystemExit(f"eco_cones: output port {pin_name} changed, which the ECO stage does not handle")
            if pin_name == "CLK" and new.is_register(cell):
                driver = new.driver.get(net)
                if why == "new":
                    if driver and new.is_gate(driver[0]):
                        raise SystemExit(f"eco_cones: new register {cell} sits behind a clock gate")
                    root = new.clock_value(net, functions, width)
                    out.write(f"eco_clock {{{cell}}} {{{root[1]}}} {{{' '.join('{' + s + '}' for s in siblings(cell))}}}\n")
                elif driver and new.is_gate(driver[0]):
                    out.write(f"eco_clock_enable {{{cell}}} {reference(gate_enables[driver[0]])} {{{driver[0]}}}\n")
                else:
                    raise SystemExit(f"eco_cones: the clock of {cell} changed without a clock gate")
            elif why == "changed":
                out.write(f"eco_rewire {{{cell}}} {pin_name} {reference(net)}\n")
    if arguments.patched:
        added, removed_cells = write_patched(old, new, changed, new_points, old_points, new_registers, cells,
                                             arguments.prefix, arguments.patched)
        print(f"eco_cones: {arguments.patched}: {added} cells added, {removed_cells} removed")
    print(f"eco_cones: {len(changed)} end points changed or new, {len(removed)} removed, "
          f"{len(new_registers)} new registers, {len(cells)} cone cells, {len(leaves)} leaves")
    for key, why in changed[:200]:
        print(f"  {why:8s} {key[0]} {key[1]}")


if __name__ == "__main__":
    main()
