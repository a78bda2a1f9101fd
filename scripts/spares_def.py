#!/usr/bin/env python3
"""DEF helpers of the spares stage: splice the routed tie nets into the placed design, and compare the final wiring
with the start's.

splice:  --placed P.def --routed R.def --output J.def
compare: --start S.def --final F.def --report FILE
"""
import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS")
TIE = re.compile(r"^spare_tie_")
SPARE = re.compile(r"^spare_")


class DefError(Exception):
    pass


def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


def section_bounds(lines, name):
    start = end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if start is None and words[0] == name and (len(words) == 1 or words[-1] == ";"):
            start = number
        elif start is not None and words[:2] == ["END", name]:
            end = number
            break
    if start is None or end is None:
        raise DefError(f"no {name} section")
    return start, end


def entries(lines, name):
    """The entries of a section by name, each as its text, in the file's order."""
    try:
        start, end = section_bounds(lines, name)
    except DefError:
        if name == "VIAS":
            return {}
        raise
    result = {}
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise DefError(f"{name}: unparsed line {stripped[:60]}")
            key = stripped[2:].split()[0]
            current = [key, [line]]
        else:
            current[1].append(line)
        if stripped.endswith(";"):
            if current[0] in result:
                raise DefError(f"{name}: {current[0]} twice")
            result[current[0]] = "\n".join(current[1])
            current = None
    if current is not None:
        raise DefError(f"{name}: entry {current[0]} does not end")
    return result


def splice(arguments):
    placed = read_lines(arguments.placed)
    routed = read_lines(arguments.routed)
    routed_nets = entries(routed, "NETS")
    ties = {name: text for name, text in routed_nets.items() if TIE.match(name)}
    placed_nets = entries(placed, "NETS")
    wanted = sorted(name for name in placed_nets if TIE.match(name))
    if not wanted:
        raise DefError("no tie nets in the placed design")
    for name in wanted:
        if name not in ties:
            raise DefError(f"tie net {name} is not in the routed design")
        if "ROUTED" not in ties[name]:
            raise DefError(f"tie net {name} has no wiring in the routed design")

    # Vias that the router defined go along with the wiring.
    placed_vias = entries(placed, "VIAS")
    new_vias = {name: text for name, text in entries(routed, "VIAS").items() if name not in placed_vias}

    output = []
    start, end = section_bounds(placed, "NETS")
    number = 0
    while number < len(placed):
        line = placed[number]
        stripped = line.strip()
        if start < number < end and stripped.startswith("- ") and TIE.match(stripped[2:].split()[0]):
            name = stripped[2:].split()[0]
            while not placed[number].strip().endswith(";"):
                number += 1
            output.append(ties[name])
        else:
            output.append(line)
        number += 1
    if new_vias:
        via_start, via_end = section_bounds(output, "VIAS")
        count = len(placed_vias) + len(new_vias)
        output[via_start] = f"VIAS {count} ;"
        output[via_end:via_end] = list(new_vias.values())
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output))
    print(f"spares_def: {len(wanted)} tie nets spliced, {len(new_vias)} vias added, wrote {arguments.output}")
    return 0


def routing(text):
    """The wiring of an entry: all after its first '+ ROUTED' or '+ FIXED' or '+ COVER', and the rest apart."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not match:
        return text, ""
    return text[:match.start()], text[match.start():]


def connections(text):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing(text)[0])


def compare(arguments):
    start = read_lines(arguments.start)
    final = read_lines(arguments.final)
    report = []
    failed = 0

    # Cells and pins
    start_cells = entries(start, "COMPONENTS")
    final_cells = entries(final, "COMPONENTS")
    changed_cells = [name for name in start_cells if final_cells.get(name) != start_cells[name]]
    added_cells = [name for name in final_cells if name not in start_cells]
    odd_cells = [name for name in added_cells if not SPARE.match(name)]
    report.append(f"cells: {len(start_cells)} of the start, {len(changed_cells)} changed or removed, "
                  f"{len(added_cells)} added ({len(added_cells) - len(odd_cells)} spares)")
    for name in changed_cells[:20]:
        report.append(f"  FAIL start cell {name} changed or removed")
    for name in odd_cells[:20]:
        report.append(f"  FAIL added cell {name} is not a spare")
    failed += len(changed_cells) + len(odd_cells)

    start_pins = entries(start, "PINS")
    final_pins = entries(final, "PINS")
    changed_pins = [name for name in set(start_pins) | set(final_pins) if start_pins.get(name) != final_pins.get(name)]
    report.append(f"pins: {len(start_pins)}, {len(changed_pins)} changed")
    for name in sorted(changed_pins)[:20]:
        report.append(f"  FAIL pin {name} changed")
    failed += len(changed_pins)

    # Signal nets: every start net keeps its connections and its wiring. A clock net that changes fails the
    # stage; any other is listed with what changed.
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
    added_nets = [name for name in final_nets if name not in start_nets]
    odd_nets = [name for name in added_nets if not TIE.match(name)]
    unrouted = [name for name in added_nets if TIE.match(name) and "ROUTED" not in final_nets[name]]
    report.append(f"signal nets: {len(start_nets)} of the start ({clock_nets} clock nets), {len(changed)} changed, "
                  f"{len(added_nets)} added ({len(added_nets) - len(odd_nets)} tie nets, {len(unrouted)} unrouted)")
    for name, clock, reason in changed:
        verdict = "FAIL clock net" if clock else "changed net"
        report.append(f"  {verdict} {name}: {reason}")
    failed += sum(1 for name, clock, reason in changed if clock)
    for name in odd_nets[:20]:
        report.append(f"  FAIL added net {name} is not a tie net")
    for name in unrouted[:20]:
        report.append(f"  FAIL tie net {name} has no wiring")
    failed += len(odd_nets) + len(unrouted)

    # Supply nets: the same wiring, and only spares among the new connections.
    start_special = entries(start, "SPECIALNETS")
    final_special = entries(final, "SPECIALNETS")
    for name, text in start_special.items():
        after = final_special.get(name)
        if after is None:
            report.append(f"  FAIL supply net {name} removed")
            failed += 1
            continue
        if routing(after)[1] != routing(text)[1]:
            report.append(f"  FAIL supply net {name}: wiring changed")
            failed += 1
        # "( * VDD )" stands for every cell's pin of that name.
        before_pairs = set(connections(text))
        after_pairs = set(connections(after))
        everyone = {pin for cell, pin in after_pairs if cell == "*"}
        lost = [pair for pair in before_pairs - after_pairs if pair[1] not in everyone and pair[0] != "*"]
        lost += [pair for pair in before_pairs - after_pairs if pair[0] == "*"]
        odd = [pair for pair in after_pairs - before_pairs if pair[0] != "*" and not SPARE.match(pair[0])]
        if lost or odd:
            report.append(f"  FAIL supply net {name}: connections changed beyond the spares")
            failed += 1
    report.append(f"supply nets: {len(start_special)}, wiring compared")
    report.append(f"SPARES_WIRING {'FAIL' if failed else 'PASS'}")
    text = "\n".join(report) + "\n"
    with open(arguments.report, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["splice", "compare"])
    parser.add_argument("--placed")
    parser.add_argument("--routed")
    parser.add_argument("--output")
    parser.add_argument("--start")
    parser.add_argument("--final")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    try:
        return splice(arguments) if arguments.action == "splice" else compare(arguments)
    except (DefError, OSError) as error:
        print(f"spares_def: {error}")
        print("SPARES_WIRING FAIL" if arguments.action == "compare" else "spares_def: splice failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
