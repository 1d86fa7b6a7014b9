#!/usr/bin/env python3
# ==============================================================================
# check_reset_assert.py
# Reset assertion report against the core period
# ==============================================================================

import argparse
import re
import sys

RESET_PINS = ("rst_n", "axi_rst_n")
CLASSES = ("timed", "clocked", "constant", "unknown")

TITLE = re.compile(r"^Reset assertion at slow, mode func, grade (\d+), database (\S+)$")
BOUND = re.compile(r"^Bound ([\d.]+) ns, the core clock's period, from the pin without clock latency$")
MACROS = re.compile(r"^Macros without clears: (\d+)$")
PIN_ROW = re.compile(r"^(rst_n|axi_rst_n)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+(\S+)$")
CLASS_ROW = re.compile(r"^(timed|clocked|constant|unknown)\s+(\d+)$")
DATA_ROW = re.compile(r"^(rst_n|axi_rst_n)\s+(\d+)\s+(\d+)\s+(\d+|-)$")
CLEAR_ROW = re.compile(r"^clear\s+(clear|preset)\s+(timed|clocked|constant|unknown)\s+(\S+)\s+(\S+)\s+(\S+)$")
HEADINGS = (
    re.compile(r"^Pin\s+Clears\s+Worst \(ns\)\s+Slack \(ns\)\s+Worst clear$"),
    re.compile(r"^Class\s+Clears$"),
    re.compile(r"^Registers reset through their data input by a synchronous chain$"),
    re.compile(r"^Pin\s+Chain\s+Registers\s+Edges$"),
    re.compile(r"^Clear\s+Kind\s+Class\s+Pins\s+Detail\s+Pin$"),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bound", type=float, metavar="NS",
                        help="judge against this bound in place of the report's core period")
    args = parser.parse_args()

    failures = []
    bound = None
    title = None
    pin_rows = {}
    class_rows = {}
    data_rows = []
    clears = []
    unparsed = []

    with open(args.report) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip() or any(heading.match(line) for heading in HEADINGS):
                continue
            for pattern, rows in ((CLEAR_ROW, clears), (DATA_ROW, data_rows)):
                match = pattern.match(line)
                if match:
                    rows.append(match.groups())
                    break
            else:
                if match := TITLE.match(line):
                    title = match.groups()
                elif match := BOUND.match(line):
                    bound = float(match.group(1))
                elif MACROS.match(line):
                    pass
                elif match := PIN_ROW.match(line):
                    pin_rows[match.group(1)] = match.groups()
                elif match := CLASS_ROW.match(line):
                    class_rows[match.group(1)] = int(match.group(2))
                else:
                    unparsed.append(f"line {number}: {line}")

    if title is None or bound is None:
        failures.append("no title or bound line")
    for line in unparsed[:5]:
        failures.append(f"unparsed {line}")
    if len(unparsed) > 5:
        failures.append(f"{len(unparsed) - 5} more unparsed lines")
    if not clears:
        failures.append("no clear listed")
    if args.bound is not None:
        bound = args.bound
    if bound is None:
        bound = 0.0

    # Every timed clear against the bound, the worst of each pin
    worst = {}
    counts = dict.fromkeys(CLASSES, 0)
    timed = dict.fromkeys(RESET_PINS, 0)
    missed = 0
    for kind, clear_class, pins, detail, name in clears:
        counts[clear_class] += 1
        if clear_class == "unknown":
            failures.append(f"{kind} {name} is neither timed, clocked nor constant ({detail})")
            continue
        if clear_class != "timed":
            continue
        try:
            arrival = float(detail)
        except ValueError:
            failures.append(f"{name}: no arrival ({detail})")
            continue
        if arrival > bound:
            missed += 1
        for pin in pins.split(","):
            if pin not in timed:
                failures.append(f"{name}: unknown reset pin {pin}")
                continue
            timed[pin] += 1
            if pin not in worst or arrival > worst[pin][0]:
                worst[pin] = (arrival, name)
    if missed:
        failures.append(f"{missed} timed clears arrive later than {bound:.3f} ns")

    for pin in RESET_PINS:
        if timed[pin] == 0:
            failures.append(f"{pin} reaches no timed clear")
            continue
        if pin not in pin_rows or int(pin_rows[pin][1]) != timed[pin]:
            failures.append(f"{pin}: the pin table disagrees with the clears listed")
        arrival, name = worst[pin]
        print(f"{pin:10s} {timed[pin]:5d} clears, worst {arrival:.3f} ns, slack {bound - arrival:.3f} ns "
              f"against {bound:.3f} ns at {name}")

    for clear_class in CLASSES:
        if class_rows.get(clear_class) != counts[clear_class]:
            failures.append(f"class {clear_class}: the class table disagrees with the clears listed")
    print("classes    " + ", ".join(f"{clear_class} {counts[clear_class]}" for clear_class in CLASSES))

    if len({row[0] for row in data_rows}) != len(RESET_PINS):
        failures.append("the table of registers reset through their data input lacks a pin")
    for pin, chain, registers, edges in data_rows:
        print(f"{pin:10s} {int(registers):5d} registers reset through their data input "
              f"by a chain of {chain}, after {edges} clock edges")

    for failure in failures:
        print(f"FAIL  {failure}")
    print("RESET ASSERT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
