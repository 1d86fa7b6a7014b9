#!/usr/bin/env python3
# ==============================================================================
# compare_port_slacks.py
# Port slacks of two SDCs, and the constraint messages
# ==============================================================================

import argparse
import math
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"compare_port_slacks: unreadable line in {path}: {line.rstrip()}")
            slacks[fields[0]] = tuple(float(value) for value in fields[1:])
    if not slacks:
        sys.exit(f"compare_port_slacks: {path} holds no port")
    return slacks


# Messages of the timer between the session's markers around read_sdc
def constraint_messages(path):
    messages = []
    inside = False
    seen_end = False
    with open(path) as log:
        for line in log:
            if line.startswith("views_sdc_check: reading"):
                inside = True
            elif line.startswith("views_sdc_check: constraints read"):
                inside = False
                seen_end = True
            elif inside and re.search(r"\[(WARNING|ERROR)", line):
                messages.append(line.rstrip())
    if not seen_end:
        messages.append(f"{path}: the constraints were not read to the end")
    return messages


def port_class(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="port slacks under the project's SDC")
    parser.add_argument("standalone", help="port slacks under the standalone SDC")
    parser.add_argument("log", help="log of the standalone SDC's session")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    reference = read_slacks(args.reference)
    standalone = read_slacks(args.standalone)
    faults = constraint_messages(args.log)

    if set(reference) != set(standalone):
        faults.append(f"ports differ: {sorted(set(reference) ^ set(standalone))[:10]}")

    worst = {}
    for name in sorted(set(reference) & set(standalone)):
        for check, ours, theirs in zip(("setup", "hold"), reference[name], standalone[name]):
            if math.isinf(ours) or math.isinf(theirs):
                if ours != theirs:
                    faults.append(f"{name} {check}: timed under one SDC only ({ours} and {theirs})")
                continue
            difference = theirs - ours
            key = (port_class(name), check)
            if key not in worst or abs(difference) > abs(worst[key][1]):
                worst[key] = (name, difference)
            if abs(difference) > args.tolerance:
                faults.append(f"{name} {check}: {ours:.3f} ns against {theirs:.3f} ns")

    print(f"{'Ports':<16} {'Check':<6} {'Worst port':<20} {'Difference (ns)':>15}")
    for (group, check), (name, difference) in sorted(worst.items()):
        print(f"{group:<16} {check:<6} {name:<20} {difference:15.3f}")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        print(f"PORT SLACKS FAIL: {len(faults)} faults, tolerance {args.tolerance} ns")
        sys.exit(1)
    print(f"PORT SLACKS PASS: {len(reference)} ports within {args.tolerance} ns, constraints read cleanly")


if __name__ == "__main__":
    main()
