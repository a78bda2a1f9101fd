#!/usr/bin/env python3
import argparse
import os
import re
import sys

from make_bad_netlist import set_pin, statement_span

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_chains  # noqa: E402

# Two groups of spares as the spare cell step places them: an island with two scan flops and a gate, and a hold
# cluster with one scan flop. Every input is on its group's tie net and every output is open.
SPARES = """\
 wire spare_tie_i03_lo0;
 wire spare_tie_i03_hi0;
 wire spare_tie_h_counters_lo0;
 TIELOx1_ASAP7_75t_R spare_i03_tielo0 (.L(spare_tie_i03_lo0));
 TIEHIx1_ASAP7_75t_R spare_i03_tiehi0 (.H(spare_tie_i03_hi0));
 SDFHx1_ASAP7_75t_R spare_i03_sdff0 (.CLK(spare_tie_i03_lo0),
    .D(spare_tie_i03_lo0),
    .QN(),
    .SE(spare_tie_i03_lo0),
    .SI(spare_tie_i03_lo0));
 SDFHx1_ASAP7_75t_R spare_i03_sdff1 (.CLK(spare_tie_i03_lo0),
    .D(spare_tie_i03_lo0),
    .QN(),
    .SE(spare_tie_i03_lo0),
    .SI(spare_tie_i03_lo0));
 NAND2xp33_ASAP7_75t_R spare_i03_nand0 (.A(spare_tie_i03_hi0),
    .B(spare_tie_i03_hi0),
    .Y());
 TIELOx1_ASAP7_75t_R spare_h_counters_tielo0 (.L(spare_tie_h_counters_lo0));
 SDFHx1_ASAP7_75t_R spare_h_counters_hold0 (.CLK(spare_tie_h_counters_lo0),
    .D(spare_tie_h_counters_lo0),
    .QN(),
    .SE(spare_tie_h_counters_lo0),
    .SI(spare_tie_h_counters_lo0));
"""
SPARE_FLOPS = 3
TIE_NET = "spare_tie_i03_lo0"


# A final netlist of the spares stage holds these groups already, under the same names, and gets none added.
def add_spares(text, top):
    start = text.find(f"module {top} ")
    if start < 0:
        start = text.find(f"module {top}(")
    if start < 0:
        sys.exit(f"make_spare_netlist: no module {top}")
    end = text.find("endmodule", start)
    if end < 0:
        sys.exit(f"make_spare_netlist: module {top} has no end")
    if re.search(r"\bspare_i03_sdff1\b", text[start:end]):
        if not re.search(r"\b" + TIE_NET + r"\b", text[start:end]):
            sys.exit(f"make_spare_netlist: {top} has spare_i03_sdff1 but no net {TIE_NET}")
        return text, False
    return text[:end] + SPARES + text[end:], True


def trace(arguments):
    paths = [arguments.netlist] + ([arguments.port_netlist] if arguments.port_netlist else [])
    modules = scan_chains.load(paths)
    blocks = {}
    if arguments.port_netlist:
        chains = scan_chains.walk(modules, "dedup_port", {}, True)[0]
        blocks["dedup_port"] = scan_chains.Block(modules["dedup_port"], chains)
    return scan_chains.walk(modules, arguments.top, blocks, True)[0]


# A flop in the middle of the chain whose next element towards scan_out is a flop of the same level.
def middle_pair(flops):
    for index in range(len(flops) // 3, len(flops) - 1):
        if "/" not in flops[index] and "/" not in flops[index + 1]:
            return flops[index], flops[index + 1]
    sys.exit("make_spare_netlist: no two neighbouring flops of the level on the chain")


# An escaped name ends at white space, so it keeps a space before the closing bracket.
def net_text(text, name, pin):
    start, end = statement_span(text, name)
    found = re.search(r"\.\s*" + pin + r"\s*\(([^()]*)\)", text[start:end])
    if found is None:
        sys.exit(f"make_spare_netlist: {name} has no pin {pin}")
    net = found.group(1).strip()
    return net + " " if net.startswith("\\") else net


def functional_flop(module):
    for cell, name, _ in module.instances:
        if scan_chains.FLOP.match(cell) and not name.startswith("spare_"):
            return name
    sys.exit(f"make_spare_netlist: {module.name} has no functional flop")


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with spare cells added, and at most one fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="dedup_port", choices=["dedup_port", "dedup_top"])
    parser.add_argument("--port-netlist", help="the partition's netlist, needed at the top for unchain")
    parser.add_argument("--fault", default="none", choices=["none", "unchain", "spare_enable", "spare_clock"],
                        help="unchain: the next flop takes its SI from before one functional flop, whose SI goes "
                             "to a spare tie net; spare_enable, spare_clock: SE or CLK of spare_i03_sdff1 on the "
                             "net of a functional flop")
    parser.add_argument("--chain", type=int, default=3, help="chain of the unchain fault")
    arguments = parser.parse_args()
    if arguments.top == "dedup_top" and arguments.fault == "unchain" and not arguments.port_netlist:
        parser.error("the top needs --port-netlist for unchain")

    with open(arguments.netlist) as source:
        text, added = add_spares(source.read(), arguments.top)
    if added:
        print(f"{arguments.top}: {SPARE_FLOPS} spare flops added")
    else:
        print(f"{arguments.top}: spare cells of the netlist kept, none added")

    # FAULT
    if arguments.fault == "unchain":
        chains = trace(arguments)
        skipped, following = middle_pair(chains[arguments.chain]["flops"])
        before = net_text(text, skipped, "SI")
        text, _ = set_pin(text, skipped, "SI", TIE_NET)
        text, _ = set_pin(text, following, "SI", before)
        print(f"chain {arguments.chain}: {skipped} taken off, {following} SI on {before}, {skipped} SI on {TIE_NET}")
    elif arguments.fault in ("spare_enable", "spare_clock"):
        pin = "SE" if arguments.fault == "spare_enable" else "CLK"
        modules = scan_chains.Parser(scan_chains.tokenize(text)).modules()
        name = functional_flop(modules[arguments.top])
        net = net_text(text, name, pin)
        text, _ = set_pin(text, "spare_i03_sdff1", pin, net)
        print(f"spare_i03_sdff1: {pin} on {net}, the {pin} net of {name}")

    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
