#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WALKER = os.path.join(ROOT, "scripts", "scan_chains.py")
BENCH = os.path.join(ROOT, "tests", "scan", "dedup_scan_tb.sv")
MACRO_MODEL = os.path.join(ROOT, "tests", "models", "fakeregfile_128x64.sv")
UNCHAINED = 3  # the walker's status for flops on no chain


def kit_models():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files:
        sys.exit(f"scan_sources: no cell models in {folder}")
    return files + [os.path.join(folder, "empty.v")]


# The kit models only the R cells. The L and SL cells behave the same, so their modules are written here under
# their own names, without the primitives, which the R files already define.
def flavour_models(files, out):
    text = []
    for path in files:
        with open(path) as source:
            body = re.sub(r"^primitive\b.*?^endprimitive\b", "", source.read(), flags=re.S | re.M)
        text.append(body)
    body = "\n".join(text)
    path = os.path.join(out, "cells_l_sl.v")
    with open(path, "w") as models:
        for flavour in ("L", "SL"):
            models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body))
    return path


def main():
    parser = argparse.ArgumentParser(description="Write the chain table, cell models and source list of a scan shift run.")
    parser.add_argument("--level", required=True, choices=["dedup_port", "dedup_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlists = [arguments.netlist]
    blocks = []
    if arguments.level == "dedup_top":
        if not arguments.port_netlist:
            sys.exit("scan_sources: the top needs --port-netlist")
        netlists.append(arguments.port_netlist)
        blocks = ["--block", "dedup_port"]
    for path in netlists:
        if not os.path.isfile(path):
            sys.exit(f"scan_sources: no netlist {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # CHAINS
    table = os.path.join(arguments.out, "chains.txt")
    walk = [sys.executable, WALKER, *netlists, "--top", arguments.level, *blocks,
            "--out", table, "--order", os.path.join(arguments.out, "order.txt")]
    if os.path.exists(table):
        os.remove(table)
    status = subprocess.run(walk).returncode
    if status != 0:
        if not os.path.exists(table):
            print("SCAN FAIL")
            sys.exit("scan_sources: the chains could not be traced")
        if status == UNCHAINED:
            print("SCAN FAIL")
            sys.exit("scan_sources: flops are left off the chains, which the shift can't show")
        print("scan_sources: faults in the chains, the shift runs to show them", file=sys.stderr)

    # SOURCES
    models = kit_models()
    sources = models + [flavour_models(models, arguments.out), MACRO_MODEL] + netlists[::-1] + [BENCH]
    with open(os.path.join(arguments.out, "sources.f"), "w") as listing:
        if arguments.level == "dedup_top":
            listing.write("+define+SCAN_TOP\n")
        for path in sources:
            listing.write(os.path.abspath(path) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
