#!/usr/bin/env python3
# ==============================================================================
# scale_spef.py
# Copy of a SPEF file with every capacitance multiplied by one factor
# ==============================================================================
#
# The kit's extraction rules hold one nominal model. The slow corner is timed
# with its capacitance times 1.12 and the fast corner times 0.88, so the flow
# scales the nominal extraction into one file a corner. Resistance is kept.

import argparse
import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
D_NET = re.compile(rf"^(\*D_NET\s+\S+\s+)({NUMBER})(.*)$")
CAP_GROUND = re.compile(rf"^(\d+\s+\S+\s+)({NUMBER})(\s*)$")
CAP_COUPLED = re.compile(rf"^(\d+\s+\S+\s+\S+\s+)({NUMBER})(\s*)$")


def scaled(match, factor):
    return f"{match.group(1)}{float(match.group(2)) * factor:.6g}{match.group(3)}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("out")
    args = parser.parse_args()

    section = None
    nets = 0
    caps = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            text = line.rstrip("\n")
            if text.startswith("*D_NET"):
                match = D_NET.match(text)
                if not match:
                    sys.exit(f"scale_spef: unreadable line: {text}")
                target.write(scaled(match, args.factor))
                nets += 1
                section = None
                continue
            if text.startswith("*"):
                keyword = text.split()[0]
                section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*END") else section
                target.write(line)
                continue
            if section == "*CAP" and text.strip():
                match = CAP_GROUND.match(text) or CAP_COUPLED.match(text)
                if not match:
                    sys.exit(f"scale_spef: unreadable capacitance: {text}")
                target.write(scaled(match, args.factor))
                caps += 1
                continue
            target.write(line)

    if nets == 0 or caps == 0:
        sys.exit(f"scale_spef: {args.spef} has {nets} nets and {caps} capacitances")
    print(f"scale_spef: {nets} nets, {caps} capacitances times {args.factor}")


if __name__ == "__main__":
    main()
