#!/usr/bin/env python3
"""Write the metal-only ECO's list of cuts and connections for one level from release 1.3's final DEF.

The saturation logic of each counter is given below by the start pins it joins, and every gate of it is taken from
the spare islands by cell type, the nearest free spare first. The gates on the counter's own path are placed first.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_def import DefError, connections, entries, read_lines  # noqa: E402

MASTERS = {
    "inv": "INVx1_ASAP7_75t_R",
    "nand2": "NAND2xp5_ASAP7_75t_R",
    "nand3": "NAND3x1_ASAP7_75t_R",
    "nor2": "NOR2xp67_ASAP7_75t_R",
    "nor3": "NOR3x1_ASAP7_75t_R",
    "oai21": "OAI21xp5_ASAP7_75t_R",
    "aoi21": "AOI21xp5_ASAP7_75t_R",
    "oai22": "OAI22xp5_ASAP7_75t_R",
    "aoi22": "AOI22xp5_ASAP7_75t_R",
    "xnor2": "XNOR2xp5_ASAP7_75t_R",
}
# The pins that each function takes on each spare that can serve it. A spare's other inputs stay on their ties
# (NAND2, AOI21 and AOI22 tied high, the rest low): NAND2 with B high and XNOR2 with B low invert, OAI21 with A2
# low and OAI22 with A2 and B2 low are NAND2s, AOI21 with A2 high and AOI22 with A2 and B2 high are NOR2s.
SERVES = {
    "inv": [("inv", ["A"]), ("xnor2", ["A"]), ("nand2", ["A"]), ("nor2", ["A"])],
    "nand2": [("nand2", ["A", "B"]), ("oai21", ["A1", "B"]), ("oai22", ["A1", "B1"])],
    "nor2": [("nor2", ["A", "B"]), ("aoi21", ["A1", "B"]), ("aoi22", ["A1", "B1"])],
    "nand3": [("nand3", ["A", "B", "C"])],
    "nor3": [("nor3", ["A", "B", "C"])],
    "oai21": [("oai21", ["A1", "A2", "B"])],
}
# A spare that serves another function counts this much farther in the choice (um).
STAND_IN = 3.0
SPARE = re.compile(r"^spare_(i\d+)_(" + "|".join(sorted(MASTERS, key=len, reverse=True)) + r")(\d+)$")


class Design:
    def __init__(self, path):
        lines = read_lines(path)
        units = 1000
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
        self.cells = {}
        for name, text in entries(lines, "COMPONENTS").items():
            match = re.search(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if not match:
                raise DefError(f"unplaced component {name}")
            self.cells[name.replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                  int(match.group(4)) / units)
        self.net_of = {}
        self.pins_of = {}
        for name, text in entries(lines, "NETS").items():
            pins = [(cell.replace("\\", ""), pin) for cell, pin in connections(text) if cell != "PIN"]
            self.pins_of[name.replace("\\", "")] = pins
            for pin in pins:
                self.net_of[pin] = name.replace("\\", "")

    def net(self, cell, pin):
        if (cell, pin) not in self.net_of:
            raise DefError(f"{cell}/{pin} is on no net")
        return self.net_of[(cell, pin)]

    def place(self, cell):
        if cell not in self.cells:
            raise DefError(f"no cell {cell}")
        return self.cells[cell][1:]


class Change:
    """The gates of one level's change, each with its inputs (start nets or other gates) and its loads."""

    def __init__(self, design):
        self.design = design
        self.gates = []
        self.cuts = []

    def gate(self, kind, name, inputs, note, priority=0, anchor=None):
        gate = {"kind": kind, "net": name, "inputs": inputs, "note": note, "priority": priority, "spare": None,
                "anchor": anchor}
        self.gates.append(gate)
        return gate

    def cut(self, cell, pin, expected, net, note):
        found = self.design.net(cell, pin)
        if found != expected:
            raise DefError(f"{cell}/{pin} is on {found}, not on {expected}")
        self.cuts.append((cell, pin, expected, net, note))

    def all_ones(self, prefix, registers, note, priority=0):
        """Two nets, each low where its half of the register bits is all ones, from the registers' QN pins."""
        outputs = [self.design.net(cell, "QN") for cell in registers]
        bits = [cell.split("[")[1].split("]")[0] for cell in registers]
        sizes = {16: [3, 3, 3, 3, 2, 2], 13: [3, 3, 3, 2, 2]}.get(len(outputs))
        if sizes is None:
            raise DefError(f"{prefix}: no grouping for {len(outputs)} bits")
        first = []
        position = 0
        for number, size in enumerate(sizes):
            group = outputs[position:position + size]
            names = ", ".join(bits[position:position + size])
            first.append(self.gate(f"nor{size}", f"{prefix}_ones_{number}", group, f"bits {names} all ones ({note})",
                                   priority))
            position += size
        halves = [first[:3], first[3:]]
        second = []
        for number, half in enumerate(halves):
            second.append(self.gate(f"nand{len(half)}", f"{prefix}_ones_n{number}", half,
                                    f"low where groups {', '.join(g['net'].rsplit('_', 1)[1] for g in half)} are all ones",
                                    priority + 1))
        return second

    def place_of(self, item):
        if isinstance(item, dict):
            return item["target"]
        driver = [cell for cell, pin in self.design.pins_of[item]
                  if (cell, pin) in self.design.net_of and pin in ("Y", "QN", "CON", "SN", "GCLK")]
        cells = driver or [cell for cell, pin in self.design.pins_of[item]]
        return self.design.place(cells[0])

    def targets(self):
        # A gate's target is the mean of its inputs' drivers and of its loads, from the sources down.
        loads = {id(gate): [] for gate in self.gates}
        for gate in self.gates:
            for item in gate["inputs"]:
                if isinstance(item, dict):
                    loads[id(item)].append(gate)
        for cell, pin, expected, net, note in self.cuts:
            loads[id(net)].append(self.design.place(cell))
        for gate in self.gates:
            points = [self.place_of(item) for item in gate["inputs"]]
            points += [load if isinstance(load, tuple) else None for load in loads[id(gate)]]
            points = [point for point in points if point is not None]
            gate["target"] = (sum(point[0] for point in points) / len(points),
                              sum(point[1] for point in points) / len(points))
        # The gates near the counter's endpoints pull their inputs towards them once.
        for gate in reversed(self.gates):
            after = [load["target"] for load in loads[id(gate)] if isinstance(load, dict)]
            if after:
                ahead = [self.place_of(item) for item in gate["inputs"]]
                points = ahead + after
                gate["target"] = (sum(point[0] for point in points) / len(points),
                                  sum(point[1] for point in points) / len(points))

    def allocate(self):
        free = []
        for cell, (master, x, y) in self.design.cells.items():
            match = SPARE.match(cell)
            if match and MASTERS[match.group(2)] == master:
                free.append((cell, x, y, match.group(1), match.group(2)))
        self.targets()
        for gate in self.gates:
            if gate["anchor"]:
                gate["target"] = self.design.place(gate["anchor"])
        order = sorted(self.gates, key=lambda gate: -gate["priority"])
        for gate in order:
            tx, ty = gate["target"]
            kinds = {kind: pins for kind, pins in SERVES[gate["kind"]]}
            pool = [spare for spare in free if spare[4] in kinds]
            if not pool:
                raise DefError(f"no free spare for {gate['kind']} {gate['net']}")
            best = min(pool, key=lambda spare: abs(spare[1] - tx) + abs(spare[2] - ty)
                       + (0 if spare[4] == gate["kind"] else STAND_IN))
            free.remove(best)
            gate["spare"] = best
            gate["pins"] = kinds[best[4]]
            gate["distance"] = abs(best[1] - tx) + abs(best[2] - ty)

    def write(self, path, level, source):
        lines = [f"# Metal-only ECO of {level}: cuts and connections by instance and pin, applied by the metal_eco stage.",
                 f"# Written by scripts/metal_eco_list.py from {source}; do not edit by hand.",
                 "#   cut INSTANCE PIN NET       the pin must be on NET and is taken off it",
                 "#   connect INSTANCE PIN NET   the pin is joined to NET (metal_* nets are new)",
                 "#   spare INSTANCE MASTER ISLAND X Y TARGET_DISTANCE   a spare cell taken into use", ""]
        section = None
        for gate in self.gates:
            if gate["section"] != section:
                section = gate["section"]
                lines.append(f"# {section}")
            cell, x, y, island, kind = gate["spare"]
            use = "" if kind == gate["kind"] else f", a {kind} with its other inputs left on their ties"
            lines.append(f"# {gate['net']}: {gate['kind']}{use}, {gate['note']}")
            lines.append(f"spare {cell} {MASTERS[kind]} {island} {x:.3f} {y:.3f} {gate['distance']:.1f}")
            for pin, item in zip(gate["pins"], gate["inputs"]):
                net = item["net"] if isinstance(item, dict) else item
                lines.append(f"cut {cell} {pin} {self.design.net(cell, pin)}")
                lines.append(f"connect {cell} {pin} {net}")
            lines.append(f"connect {cell} Y {gate['net']}")
            for cut in [cut for cut in self.cuts if cut[3] is gate]:
                lines.append(f"# {cut[4]}")
                lines.append(f"cut {cut[0]} {cut[1]} {cut[2]}")
                lines.append(f"connect {cut[0]} {cut[1]} {gate['net']}")
            lines.append("")
        with open(path, "w") as stream:
            stream.write("\n".join(lines))


def registers(name, bits):
    return [f"{name}[{bit}]$_SDFFE_PP0P_" for bit in bits]


def port_change(change):
    # STALL COUNT
    # stall_q's QN is the event at the two gates that make the count's increment and hold terms. Their inputs take
    # stall_q's QN or all ones instead, so the count holds at 0xFFFF. The scan path off that QN stays.
    section = "STALL_COUNT (u_input.stall_count_q): +1 a stalled cycle, held at 0xFFFF"
    start = len(change.gates)
    halves = change.all_ones("metal_stall", registers("u_input.stall_count_q", range(16)), "stall count")
    event = change.design.net("u_input.stall_q$_SDFF_PP0_", "QN")
    stalled = change.gate("inv", "metal_stall_event", [event], "stall_q", 2)
    idle = change.gate("oai21", "metal_stall_idle", halves + [stalled],
                       "stall_q's QN or all ones, in place of stall_q's QN", 3)
    for cell, note in (("_33285_", "stall_q for the count's increment"),
                       ("_33313_", "the count's hold term (not stalled, not reset)")):
        change.cut(cell, "A", event, idle, note)
    for gate in change.gates[start:]:
        gate["section"] = section


def top_change(change):
    design = change.design
    # The three counters sit beside one island (i01), and the next ones lie 35 to 55 um away. AGED_COUNT's carry
    # and DROP_COUNT's event have least to spare, so their gates are placed first.

    # DROP COUNT
    # The count's clock gate is enabled by reset or the drop event (an OR2). Its event input takes the event and
    # not all ones.
    section = "DROP_COUNT (u_registers.drop_count): +1 a drop, held at 0xFFFF"
    start = len(change.gates)
    halves = change.all_ones("metal_drop", registers("u_registers.drop_count", range(16)), "drop count", 43)
    saturated = change.gate("nor2", "metal_drop_saturated", halves, "high at 0xFFFF", 45)
    event_n = change.gate("inv", "metal_drop_event_n", ["net27036"], "drop event low", 45, anchor="remap27370")
    event = change.gate("nor2", "metal_drop_event", [event_n, saturated], "drop event and not saturated", 46,
                        anchor="remap27370")
    change.cut("remap27370", "B", "net27036", event, "the event input of the clock gate's enable OR2")
    for gate in change.gates[start:]:
        gate["section"] = section

    # LATE COUNT
    # No clock gate: late_event's buffered QN makes the count's increment and hold terms at two gates, at the head
    # of a ripple carry chain. Their inputs take late_event's QN or all ones.
    section = "LATE_COUNT (u_registers.late_count): +1 a late release, held at 0xFFFF"
    start = len(change.gates)
    halves = change.all_ones("metal_late", registers("u_registers.late_count", range(16)), "late count", 20)
    late = change.gate("inv", "metal_late_event", ["net23731"], "late_event", 30, anchor="_38441_")
    idle = change.gate("oai21", "metal_late_idle", halves + [late], "late_event's QN or all ones", 31,
                       anchor="_38441_")
    for cell, note in (("_38439_", "late_event for the count's increment"),
                       ("_38441_", "bit 0's carry term of the increment")):
        change.cut(cell, "A", "net23731", idle, note)
    for gate in change.gates[start:]:
        gate["section"] = section

    # AGED COUNT
    # The adder's inverted carry into bit 3 (_31065_) is killed where bits 15 to 3 are all ones: the killed carry
    # takes the loads of its inverter and the OR2 of bit 3's carry out is rebuilt from it, so the chain gains no
    # stage. On that overflow bits 2 to 0 are forced high outside reset.
    section = "AGED_COUNT (u_registers.aged_count): + ways cleared, 0xFFFF when the sum would pass it"
    start = len(change.gates)
    halves = change.all_ones("metal_aged", registers("u_registers.aged_count", range(3, 16)), "aged count bits 15..3",
                              47)
    upper = change.gate("nor2", "metal_aged_upper_ones", halves, "bits 15 to 3 all ones", 49)
    carry = change.gate("nor2", "metal_aged_carry", ["_31065_", upper],
                        "carry into bit 3, killed where bits 15 to 3 are all ones", 50, anchor="_52080_")
    carry_out_n = change.gate("nand2", "metal_aged_carry_4_n", [carry, "_30990_"],
                              "no carry into bit 4, from the killed carry and bit 3", 49, anchor="_52081_")
    for cell, pin, note in (("_52082_", "A1", "bit 3's next state"), ("_52083_", "C", "carry into bit 5")):
        change.cut(cell, pin, "_31068_", carry, note)
    for cell, pin, note in (("_52082_", "B", "bit 3's next state"), ("_52084_", "A2", "bit 4's next state"),
                            ("_52085_", "A", "carry chain above bit 4")):
        change.cut(cell, pin, "_31069_", carry_out_n, note)
    force_n = change.gate("nand3", "metal_aged_force_n", ["_31068_", upper, "net9465"],
                          "low on overflow outside reset", 2)
    for bit in range(3):
        cell = f"u_registers.aged_count[{bit}]$_SDFFE_PP0P_"
        next_state = design.net(cell, "D")
        low = change.gate("inv", f"metal_aged_next_{bit}_n", [next_state], f"bit {bit}'s next state low", 2,
                          anchor=cell)
        forced = change.gate("nand2", f"metal_aged_next_{bit}", [low, force_n],
                             f"bit {bit}'s next state, forced high on overflow", 3, anchor=cell)
        change.cut(cell, "D", next_state, forced, f"aged_count[{bit}]'s next state")
    for gate in change.gates[start:]:
        gate["section"] = section


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["dedup_port", "dedup_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        design = Design(arguments.def_file)
        change = Change(design)
        (port_change if arguments.level == "dedup_port" else top_change)(change)
        change.allocate()
        change.write(arguments.output, arguments.level, "release 1.3's final DEF")
    except DefError as error:
        print(f"metal_eco_list: {error}")
        return 1
    counts = {}
    for gate in change.gates:
        counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
    print(f"metal_eco_list: {len(change.gates)} spares ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}), "
          f"{len(change.cuts)} start pins moved, farthest spare {max(g['distance'] for g in change.gates):.1f} um "
          f"from its target, wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
