#!/usr/bin/env python3
# ==============================================================================
# spare_report.py
# Spare cells of a DEF: use, count and distance
# ==============================================================================
#
# Spares are the components named spare_gNN_TYPE_I, their tie cells
# spare_gNN_tieKIND_I (flow/spares.tcl). The name only says where a cell came
# from, so a metal-only change that wires a spare into the logic leaves it
# under the same name. A spare gate is therefore free only while every input
# sits on a spare tie net and its output drives nothing. The flip-flop's
# clock pin hangs on a clock net from the start and is left out of that test.
#
# A unit is a top-level instance (u_NAME), with the scheduler's lag products
# and each lane counted apart. Cells that the flow adds (repair and clock
# buffers, ties, fill, taps) and the SRAMs belong to no unit. Distances are
# Manhattan, between cell centres, in um, to the nearest free spare: the wire
# a metal-only change would add runs along both axes.

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

COMPONENT = re.compile(
    r"^\s*-\s+(?P<name>\S+)\s+(?P<master>\S+)(?P<rest>[^;]*);", re.M)
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
SPARE = re.compile(r"^spare_g(\d+)_(.+)_(\d+)$")
MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)", re.M)
NET = re.compile(
    r"^[ \t]*-[ \t]+(?P<name>\S+)(?P<pins>(?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)"
    r"(?:\s*\+\s+USE\s+(?P<use>\w+))?", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")
CLOCK_PINS = {"CLK"}


def unit_of(name):
    if not name.startswith("u_"):
        return None
    parts = name.split(".")
    if parts[0] == "u_sched" and len(parts) > 2:
        if parts[1] == "u_lag":
            return "u_sched.u_lag"
        if parts[1].startswith("g_lane"):
            return "u_sched." + re.sub(r"\\", "", parts[1])
    return parts[0]


def read_cells(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for match in MACRO.finditer(text):
            size = SIZE.search(match.group(2))
            if not size:
                continue
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            pins[match.group(1)] = {}
            for pin in PIN.finditer(match.group(2)):
                direction = DIRECTION.search(pin.group(2))
                pins[match.group(1)][pin.group(1)] = direction.group(1) if direction else None
    return sizes, pins


def read_nets(text, def_file):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit("spare_report: {} has no NETS section".format(def_file))
    section = text[start:end]
    declared = int(re.match(r"\nNETS (\d+)", section).group(1))

    # Only the nets that touch a spare are kept
    parsed = 0
    members = {}
    uses = {}
    for match in NET.finditer(section):
        parsed += 1
        pins = match.group("pins")
        if re.search(r"\(\s*\*\s", pins):
            sys.exit("spare_report: net {} connects by wildcard".format(match.group("name")))
        if "spare_g" not in pins:
            continue
        members[match.group("name")] = CONNECTION.findall(pins)
        uses[match.group("name")] = match.group("use")
    if parsed != declared:
        sys.exit("spare_report: parsed {} of {} nets".format(parsed, declared))
    return members, uses


def uses_of(name, cell_pins, pin_net, members, clock_nets, tie_nets):
    reasons = []
    for pin, direction in sorted(cell_pins.items()):
        net = pin_net.get((name, pin))
        if direction is None:
            sys.exit("spare_report: pin {} of {} has no direction in the LEF".format(pin, name))
        if direction == "INPUT":
            if net is None:
                reasons.append("{} open".format(pin))
            elif net in tie_nets or (pin in CLOCK_PINS and net in clock_nets):
                continue
            else:
                reasons.append("{} on {}".format(pin, net))
        elif direction == "OUTPUT" and net is not None:
            if any(member != (name, pin) for member in members[net]):
                reasons.append("{} drives {}".format(pin, net))
    return reasons


def parse_mix(text):
    mix = {}
    for item in text.split(","):
        kind, _, count = item.partition(":")
        mix[kind.strip()] = int(count)
    return mix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--groups", type=int, required=True, help="groups in the plan")
    parser.add_argument("--mix", required=True, help="cells of one group, TYPE:COUNT,...")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance in um from a unit's cell to a free spare of each type")
    parser.add_argument("--all-free", action="store_true", help="fail where any spare gate is used")
    parser.add_argument("--clock-port", action="append", default=[],
                        help="a clock port, whose net a spare flip-flop's clock pin may hang on")
    args = parser.parse_args()

    mix = parse_mix(args.mix)
    sizes, pins = read_cells(args.lef)
    text = open(args.def_file).read()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if not units_match or start < 0 or end < 0:
        sys.exit("spare_report: {} has no UNITS or COMPONENTS section".format(args.def_file))
    dbu = float(units_match.group(1))
    section = text[start:end]
    declared = int(re.match(r"\nCOMPONENTS (\d+)", section).group(1))

    faults = []
    parsed = 0
    spares = defaultdict(list)          # type -> [(x, y, name, master)]
    spare_area = Counter()
    groups = defaultdict(Counter)       # group -> type -> count
    unit_cells = defaultdict(list)      # unit -> [(x, y, name)]
    for match in COMPONENT.finditer(section):
        parsed += 1
        name, master = match.group("name"), match.group("master")
        place = PLACEMENT.search(match.group("rest"))
        if master not in sizes:
            if re.match(r"^sg13g2_", master):
                faults.append("no size for master {}".format(master))
            continue
        width, height = sizes[master]
        if not place:
            faults.append("{} is not placed".format(name))
            continue
        x = int(place.group(1)) / dbu + width / 2.0
        y = int(place.group(2)) / dbu + height / 2.0
        spare = SPARE.match(name)
        if spare:
            group, kind = spare.group(1), spare.group(2)
            groups[group][kind] += 1
            spare_area[kind] += width * height
            if not kind.startswith("tie"):
                spares[kind].append((x, y, name, master))
            continue
        unit = unit_of(name)
        if unit is not None:
            unit_cells[unit].append((x, y, name))
    if parsed != declared:
        sys.exit("spare_report: parsed {} of {} components".format(parsed, declared))
    if not unit_cells:
        sys.exit("spare_report: no cell of any unit")

    # Spare gates in use
    members, uses = read_nets(text, args.def_file)

    # Before the trees are built the flip-flops hang on the clock ports' own
    # nets, which the DEF marks as signals
    clock_nets = {net for net, pins_on_net in members.items()
                  if uses[net] == "CLOCK"
                  or any(inst == "PIN" and pin in args.clock_port for inst, pin in pins_on_net)}
    pin_net = {}
    tie_nets = set()
    for net, connections in members.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            spare = SPARE.match(instance)
            if spare and spare.group(2).startswith("tie"):
                tie_nets.add(net)
    used = {}
    free = defaultdict(list)            # type -> [(x, y)]
    for kind, entries in spares.items():
        for x, y, name, master in entries:
            reasons = uses_of(name, pins[master], pin_net, members, clock_nets, tie_nets)
            if reasons:
                used[name] = reasons
            else:
                free[kind].append((x, y))

    # Groups against the plan
    if len(groups) != args.groups:
        faults.append("{} spare groups, the plan has {}".format(len(groups), args.groups))
    for group, kinds in sorted(groups.items()):
        for kind, count in mix.items():
            if kinds[kind] != count:
                faults.append("group {}: {} {} for {}".format(group, kinds[kind], kind, count))
        for kind in kinds:
            if kind not in mix and not kind.startswith("tie"):
                faults.append("group {}: {} is not in the plan".format(group, kind))

    # Distances by type
    names = sorted(unit_cells)
    cells = np.array([(x, y) for unit in names for x, y, _ in unit_cells[unit]])
    owners = [(unit, cell) for unit in names for _, _, cell in unit_cells[unit]]
    print("Spare cells in {}".format(args.def_file))
    print()
    print("{:<14} {:>6} {:>5} {:>6} {:>11} {:>13}  {}".format(
        "Type", "Cells", "Used", "Free", "Area (um2)", "Largest (um)", "Unit and cell at that distance"))
    worst_by_unit = defaultdict(float)
    for kind in sorted(mix):
        total = len(spares.get(kind, []))
        points = np.array(free.get(kind, []))
        if len(points) == 0:
            faults.append("no {}spare of type {}".format("free " if total else "", kind))
            print("{:<14} {:>6} {:>5} {:>6} {:>11.1f} {:>13}".format(
                kind, total, total, 0, spare_area[kind], "-"))
            continue
        nearest = np.full(len(cells), np.inf)
        for px, py in points:
            nearest = np.minimum(nearest, np.abs(cells[:, 0] - px) + np.abs(cells[:, 1] - py))
        index = int(np.argmax(nearest))
        largest = float(nearest[index])
        start_index = 0
        for unit in names:
            count = len(unit_cells[unit])
            worst_by_unit[unit] = max(worst_by_unit[unit], float(nearest[start_index:start_index + count].max()))
            start_index += count
        unit, cell = owners[index]
        flag = "" if largest <= args.max_distance else "  OVER"
        print("{:<14} {:>6} {:>5} {:>6} {:>11.1f} {:>13.1f}  {} {} at ({:.1f}, {:.1f}){}".format(
            kind, total, total - len(points), len(points), spare_area[kind], largest, unit, cell,
            cells[index, 0], cells[index, 1], flag))
        if largest > args.max_distance:
            faults.append("type {}: {} um from {} to the nearest free spare, over {} um".format(
                kind, round(largest, 1), cell, args.max_distance))
    tie_cells = sum(count for kinds in groups.values() for kind, count in kinds.items() if kind.startswith("tie"))
    tie_area = sum(area for kind, area in spare_area.items() if kind.startswith("tie"))
    gate_cells = sum(len(entries) for entries in spares.values())
    gate_area = sum(area for kind, area in spare_area.items() if not kind.startswith("tie"))
    print("{:<14} {:>6} {:>5} {:>6} {:>11.1f}".format("ties", tie_cells, "-", "-", tie_area))
    print("{:<14} {:>6} {:>5} {:>6} {:>11.1f}   {} groups, limit {} um".format(
        "total", gate_cells + tie_cells, len(used), gate_cells - len(used), gate_area + tie_area,
        len(groups), args.max_distance))
    print()
    print("Used spares:" if used else "Used spares: none")
    for name in sorted(used):
        print("  {:<24} {}".format(name, ", ".join(used[name])))
        if args.all_free:
            faults.append("{} is used".format(name))
    print()
    print("Largest distance to a free spare over all types, by unit (um):")
    for unit in names:
        print("  {:<24} {:>7.1f}  {} cells".format(unit, worst_by_unit[unit], len(unit_cells[unit])))
    print()
    for fault in faults:
        print("FAULT: " + fault)
    if faults:
        print("SPARE CELLS FAIL: {} faults".format(len(faults)))
        return 1
    print("SPARE CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
