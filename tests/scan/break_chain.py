#!/usr/bin/env python3
# ==============================================================================
# break_chain.py
# Copy of a netlist with two scan inputs swapped
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
SCAN_DATA = re.compile(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)")


def verilog_name(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    return name if SIMPLE_NAME.fullmatch(name) else "\\" + name + " "


def scan_data_span(text, name):
    header = re.compile(r"^\s*sg13g2_\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(", re.M)
    found = header.search(text)
    if not found:
        sys.exit(f"break_chain: no instance {name} in the netlist")
    end = text.index(";", found.end())
    pin = SCAN_DATA.search(text, found.end(), end)
    if not pin:
        sys.exit(f"break_chain: instance {name} has no SCD connection")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chain_file", type=Path)
    parser.add_argument("out_netlist", type=Path)
    parser.add_argument("--first", default="2:300", help="chain:position")
    parser.add_argument("--second", default="5:600", help="chain:position")
    args = parser.parse_args()

    chains = defaultdict(list)
    for line in args.chain_file.read_text().splitlines():
        if line.strip():
            chain, name = line.split(maxsplit=1)
            chains[int(chain)].append(name)

    flops = []
    for place in (args.first, args.second):
        chain, position = (int(field) for field in place.split(":"))
        if position >= len(chains[chain]):
            sys.exit(f"break_chain: chain {chain} has no flop at {position}")
        flops.append(chains[chain][position])

    # Each flop takes the other's scan input, so the two chains trade their
    # heads and both change length
    text = args.netlist.read_text()
    spans = [scan_data_span(text, name) for name in flops]
    nets = [text[start:end] for start, end in spans]
    if nets[0] == nets[1]:
        sys.exit("break_chain: both flops shift from one net")
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[end:]

    args.out_netlist.parent.mkdir(parents=True, exist_ok=True)
    args.out_netlist.write_text(text)
    for name, net in zip(flops, reversed(nets)):
        print(f"break_chain: {name} now shifts from {net.strip()}")


if __name__ == "__main__":
    main()
