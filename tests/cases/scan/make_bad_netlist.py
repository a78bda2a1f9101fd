#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_chains  # noqa: E402


def statement_span(text, name):
    """Start and end of the statement that instantiates name."""
    escaped = re.escape("\\" + name) + r"\s"
    plain = r"(?<![\w\\$.])" + re.escape(name) + r"\s*\("
    match = re.search(escaped, text) or re.search(plain, text)
    if match is None:
        sys.exit(f"make_bad_netlist: no instance {name}")
    start = text.rfind(";", 0, match.start()) + 1
    return start, text.index(";", match.end()) + 1


def set_pin(text, name, pin, value):
    start, end = statement_span(text, name)
    statement = text[start:end]
    pattern = re.compile(r"\.\s*" + pin + r"\s*\(([^()]*)\)")
    found = pattern.search(statement)
    if found is None:
        sys.exit(f"make_bad_netlist: {name} has no pin {pin}")
    old = found.group(1).strip()
    statement = statement[:found.start()] + f".{pin}({value})" + statement[found.end():]
    return text[:start] + statement + text[end:], old


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with one scan fault in it.")
    parser.add_argument("mode", choices=["break", "swap", "enable"],
                        help="break: tie one flop's SI low; swap: exchange the SI nets of two flops on two chains; "
                             "enable: tie one flop's SE low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="dedup_port")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--other", type=int, default=9, help="second chain, for swap")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    modules = scan_chains.Parser(scan_chains.tokenize(text)).modules()
    chains = scan_chains.walk(modules, arguments.top, {}, True)[0]

    # Flops in the middle of a chain, away from the lockup latches at its ends.
    def middle_flop(chain):
        flops = [name for name in chains[chain]["flops"] if "/" not in name]
        return flops[len(flops) // 3]

    first = middle_flop(arguments.chain)
    if arguments.mode == "break":
        text, old = set_pin(text, first, "SI", "1'b0")
        print(f"chain {arguments.chain}: SI of {first} tied low (was {old})")
    elif arguments.mode == "enable":
        text, old = set_pin(text, first, "SE", "1'b0")
        print(f"chain {arguments.chain}: SE of {first} tied low (was {old})")
    else:
        second = middle_flop(arguments.other)
        text, first_net = set_pin(text, first, "SI", "SWAP_PLACEHOLDER")
        text, second_net = set_pin(text, second, "SI", first_net)
        text = text.replace("SWAP_PLACEHOLDER", second_net, 1)
        print(f"chains {arguments.chain} and {arguments.other}: SI of {first} and {second} exchanged")

    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
