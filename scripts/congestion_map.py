#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py
# Map of global-route overflow over the die, from the router's congestion
# report, with the units whose nets cross the worst cells
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

ENTRY = re.compile(
    r"violation type: (?P<kind>\w+) congestion\s*\n"
    r"\s*srcs: (?P<nets>[^\n]*)\n"
    r"\s*comment: capacity:(?P<cap>\d+) usage:(?P<use>\d+) congestion:(?P<over>\d+)\s*\n"
    r"\s*bbox = \((?P<x0>[\d.]+), (?P<y0>[\d.]+)\) - \((?P<x1>[\d.]+), (?P<y1>[\d.]+)\)")

SHADES = " .:-=+*#%@"


def unit_of(net):
    name = net.split(":", 1)[1]
    if "." not in name:
        return "(top)"
    parts = name.split(".")
    if parts[0] == "u_sched" and len(parts) > 2 and (parts[1].startswith("g_lane") or parts[1] == "u_lag"):
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--bin", type=float, default=72.0, help="bin size in um")
    parser.add_argument("--worst", type=int, default=8, help="bins to explain")
    args = parser.parse_args()

    text = open(args.report).read()
    entries = [m.groupdict() for m in ENTRY.finditer(text)]
    declared = text.count("violation type:")
    if declared == 0 or len(entries) != declared:
        sys.exit(f"congestion_map: parsed {len(entries)} of {declared} entries in {args.report}")

    cols = int(args.die[0] // args.bin) + 1
    rows = int(args.die[1] // args.bin) + 1
    over = defaultdict(int)
    units = defaultdict(Counter)
    kinds = Counter()
    for entry in entries:
        x = (float(entry["x0"]) + float(entry["x1"])) / 2
        y = (float(entry["y0"]) + float(entry["y1"])) / 2
        cell = (int(x // args.bin), int(y // args.bin))
        over[cell] += int(entry["over"])
        kinds[entry["kind"]] += int(entry["over"])
        for net in entry["nets"].split():
            units[cell][unit_of(net)] += 1

    peak = max(over.values())
    print(f"{len(entries)} congested gcell edges, overflow {sum(over.values())} "
          f"({', '.join(f'{k.lower()} {v}' for k, v in kinds.items())}); "
          f"bins of {args.bin:.0f} um, '@' = {peak}")
    for row in reversed(range(rows)):
        line = ""
        for col in range(cols):
            value = over.get((col, row), 0)
            line += SHADES[0] if value == 0 else SHADES[1 + min(8, value * 9 // (peak + 1))]
        print(f"{row * args.bin:7.0f} |{line}|")
    print(" " * 9 + "".join(str((col * int(args.bin) // 100) % 10) if col % 2 == 0 else " "
                            for col in range(cols)) + "  (x in 100 um, mod 10)")

    print("\nWorst bins: overflow, then the units of the nets that cross them")
    for cell, value in sorted(over.items(), key=lambda item: -item[1])[:args.worst]:
        top = ", ".join(f"{unit} {count}" for unit, count in units[cell].most_common(6))
        print(f"  x {cell[0] * args.bin:6.0f}  y {cell[1] * args.bin:6.0f}  {value:5d}  {top}")


if __name__ == "__main__":
    main()
