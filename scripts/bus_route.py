#!/usr/bin/env python3
# ==============================================================================
# bus_route.py
# Where a bus's routed wires run, from a DEF
# ==============================================================================
"""Trace the nets that feed the given register inputs back through buffers and
inverters to the registers that drive them, and with --forward the nets from
their outputs to the logic they feed, then report their routed length by
layer and by region of the floorplan (west or east macro column, spine, and
over a macro). Exits 1 when a sink pattern matches nothing or a net on the way
has no route."""

import argparse
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\(.*?\))(?:\s+(\(.*?\)))?")


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = 1000
    components = {}
    nets = {}
    pin_net = {}
    section = None
    current = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
                current = None
            elif section == "components" and line.startswith("- "):
                fields = line.split()
                name = unescape(fields[1])
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                location = (int(place.group(1)), int(place.group(2))) if place else None
                components[name] = (fields[2], location)
            elif section == "nets":
                if line.startswith("- "):
                    current = unescape(line.split()[1])
                    nets[current] = {"pins": [], "wires": []}
                if current is None:
                    continue
                if line.startswith("- "):
                    pin_text = line.split(" + ")[0]
                elif line.startswith(("+", "NEW", ";")):
                    pin_text = ""
                else:
                    pin_text = line.split(" + ")[0]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", pin_text):
                    inst = unescape(inst)
                    nets[current]["pins"].append((inst, pin))
                    pin_net[(inst, pin)] = current
                if "ROUTED" in line or line.startswith("NEW"):
                    nets[current]["wires"].append(line)
    return units, components, nets, pin_net


def wire_segments(lines, units):
    """Straight segments of a net as (layer, x0, y0, x1, y1) in um."""
    segments = []
    for line in lines:
        match = SEGMENT.search(line)
        if not match or match.group(3) is None:
            continue
        layer = match.group(1)
        first = match.group(2).strip("() ").split()
        second = match.group(3).strip("() ").split()
        x0, y0 = int(first[0]), int(first[1])
        x1 = x0 if second[0] == "*" else int(second[0])
        y1 = y0 if second[1] == "*" else int(second[1])
        segments.append((layer, x0 / units, y0 / units, x1 / units, y1 / units))
    return segments


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def trace(sinks, components, nets, pin_net):
    """Nets from each sink pin back to a register output; returns the nets
    and the registers reached."""
    drivers = {}
    for net, data in nets.items():
        for inst, pin in data["pins"]:
            if pin in ("X", "Y", "Q", "Q_N"):
                drivers[net] = (inst, pin)
    found = set()
    sources = set()
    for sink in sinks:
        net = pin_net.get(sink)
        while net is not None and net not in found:
            found.add(net)
            driver = drivers.get(net)
            if driver is None:
                break
            inst, pin = driver
            cell = components[inst][0]
            if REPEATER.match(cell):
                net = pin_net.get((inst, "A"))
            else:
                sources.add(inst)
                break
    return found, sources


def trace_forward(sinks, components, nets, pin_net):
    """Nets from each sink register's output forward through repeaters;
    returns the nets and the logic cells they reach."""
    found = set()
    loads = set()
    pending = [pin_net.get((inst, "Q")) for inst, _ in sinks]
    while pending:
        net = pending.pop()
        if net is None or net in found:
            continue
        found.add(net)
        for inst, pin in nets[net]["pins"]:
            if inst == "PIN" or pin in ("X", "Y", "Q", "Q_N", "SCD"):
                continue
            if REPEATER.match(components[inst][0]):
                pending.append(pin_net.get((inst, "X"), pin_net.get((inst, "Y"))))
            else:
                loads.add(inst)
    return found, loads


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

def macro_boxes(components, macro, width, height):
    boxes = []
    for name, (cell, location) in components.items():
        if cell == macro and location is not None:
            x, y = location
            boxes.append((name, x, y, x + width, y + height))
    return boxes


def region_of(x, y, boxes, spine):
    for name, x0, y0, x1, y1 in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over a macro"
    if spine[0] <= x <= spine[1]:
        return "spine"
    return "west column" if x < spine[0] else "east column"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--sink", action="append", required=True,
                        help="INSTANCE_PATTERN/PIN of the bus's receiving registers")
    parser.add_argument("--group", default=r"g_lane\[(\d+)\]",
                        help="regular expression whose first group names a sink's group")
    parser.add_argument("--forward", action="store_true",
                        help="also follow the registers' outputs to the logic they feed")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_256x64_c2_bm_bist")
    parser.add_argument("--macro-size", default="784.48,118.78")
    args = parser.parse_args()

    units, components, nets, pin_net = read_def(args.def_file)
    width, height = (float(value) * units for value in args.macro_size.split(","))
    boxes = [(name, x0 / units, y0 / units, x1 / units, y1 / units)
             for name, x0, y0, x1, y1 in macro_boxes(components, args.macro, width, height)]
    if not boxes:
        sys.exit(f"bus_route: no {args.macro} in {args.def_file}")
    west_edge = max(x1 for _, x0, _, x1, _ in boxes if x0 < min(b[1] for b in boxes) + 1)
    east_edge = min(x0 for _, x0, _, _, _ in boxes if x0 > west_edge)
    spine = (west_edge, east_edge)

    groups = defaultdict(list)
    for pattern in args.sink:
        inst_pattern, pin = pattern.rsplit("/", 1)
        wildcard = re.compile(re.escape(inst_pattern).replace(r"\*", ".*") + "$")
        matched = [name for name in components if wildcard.match(name)]
        if not matched:
            sys.exit(f"bus_route: {inst_pattern} matches no instance")
        for name in matched:
            match = re.search(args.group, name)
            groups[match.group(1) if match else "all"].append((name, pin))

    print(f"spine x = {spine[0]:.2f} to {spine[1]:.2f} um, {len(boxes)} macros")
    print(f"{'group':6} {'regs':>5} {'nets':>5} {'layer':7} {'length um':>10} "
          f"{'spine':>8} {'west':>8} {'east':>8} {'macro':>8} {'y min':>8} {'y max':>8}")
    failed = False
    directions = ("in", "out") if args.forward else ("in",)
    for group, direction in ((group, direction) for direction in directions for group in sorted(groups)):
        if direction == "in":
            found, sources = trace(groups[group], components, nets, pin_net)
        else:
            found, sources = trace_forward(groups[group], components, nets, pin_net)
        by_layer = defaultdict(lambda: defaultdict(float))
        extent = defaultdict(lambda: [float("inf"), float("-inf")])
        for net in found:
            segments = wire_segments(nets[net]["wires"], units)
            if not segments and len(nets[net]["pins"]) > 1:
                print(f"bus_route: net {net} has no route")
                failed = True
            for layer, x0, y0, x1, y1 in segments:
                length = abs(x1 - x0) + abs(y1 - y0)
                where = region_of((x0 + x1) / 2, (y0 + y1) / 2, boxes, spine)
                by_layer[layer]["total"] += length
                by_layer[layer][where] += length
                extent[layer][0] = min(extent[layer][0], y0, y1)
                extent[layer][1] = max(extent[layer][1], y0, y1)
        for layer in sorted(by_layer):
            lengths = by_layer[layer]
            print(f"{group + ' ' + direction:6} {len(groups[group]):5d} {len(found):5d} {layer:7} {lengths['total']:10.1f} "
                  f"{lengths['spine']:8.1f} {lengths['west column']:8.1f} {lengths['east column']:8.1f} "
                  f"{lengths['over a macro']:8.1f} {extent[layer][0]:8.1f} {extent[layer][1]:8.1f}")
        ends = [name for name, _ in groups[group]] if direction == "in" else sorted(sources)
        places = [components[name][1] for name in ends if components[name][1] is not None]
        if not places:
            print(f"bus_route: group {group} reaches no placed cell")
            failed = True
            continue
        xs = sorted(x / units for x, _ in places)
        ys = sorted(y / units for _, y in places)
        middle = len(xs) // 2
        what = "registers placed" if direction == "in" else f"{len(sources)} loads placed"
        print(f"{group + ' ' + direction:6} {what} x {xs[0]:.1f} to {xs[-1]:.1f} (median {xs[middle]:.1f}), "
              f"y {ys[0]:.1f} to {ys[-1]:.1f} (median {ys[middle]:.1f}) um")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
