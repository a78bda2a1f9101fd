#!/usr/bin/env python3
"""Text maps of a placed top: standard cells per 10 um square from a DEF, and the global router's congested
gcells per 10 um square from its congestion report. Macros and partitions are drawn as '#', empty squares as ' ',
and counts in steps of a tenth of the largest (0 to 9)."""
import argparse
import re
import sys

STEP = 10.0


def read_def(path):
    units, die, cells, blocks = 1000, None, [], []
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit(f"placement_maps: no DIEAREA in {path}")
    die = [int(value) / units for value in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for statement in section.split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if not match:
            continue
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units
        if master.startswith("fakeregfile") or master == "dedup_port":
            blocks.append((master, x, y))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells.append((x, y))
    return die, cells, blocks


def draw(title, die, counts, blocks):
    columns, rows = int(die[2] / STEP) + 1, int(die[3] / STEP) + 1
    grid = [[0] * columns for _ in range(rows)]
    for x, y in counts:
        grid[min(rows - 1, int(y / STEP))][min(columns - 1, int(x / STEP))] += 1
    blocked = set()
    for master, x, y in blocks:
        width, height = (8.36, 33.6) if master.startswith("fakeregfile") else (100.872, 81.54)
        for row in range(int(y / STEP), int((y + height) / STEP)):
            for column in range(int((x + width / 2) / STEP), int((x + width / 2) / STEP) + 1):
                blocked.add((row, column))
    largest = max(max(row) for row in grid) or 1
    print(f"{title} (largest {largest} a square)")
    for row in range(rows - 1, -1, -1):
        line = ""
        for column in range(columns):
            count = grid[row][column]
            if count:
                line += str(min(9, int(10 * count / largest)))
            elif (row, column) in blocked:
                line += "#"
            else:
                line += " "
        print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--congestion", help="the global router's congestion report")
    arguments = parser.parse_args()
    die, cells, blocks = read_def(arguments.def_file)
    draw("standard cells", die, cells, blocks)
    if arguments.congestion:
        centres = []
        with open(arguments.congestion) as stream:
            for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", stream.read()):
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
        draw(f"congested gcells ({len(centres)})", die, centres, blocks)


if __name__ == "__main__":
    main()
