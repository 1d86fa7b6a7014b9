#!/usr/bin/env python3
# ==============================================================================
# swap_inputs.py
# Copy of a netlist with two flops' inputs swapped
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def verilog_name(name):
    return name if SIMPLE_NAME.fullmatch(name) else "\\" + name + " "


def pin_span(text, instance, pin):
    header = re.compile(r"^\s*sg13g2_\w+\s+" + re.escape(verilog_name(instance)) + r"\s*\(", re.M)
    found = header.search(text)
    if not found:
        sys.exit(f"swap_inputs: no instance {instance} in the netlist")
    end = text.index(";", found.end())
    connection = re.compile(r"\." + re.escape(pin) + r"\((\\\S+ |[^()\s]+)\s*\)")
    match = connection.search(text, found.end(), end)
    if not match:
        sys.exit(f"swap_inputs: instance {instance} has no {pin} connection")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out_netlist", type=Path)
    parser.add_argument("--first", required=True, help="instance name")
    parser.add_argument("--second", required=True, help="instance name")
    parser.add_argument("--pin", default="D")
    args = parser.parse_args()

    text = args.netlist.read_text()
    instances = [args.first, args.second]
    spans = [pin_span(text, name, args.pin) for name in instances]
    nets = [text[start:end] for start, end in spans]
    if nets[0] == nets[1]:
        sys.exit(f"swap_inputs: both flops take {args.pin} from one net")
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[end:]

    args.out_netlist.parent.mkdir(parents=True, exist_ok=True)
    args.out_netlist.write_text(text)
    for name, net in zip(instances, reversed(nets)):
        print(f"swap_inputs: {name} now takes {args.pin} from {net.strip()}")


if __name__ == "__main__":
    main()
