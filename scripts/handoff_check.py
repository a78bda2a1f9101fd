#!/usr/bin/env python3

import argparse
import mmap
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    return path.read_text()


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def lef_pins(path, level):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {level}")
    pins = set()
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        if not re.search(r"USE (POWER|GROUND)", body):
            pins.add(name)
    return pins


def liberty_pins(path, level):
    text = read_text(path)
    cell = text.find(f"cell ({level})")
    if cell < 0:
        cell = text.find(f'cell ("{level}")')
    if cell < 0:
        raise CheckError(f"{path}: no cell {level}")
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text[cell:], re.M))


def verilog_ports(path, level):
    text = read_text(path)
    module = re.search(rf"^module {re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {level}")
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            ports.update(expand(name.strip(), msb or None, lsb or None))
    if not ports:
        raise CheckError(f"{path}: module {level} declares no ports")
    return ports


def spef_ports(path, level):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    with open(path) as channel:
        header = channel.read(4096)
        if f'*DESIGN "{level}"' not in header:
            raise CheckError(f"{path}: not the parasitics of {level}")
        ports = set()
        in_ports = False
        for line in channel:
            if line.startswith("*PORTS"):
                in_ports = True
                continue
            if in_ports:
                if not line.strip() or line.startswith("*"):
                    break
                ports.add(line.split()[0].replace("\\", ""))
    if not ports:
        raise CheckError(f"{path}: no *PORTS section")
    return ports


def sdc_ports(path):
    text = read_text(path)
    names = set()
    for group in re.findall(r"get_ports \{([^}]*)\}", text):
        names.update(group.split())
    if not names:
        raise CheckError(f"{path}: names no port")
    return names


def gds_has_structure(path, name):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    padded = name.encode() + (b"\0" if len(name) % 2 else b"")
    record = (4 + len(padded)).to_bytes(2, "big") + b"\x06\x06" + padded
    with open(path, "rb") as channel, mmap.mmap(channel.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return data.find(record) >= 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--modes", default="func shift")
    options = parser.parse_args()
    level, folder = options.level, options.folder

    try:
        reference = lef_pins(folder / f"{level}.lef", level)
        views = {"netlist": verilog_ports(folder / f"{level}.v", level),
                 "parasitics": spef_ports(folder / f"{level}.spef", level)}
        for corner in options.corners.split():
            views[f"timing view {corner}"] = liberty_pins(folder / f"{level}_{corner}.lib", level)
        failed = False
        for view, pins in views.items():
            if pins != reference:
                failed = True
                print(f"{level} {view}: {len(pins - reference)} pins not in the abstract, "
                      f"{len(reference - pins)} abstract pins missing "
                      f"(for example {sorted(pins ^ reference)[:3]})")
            else:
                print(f"{level} {view}: the abstract's {len(reference)} signal pins")
        for mode in options.modes.split():
            unknown = sdc_ports(folder / f"{level}.{mode}.sdc") - reference
            if unknown:
                failed = True
                print(f"{level} {mode} constraints: {len(unknown)} unknown ports, for example {sorted(unknown)[:3]}")
            else:
                print(f"{level} {mode} constraints: every port named is a pin of the abstract")
        if gds_has_structure(folder / f"{level}.gds", level):
            print(f"{level} layout: top cell {level} present")
        else:
            failed = True
            print(f"{level} layout: no cell {level}")
    except CheckError as error:
        print(error)
        print("HANDOFF_VIEWS FAIL")
        return 1

    print("HANDOFF_VIEWS FAIL" if failed else "HANDOFF_VIEWS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
