#!/usr/bin/env python3
# ==============================================================================
# liberty_ports.py
# Port timing of the Liberty views against the port budgets
# ==============================================================================
#
# Every table is read at 0.1 ns of transition on each pin and at the
# specification's 20 fF load. Budgets, periods and uncertainties of each mode
# come from the locked limits, the mean clock latency from the command line.

import argparse
import bisect
import fnmatch
import re
import sys
import tomllib

TRANSITION = 0.1
LOAD = 0.020

# Clock of each mode on each clock pin
MODE_CLOCKS = {
    "func": {"core_clk": "clk", "axi_clk": "axi_clk"},
    "scan_shift": {"scan_clk": "clk", "scan_aclk": "axi_clk"},
}


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?[0-9.]+(?:[eE][-+]?\d+)?", text)]


def read_liberty(path):
    """Templates, and for each pin its timing groups as dictionaries."""
    with open(path) as source:
        text = source.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        indices = [numbers(found) for found in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = indices
    pins = {}
    pin = None
    group = None
    table = None
    for line in text.splitlines():
        stripped = line.strip()
        found = re.match(r'pin\("([^"]+)"\)', stripped)
        if found:
            pin = found.group(1)
            pins[pin] = []
            continue
        if stripped.startswith("timing()") and pin is not None:
            group = {"related_pin": None, "timing_type": None, "early": False, "tables": {}}
            pins[pin].append(group)
            continue
        if group is None:
            continue
        found = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', stripped)
        if found:
            group[found.group(1)] = found.group(2)
            continue
        if stripped.startswith("sdf_cond"):
            group["early"] = True
            continue
        found = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)", stripped)
        if found:
            table = [found.group(1), found.group(2), ""]
            continue
        if table is not None:
            table[2] += stripped
            if stripped.endswith(");"):
                group["tables"][table[0]] = (table[1], numbers(table[2].split("values", 1)[1]))
                table = None
    return templates, pins


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    place = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    share = (value - axis[place]) / (axis[place + 1] - axis[place])
    return place, place + 1, share


def lookup(templates, template, values, second):
    if template == "scalar":
        return values[0]
    indices = templates[template]
    first_axis = indices[0]
    low, high, share = interpolate(first_axis, TRANSITION)
    if len(indices) == 1:
        return values[low] + share * (values[high] - values[low])
    second_axis = indices[1]
    low2, high2, share2 = interpolate(second_axis, second)
    width = len(second_axis)

    def at(row, column):
        return values[row * width + column]

    top = at(low, low2) + share2 * (at(low, high2) - at(low, low2))
    bottom = at(high, low2) + share2 * (at(high, high2) - at(high, low2))
    return top + share * (bottom - top)


def arcs(templates, pins):
    """(pin, kind, clock port, value): setup and hold, late and early clock-to-output."""
    found = []
    for pin, groups in pins.items():
        for group in groups:
            kind = group["timing_type"]
            values = []
            if kind in ("setup_rising", "hold_rising"):
                for name in ("rise_constraint", "fall_constraint"):
                    if name in group["tables"]:
                        values.append(lookup(templates, *group["tables"][name], TRANSITION))
                kind = kind.split("_")[0]
                value = max(values) if values else None
            elif kind == "minimum_period":
                value = lookup(templates, *group["tables"]["rise_constraint"], TRANSITION)
            elif kind == "rising_edge":
                for name in ("cell_rise", "cell_fall"):
                    if name in group["tables"]:
                        values.append(lookup(templates, *group["tables"][name], LOAD))
                kind = "output_min" if group["early"] else "output_max"
                value = (min if group["early"] else max)(values) if values else None
            else:
                continue
            if value is None:
                sys.exit(f"liberty_ports: {pin} has a {kind} arc without tables")
            found.append((pin, kind, group["related_pin"], value))
    return found


# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

def in_mode(entry, mode):
    return mode in entry.get("modes", [mode])


# For each key the first entry that matches binds, and a named entry wins
# over a pattern, as in sign-off
def matching(entries, name):
    exact = [entry for entry in entries if entry["name"] == name]
    return (exact or [entry for entry in entries if fnmatch.fnmatch(name, entry["name"])] or [None])[0]


def read_limits(path, mode):
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    clocks = [clock for clock in limits["timing"]["clock"] if in_mode(clock, mode)]
    periods = {}
    uncertainty = {}
    for name, pin in MODE_CLOCKS[mode].items():
        entry = matching(clocks, name)
        if entry is None or "period_ns" not in entry or "uncertainty_ns" not in entry:
            sys.exit(f"liberty_ports: {path} gives no period and uncertainty for {name} in {mode}")
        periods[pin] = entry["period_ns"]
        uncertainty[pin] = entry["uncertainty_ns"]
    classes = [(port["name"], port["input_ns"], port["output_ns"])
               for port in limits["timing"]["port"]
               if mode in port.get("modes", []) and "input_ns" in port]
    if not classes:
        sys.exit(f"liberty_ports: {path} holds no port budget in {mode}")
    return periods, uncertainty, classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--view", action="append", required=True, help="MODE:CORNER=FILE")
    parser.add_argument("--latency", action="append", required=True, help="CORNER=NS")
    args = parser.parse_args()

    views = {}
    for item in args.view:
        found = re.fullmatch(r"(\w+):(\w+)=(.+)", item)
        if not found or found.group(1) not in MODE_CLOCKS:
            sys.exit(f"liberty_ports: a view reads MODE:CORNER=FILE with a mode of {sorted(MODE_CLOCKS)}, not {item}")
        views.setdefault(found.group(1), {})[found.group(2)] = found.group(3)
    latency = {corner: float(value) for corner, value in (item.split("=", 1) for item in args.latency)}
    for mode, paths in views.items():
        for corner in ("slow", "fast"):
            if corner not in paths or corner not in latency:
                sys.exit(f"liberty_ports: the {corner} view of {mode} and its latency are needed")

    faults = []
    print(f"Read at {TRANSITION} ns transition and {LOAD * 1000:.0f} fF load; "
          f"margin against the budget, mean latency and uncertainty")
    print(f"{'Mode':<11} {'Ports':<9} {'Arc':<14} {'Corner':<8} {'Worst (ns)':>10} {'Budget (ns)':>11} "
          f"{'Margin (ns)':>11}  Port")
    compared = 0
    for mode, paths in views.items():
        periods, uncertainty, classes = read_limits(args.limits, mode)

        # Worst figure of each class, kind and corner
        worst = {}
        outputs = {}
        for corner, path in paths.items():
            templates, pins = read_liberty(path)
            for pin, kind, clock, value in arcs(templates, pins):
                port_class = next((name for name, _, _ in classes if fnmatch.fnmatch(pin, name)), None)
                if kind.startswith("output") or kind == "minimum_period":
                    outputs.setdefault(pin, {})[(corner, kind)] = value
                if port_class is None:
                    continue
                key = (port_class, kind, corner)
                better = min if kind == "output_min" else max
                if key not in worst or better(value, worst[key][0]) == value:
                    worst[key] = (value, pin, clock)
        if not worst:
            faults.append(f"{mode}: no arc of a budgeted port found in the views")

        # Clock-to-output and minimum period of the fast view. A model written
        # with the slow corner also loaded takes slow figures, which show here.
        for pin, figures in sorted(outputs.items()):
            kinds = {kind for _, kind in figures}
            for kind in sorted(kinds):
                slow = figures.get(("slow", kind))
                fast = figures.get(("fast", kind))
                if slow is None or fast is None:
                    faults.append(f"{mode} {pin}: {kind} missing at the slow or fast corner")
                elif fast > 0.75 * slow:
                    faults.append(f"{mode} {pin}: fast {kind} {fast:.3f} ns against {slow:.3f} ns slow")
        compared += len(outputs)

        for name, input_budget, output_budget in classes:
            for kind, label, corners in (("setup", "input setup", ("slow",)),
                                         ("hold", "input hold", ("slow", "fast")),
                                         ("output_max", "clock-to-out", ("slow",)),
                                         ("output_min", "min clk-to-out", ("slow", "fast"))):
                for corner in list(corners) + (["typical"] if "typical" in paths else []):
                    if (name, kind, corner) not in worst:
                        if corner in corners:
                            faults.append(f"{mode} {name}: no {label} arc at the {corner} corner")
                        continue
                    value, pin, clock = worst[(name, kind, corner)]
                    row = f"{mode:<11} {name:<9} {label:<14} {corner:<8} {value:10.3f}"
                    if corner not in latency or corner not in corners:
                        print(f"{row} {'':>11} {'':>11}  {pin}")
                        continue
                    mean = latency[corner]
                    period = periods[clock]
                    hold_uncertainty, setup_uncertainty = uncertainty[clock]
                    if kind == "setup":
                        budget = input_budget[1]
                        margin = period - mean - budget - value - setup_uncertainty
                    elif kind == "hold":
                        budget = input_budget[0]
                        margin = mean + budget - value - hold_uncertainty
                    elif kind == "output_max":
                        budget = output_budget[1]
                        margin = period + mean - budget - value - setup_uncertainty
                    else:
                        budget = output_budget[0]
                        margin = value - mean + budget - hold_uncertainty
                    print(f"{row} {budget:11.1f} {margin:11.3f}  {pin}")
                    if margin < 0:
                        faults.append(f"{mode} {pin}: {label} at {corner} misses its budget by {-margin:.3f} ns")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        print(f"LIBERTY PORTS FAIL: {len(faults)} faults")
        sys.exit(1)
    print(f"LIBERTY PORTS PASS: {compared} outputs and clocks of {len(views)} modes faster at the fast "
          f"corner, every class within budget")


if __name__ == "__main__":
    main()
