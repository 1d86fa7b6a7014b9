#!/usr/bin/env python3
# ==============================================================================
# seed_overflow.py
# Table of global-route overflow over placement seeds, from each seed's
# global-route log; fails where a seed overflows or its log has no result
# ==============================================================================

import argparse
import re
import sys

OVERFLOW = re.compile(r"^Global route overflow: (\d+)$", re.M)
TIGHTEST = re.compile(r"GRT-9011\] Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)%")
SLACK = re.compile(r"^Global route\s+setup WNS\s+(-?[\d.]+)", re.M)
ENTRY = re.compile(r"^After the tree\s+setup WNS\s+(-?[\d.]+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", metavar="SEED=LOG")
    parser.add_argument("--label", default="", help="setting named in the table's title")
    args = parser.parse_args()

    rows = []
    faults = 0
    for item in args.logs:
        seed, _, path = item.partition("=")
        try:
            text = open(path).read()
        except OSError as error:
            rows.append((seed, "no log", "", "", "", str(error)))
            faults += 1
            continue
        found = OVERFLOW.findall(text)
        if len(found) != 1:
            rows.append((seed, "no result", "", "", "", path))
            faults += 1
            continue
        overflow = int(found[0])
        tight = TIGHTEST.findall(text)
        where = "{}% at ({}, {})".format(tight[-1][4], tight[-1][0], tight[-1][1]) if tight else "-"
        entry = ENTRY.findall(text)
        slack = SLACK.findall(text)
        rows.append((seed, str(overflow), entry[0] if entry else "-",
                     slack[0] if slack else "-", where,
                     "pass" if overflow == 0 else "OVERFLOW"))
        if overflow:
            faults += 1

    print("Global route over placement seeds" + (": " + args.label if args.label else ""))
    header = ("Seed", "Overflowing edges", "Setup WNS, tree (ns)", "Setup WNS, global route (ns)",
              "Tightest area", "Result")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    if faults:
        print("SEED OVERFLOW FAIL: {} of {} seeds overflow or have no result".format(faults, len(rows)))
        return 1
    print("SEED OVERFLOW PASS: {} seeds".format(len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
