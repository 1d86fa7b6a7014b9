#!/usr/bin/env python3
# ==============================================================================
# check_clock_latency.py
# Mean clock latency of each tree against the published target of its corner
# ==============================================================================
#
# Reads the clock report of a stage (scripts/clock_report.tcl) and fails when
# the mean register arrival of a clock lies further than the tolerance from
# the target of its corner, or when a clock or corner is missing. With
# --sram-lead-min it also reads the stage's SRAM clock report and fails when
# the least SRAM clock lead at the slow corner is below it, or is missing.

import argparse
import re
import sys

ROW = re.compile(r"^(\w+)\s+(slow|fast|typical)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s")
LEAD = re.compile(r"^Least lead at slow\s+([-\d.]+) ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--target", action="append", required=True, metavar="CORNER=NS")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1)
    parser.add_argument("--sram-report", help="sram_clock.rpt of the same stage")
    parser.add_argument("--sram-lead-min", type=float, metavar="NS")
    args = parser.parse_args()

    targets = {}
    for item in args.target:
        corner, value = item.split("=")
        targets[corner] = float(value)

    means = {}
    with open(args.report) as report:
        for line in report:
            match = ROW.match(line)
            if match:
                means[(match.group(1), match.group(2))] = float(match.group(5))

    failures = 0
    for clock in args.clock:
        for corner, target in targets.items():
            if (clock, corner) not in means:
                print(f"FAIL  {clock} {corner}: no row in {args.report}")
                failures += 1
                continue
            mean = means[(clock, corner)]
            ok = abs(mean - target) <= args.tolerance
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'}  {clock:9s} {corner:5s} mean {mean:.3f} ns, "
                  f"target {target:.2f} +- {args.tolerance:.2f} ns")

    if args.sram_lead_min is not None:
        lead = None
        try:
            with open(args.sram_report) as report:
                for line in report:
                    match = LEAD.match(line)
                    if match:
                        lead = float(match.group(1))
        except (OSError, TypeError) as error:
            print(f"FAIL  SRAM clock lead: no SRAM clock report ({error})")
            failures += 1
        else:
            if lead is None:
                print(f"FAIL  SRAM clock lead: no slow-corner row in {args.sram_report}")
                failures += 1
            else:
                ok = lead >= args.sram_lead_min
                failures += not ok
                print(f"{'PASS' if ok else 'FAIL'}  SRAM clock lead slow {lead:.3f} ns, "
                      f"at least {args.sram_lead_min:.2f} ns")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
