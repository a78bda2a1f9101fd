#!/usr/bin/env python3
"""DEF steps of the metal-only ECO: splice the routed nets into the edited design, and compare the final design
with release 1.3's.

splice:  --edited E.def --routed R.def --nets NETS.txt --output J.def
compare: --start S.def --final F.def --list CHANGE.list --removed REMOVED.txt --report FILE
segments: --final F.def --nets NETS.txt --output SEGMENTS.txt (the routed segments of those nets, for the picture)
"""
import argparse
import re
import sys

from spares_def import DefError, connections, entries, read_lines, routing, section_bounds

TIE = re.compile(r"^spare_tie_")


def read_names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def splice(arguments):
    edited = read_lines(arguments.edited)
    routed = read_lines(arguments.routed)
    wanted = set(read_names(arguments.nets))
    if not wanted:
        raise DefError("no nets to splice")
    routed_nets = entries(routed, "NETS")
    edited_nets = entries(edited, "NETS")
    for name in sorted(wanted):
        if name not in edited_nets:
            raise DefError(f"net {name} is not in the edited design")
        if name not in routed_nets or "ROUTED" not in routed_nets[name]:
            raise DefError(f"net {name} has no wiring in the routed design")
        if connections(routed_nets[name]) != connections(edited_nets[name]):
            raise DefError(f"net {name} joins other pins in the routed design")
    edited_vias = entries(edited, "VIAS")
    new_vias = {name: text for name, text in entries(routed, "VIAS").items() if name not in edited_vias}

    output = []
    start, end = section_bounds(edited, "NETS")
    number = 0
    spliced = 0
    while number < len(edited):
        line = edited[number]
        stripped = line.strip()
        if start < number < end and stripped.startswith("- ") and stripped[2:].split()[0] in wanted:
            name = stripped[2:].split()[0]
            while not edited[number].strip().endswith(";"):
                number += 1
            output.append(routed_nets[name])
            spliced += 1
        else:
            output.append(line)
        number += 1
    if spliced != len(wanted):
        raise DefError(f"{spliced} of {len(wanted)} nets spliced")
    if new_vias:
        via_start, via_end = section_bounds(output, "VIAS")
        output[via_start] = f"VIAS {len(edited_vias) + len(new_vias)} ;"
        output[via_end:via_end] = list(new_vias.values())
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output))
    print(f"metal_def: {spliced} nets spliced, {len(new_vias)} vias added, wrote {arguments.output}")
    return 0


def listed_nets(path):
    nets = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] in ("cut", "connect"):
                nets.add(words[3])
    return nets


def wire_length(text, units):
    """Length of the routed segments of a net entry in um, from its points (vias count nothing)."""
    total = 0
    for segment in re.split(r"\bNEW\b|\+ ROUTED", routing(text)[1]):
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                total += abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = int(x), int(y)
            last = (x, y)
    return total / units


def compare(arguments):
    start = read_lines(arguments.start)
    final = read_lines(arguments.final)
    units = 1000
    for line in final:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            break
    listed = listed_nets(arguments.list)
    removed = set(read_names(arguments.removed)) if arguments.removed else set()
    report = []
    failed = 0

    # Cells, fill included: the same masters in the same places.
    start_cells = entries(start, "COMPONENTS")
    final_cells = entries(final, "COMPONENTS")
    changed_cells = sorted(name for name in set(start_cells) | set(final_cells)
                           if start_cells.get(name) != final_cells.get(name))
    report.append(f"cells: {len(start_cells)} of the start, {len(final_cells)} now, {len(changed_cells)} changed")
    for name in changed_cells[:20]:
        report.append(f"  FAIL cell {name} added, removed, moved or changed")
    failed += len(changed_cells)

    start_pins = entries(start, "PINS")
    final_pins = entries(final, "PINS")
    changed_pins = sorted(name for name in set(start_pins) | set(final_pins)
                          if start_pins.get(name) != final_pins.get(name))
    report.append(f"pins: {len(start_pins)}, {len(changed_pins)} changed")
    for name in changed_pins[:20]:
        report.append(f"  FAIL pin {name} changed")
    failed += len(changed_pins)

    for section in ("SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS"):
        try:
            before = entries(start, section)
            after = entries(final, section)
        except DefError:
            continue
        if section == "VIAS":
            odd = [name for name in before if after.get(name) != before[name]]
        else:
            odd = [name for name in set(before) | set(after) if before.get(name) != after.get(name)]
        report.append(f"{section.lower()}: {len(before)}, {len(odd)} changed")
        for name in sorted(odd)[:20]:
            report.append(f"  FAIL {section.lower()} {name} changed")
        failed += len(odd)

    # Signal nets: a changed net must be on the list, and no clock net may change.
    start_nets = entries(start, "NETS")
    final_nets = entries(final, "NETS")
    clock_nets = 0
    changed = []
    for name, text in start_nets.items():
        clock = "+ USE CLOCK" in text
        clock_nets += clock
        after = final_nets.get(name)
        if after == text:
            continue
        if after is None:
            reason = "removed"
        elif connections(after) != connections(text):
            reason = "connections changed"
        elif routing(after)[1] != routing(text)[1]:
            reason = "wiring changed"
        else:
            reason = "attributes changed"
        changed.append((name, clock, reason))
    added = sorted(name for name in final_nets if name not in start_nets)
    report.append(f"signal nets: {len(start_nets)} of the start ({clock_nets} clock nets), {len(changed)} changed, "
                  f"{len(added)} added")
    total = 0.0
    for name, clock, reason in changed:
        length = wire_length(final_nets[name], units) if name in final_nets else 0.0
        if clock:
            report.append(f"  FAIL clock net {name}: {reason}")
            failed += 1
        elif reason == "removed":
            if name in removed and TIE.match(name):
                report.append(f"  removed tie net {name}: no load left, its tie cell's output is open")
            elif name in removed and name in listed:
                report.append(f"  removed net {name}: its loads moved to the change, its driver's output is open")
            else:
                report.append(f"  FAIL net {name} removed")
                failed += 1
        elif name not in listed:
            report.append(f"  FAIL net {name}: {reason}, not on the list")
            failed += 1
        else:
            before = wire_length(start_nets[name], units)
            total += length
            report.append(f"  changed net {name}: {reason}, {before:.1f} um before, {length:.1f} um now")
    for name in added:
        length = wire_length(final_nets[name], units)
        if name not in listed:
            report.append(f"  FAIL added net {name} is not on the list")
            failed += 1
        elif "ROUTED" not in final_nets[name]:
            report.append(f"  FAIL added net {name} has no wiring")
            failed += 1
        else:
            total += length
            report.append(f"  added net {name}: {length:.1f} um")
    missing = sorted(name for name in listed if name not in final_nets and name not in removed)
    for name in missing:
        report.append(f"  FAIL listed net {name} is not in the final design")
        failed += 1
    report.append(f"wire of the changed and added nets: {total:.1f} um")
    report.append(f"METAL_WIRING {'FAIL' if failed else 'PASS'}")
    text = "\n".join(report) + "\n"
    with open(arguments.report, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 1 if failed else 0


def segments(arguments):
    wanted = set(read_names(arguments.nets))
    final_nets = entries(read_lines(arguments.final), "NETS")
    lines = []
    for name in sorted(wanted):
        if name not in final_nets:
            raise DefError(f"net {name} is not in {arguments.final}")
        for segment in re.split(r"\bNEW\b|\+ ROUTED", routing(final_nets[name])[1]):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None and (x, y) != last:
                    lines.append(f"{min(last[0], x)} {min(last[1], y)} {max(last[0], x)} {max(last[1], y)}")
                last = (x, y)
    if not lines:
        raise DefError("no routed segments")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"metal_def: {len(lines)} segments of {len(wanted)} nets, wrote {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["splice", "compare", "segments"])
    parser.add_argument("--edited")
    parser.add_argument("--routed")
    parser.add_argument("--nets")
    parser.add_argument("--output")
    parser.add_argument("--start")
    parser.add_argument("--final")
    parser.add_argument("--list")
    parser.add_argument("--removed")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    try:
        return {"splice": splice, "compare": compare, "segments": segments}[arguments.action](arguments)
    except (DefError, OSError) as error:
        print(f"metal_def: {error}")
        print("METAL_WIRING FAIL" if arguments.action == "compare" else "metal_def: splice failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
