#!/usr/bin/env python3
"""The slack items of sign-off reports (setup, hold, output and pulse-width checks by mode and corner), written as a
reference table or compared with one. A comparison fails where an item falls more than --drop-ps below the
reference, or where an item of either side is missing or unreadable. With --changed, an item whose worst path
crosses a net that a metal-only change rewired is not judged against the reference but listed with its path."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_def import DefError, connections, entries, read_lines  # noqa: E402

NUMBER = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns\b")


def slack_items(path):
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        raise ValueError(f"{path}: no slack items")
    items = {}
    for item in check["items"]:
        match = NUMBER.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unreadable slack item {item.get('name')}: {item.get('text', '')[:60]}")
        items[item["name"]] = float(match.group(1)) * 1000.0
    return report.get("name", "?"), items


REPORT_FILES = {"setup": "setup.rpt", "output_setup": "setup.rpt", "hold": "hold.rpt", "output_hold": "hold.rpt"}
PIN = re.compile(r"\s([^\s/]+(?:/[^\s/]+)*/[A-Za-z0-9_]+) \(")


def changed_pins(def_file, nets_file):
    """Every instance pin on a net that the change rewired, as INSTANCE/PIN."""
    with open(nets_file) as stream:
        wanted = {line.strip() for line in stream if line.strip()}
    pins = set()
    for name, text in entries(read_lines(def_file), "NETS").items():
        if name.replace("\\", "") in wanted:
            for cell, pin in connections(text):
                if cell != "PIN":
                    pins.add(f"{cell.replace(chr(92), '')}/{pin}")
    if not pins:
        raise ValueError(f"{def_file}: none of the nets of {nets_file}")
    return pins


def worst_path(folder, item, text):
    """The pins of an item's worst path in sign-off's path report, or None where the check reports no path."""
    kind, mode, corner = item.split("/")
    if kind not in REPORT_FILES:
        return None
    path = os.path.join(folder, "timing", mode, corner, REPORT_FILES[kind])
    with open(path) as stream:
        blocks = stream.read().split("Startpoint:")[1:]
    if not blocks:
        raise ValueError(f"{path}: no paths")
    ends = re.findall(r", (\S+/\S+) to (\S+/\S+?)(?:;|$)", text)
    paths = [[pin.replace("\\", "") for pin in PIN.findall(block)] for block in blocks]
    if ends:
        start, end = (pin.replace("\\", "") for pin in ends[0])
        for pins in paths:
            if end in pins and (start in pins or start.split("/")[0] in " ".join(pins)):
                return pins
    return paths[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each configuration")
    parser.add_argument("--write", help="write the items to this table")
    parser.add_argument("--compare", help="compare with this table")
    parser.add_argument("--as", dest="names", default="",
                        help="comma-separated names in the table to compare each report with, in order")
    parser.add_argument("--drop-ps", type=float, default=2.0)
    parser.add_argument("--changed", action="append", default=[],
                        help="NAME=DEF:NETS, the final DEF of a metal-only change and its list of rewired nets")
    arguments = parser.parse_args()
    if bool(arguments.write) == bool(arguments.compare):
        sys.exit("signoff_slack: give --write or --compare")
    try:
        reports = [slack_items(path) for path in arguments.reports]
        folders = {name: os.path.dirname(path) for (name, _), path in zip(reports, arguments.reports)}
        texts = {}
        for path in arguments.reports:
            with open(path) as stream:
                report = json.load(stream)
            texts[report.get("name", "?")] = {item["name"]: item.get("text", "")
                                              for item in report["checks"]["slack"]["items"]}
        changes = {}
        for entry in arguments.changed:
            name, files = entry.split("=", 1)
            def_file, nets_file = files.split(":", 1)
            changes[name] = changed_pins(def_file, nets_file)
    except (OSError, ValueError, DefError) as error:
        print(f"signoff_slack: {error}")
        print("SIGNOFF_SLACK FAIL")
        return 1

    if arguments.write:
        with open(arguments.write, "w") as table:
            table.write("# configuration item slack_ps, written by scripts/signoff_slack.py --write\n")
            for name, items in reports:
                for item, value in items.items():
                    table.write(f"{name} {item} {value:.1f}\n")
        print(f"wrote {sum(len(items) for _, items in reports)} items to {arguments.write}")
        return 0

    reference = {}
    with open(arguments.compare) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                print(f"signoff_slack: unreadable line {number} of {arguments.compare}")
                print("SIGNOFF_SLACK FAIL")
                return 1
            reference.setdefault(fields[0], {})[fields[1]] = float(fields[2])
    names = arguments.names.split(",") if arguments.names else [name for name, _ in reports]
    if len(names) != len(reports):
        sys.exit("signoff_slack: --as needs one name for each report")
    failed = 0
    for (name, items), against in zip(reports, names):
        if against not in reference:
            print(f"FAIL {name}: no rows of {against} in {arguments.compare}")
            failed += 1
            continue
        before = reference[against]
        for item in sorted(set(before) | set(items)):
            pins = None
            if item not in items or item not in before:
                print(f"FAIL {name} {item}: only in {'the reference' if item in before else 'this run'}")
                failed += 1
                continue
            change = items[item] - before[item]
            if name in changes:
                try:
                    pins = worst_path(folders[name], item, texts[name][item])
                except (OSError, ValueError) as error:
                    print(f"FAIL {name} {item}: {error}")
                    failed += 1
                    continue
                crossing = [pin for pin in pins or [] if pin in changes[name]]
                if crossing:
                    data = [pin for pin in pins if "clkbuf" not in pin and "_leaf" not in pin]
                    print(f"path {name} {item}: {items[item]:.1f} ps, {against} {before[item]:.1f} ps, {change:+.1f} ps,"
                          f" crosses the change at {', '.join(crossing[:4])}; path {' '.join(data)}")
                    continue
            verdict = "FAIL" if change < -arguments.drop_ps else "ok"
            failed += verdict == "FAIL"
            line = f"{verdict} {name} {item}: {items[item]:.1f} ps, {against} {before[item]:.1f} ps, {change:+.1f} ps"
            if verdict == "FAIL" and name in changes and pins:
                line += f"; path {' '.join(pin for pin in pins if 'clkbuf' not in pin and '_leaf' not in pin)}"
            print(line)
    print(f"SIGNOFF_SLACK {'FAIL' if failed else 'PASS'} (at most {arguments.drop_ps:.1f} ps below the reference)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
