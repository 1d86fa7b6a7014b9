#!/usr/bin/env python3
# ==============================================================================
# idle_power.py
# Idle power and update energy from the idle run
# ==============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Quiet ports: the correlation link, the estimate link and every AXI channel
QUIET_PORTS = ("corr_valid", "est_valid", "s_axi_awvalid", "s_axi_wvalid", "s_axi_bvalid",
               "s_axi_arvalid", "s_axi_rvalid")
WATCHED = ("clk", "rst_n", "est_ready") + QUIET_PORTS

# Receiver workload (specification, section 1): 16 channels, and one update of
# a channel for every eight blocks
CHANNELS = 16
HALF_BLOCKS = 8
BLOCK_SECONDS = {"GPS L1": 20e-3, "Galileo E1": 4e-3}

CLASSES = ("flip-flops", "clock buffers and inverters", "clock gates", "other logic", "SRAMs")


def fail(message):
    sys.exit(f"idle_power: {message}")


# ==============================================================================
# Netlist
# ==============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ]+$")


def plain_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def sta_name(name):
    """Flat instance name as the timer spells it, with [ ] / and \\ escaped"""
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = defaultdict(list)
        text = Path(path).read_text()
        if "module " not in text:
            fail(f"{path} holds no module")
        for statement in text.split(";"):
            port = PORT.match(statement)
            if port:
                direction, msb, lsb, name = port.groups()
                bits = [name] if msb is None else \
                    [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
                    self.pins[bit].append(("", bit))
                continue
            found = INSTANCE.match(statement)
            if not found or found.group(1) in ("module", "wire", "input", "output"):
                continue
            cell, name, body = found.groups()
            name = plain_name(name)
            self.cells[name] = cell
            for pin, expression in CONNECTION.findall(body):
                expression = expression.strip()
                if expression.startswith("{"):
                    nets = [item.strip() for item in expression[1:-1].split(",")]
                    width = len(nets)
                    for index, net in enumerate(nets):
                        if net and not CONSTANT.match(net):
                            self.pins[plain_name(net)].append((name, f"{pin}[{width - 1 - index}]"))
                elif expression and not CONSTANT.match(expression):
                    self.pins[plain_name(expression)].append((name, pin))
        if not self.cells:
            fail(f"{path} holds no cell instances")

    def instances_of(self, cell):
        return sorted(name for name, kind in self.cells.items() if kind == cell)


# ==============================================================================
# Value dump
# ==============================================================================

class Dump:
    """A value dump of the design's own scope, one variable a net, and of
    any other signals named in full"""

    def __init__(self, path, scope, signals=()):
        self.path = path
        self.nets = {}
        self.ids = {}
        self.timescale_ps = None
        stack = []
        if not Path(path).exists():
            fail(f"{path} does not exist")
        with open(path) as dump:
            while True:
                line = dump.readline()
                if not line:
                    fail(f"{path} has no end of definitions")
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    unit = " ".join(words[1:-1]) if words[-1] == "$end" else dump.readline().strip()
                    match = re.match(r"(\d+)\s*(ps|ns|fs)", unit)
                    if not match:
                        fail(f"{path}: timescale {unit} not read")
                    self.timescale_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3}[match.group(2)]
                elif words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    if len(words) > 6 and words[5].startswith("["):
                        name += words[5]
                    full = ".".join(stack + [plain_name(name)])
                    if ".".join(stack) == scope:
                        self.add(code, plain_name(name), width)
                    elif full in signals:
                        self.add(code, full, width)
                elif words[0] == "$enddefinitions":
                    self.body = dump.tell()
                    break
        if self.timescale_ps is None:
            fail(f"{path} has no timescale")
        if not self.nets:
            fail(f"{path} has no variables in scope {scope}")

    def add(self, code, name, width):
        bus = re.match(r"^(.*?)\s*\[(\d+):(\d+)\]$", name)
        if width == 1:
            bits = [re.sub(r"\[(\d+):\1\]$", r"[\1]", name)]
        elif bus:
            base, msb, lsb = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = -1 if msb >= lsb else 1
            bits = [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            fail(f"{self.path}: variable {name} of width {width} not read")
        self.ids.setdefault(code, []).append(bits)
        for bit in bits:
            self.nets[bit] = code

    def changes(self):
        """Time in ps and the last value of each bit written at that time, up
        to $dumpoff, so that steps within one instant make no transition"""
        time = None
        changed = {}
        with open(self.path) as dump:
            dump.seek(self.body)
            for line in dump:
                head = line[:1]
                if head == "#":
                    if time is not None:
                        yield time, changed
                    time = int(line[1:]) * self.timescale_ps
                    changed = {}
                elif head and head in "01xzXZ":
                    for bits in self.ids.get(line[1:].strip(), ()):
                        changed[bits[0]] = head.lower()
                elif head in ("b", "B"):
                    value, code = line[1:].split()
                    value = value.lower()
                    for bits in self.ids.get(code, ()):
                        padded = value.rjust(len(bits), "0" if value[0] in "01" else value[0])
                        changed.update(zip(bits, padded[-len(bits):]))
                elif line.startswith("$dumpoff"):
                    break
            if time is not None:
                yield time, changed


# ==============================================================================
# Windows
# ==============================================================================

def sample_cycles(dump):
    """Port values just before every rising clk edge"""
    for name in WATCHED:
        if name not in dump.nets:
            fail(f"{dump.path} lacks port {name}")
    values = {name: "x" for name in WATCHED}
    cycles = []
    for time, changed in dump.changes():
        before = dict(values)
        for net in WATCHED:
            if net in changed:
                values[net] = changed[net]
        if before["clk"] == "0" and values["clk"] == "1":
            cycles.append((time, before))
    if len(cycles) < 2:
        fail(f"{dump.path} holds fewer than two clock cycles")
    return cycles


def find_windows(cycles, start_trim, end_trim, update_tail, idle_min):
    period = cycles[1][0] - cycles[0][0]
    quiet = [all(sample[name] == "0" for name in QUIET_PORTS) and sample["rst_n"] == "1"
             for _, sample in cycles]

    # longest quiet span
    best = (0, -1)
    start = None
    for index, flag in enumerate(quiet + [False]):
        if flag and start is None:
            start = index
        elif not flag and start is not None:
            if index - start > best[1] - best[0] + 1:
                best = (start, index - 1)
            start = None
    first, last = best
    if last - first + 1 - start_trim - end_trim < idle_min:
        fail(f"longest quiet span is {last - first + 1} cycles, short of {idle_min} after trimming")
    if last + 1 >= len(cycles):
        fail("the quiet span reaches the end of the dump")

    # update window: from the cycle before the first busy one to the estimate
    taken = None
    for index in range(last + 1, len(cycles)):
        sample = cycles[index][1]
        if sample["est_valid"] == "1" and sample["est_ready"] == "1":
            taken = index
            break
    if taken is None:
        fail("no estimate is taken after the quiet span")
    if taken + update_tail >= len(cycles):
        fail(f"the dump ends before {update_tail} cycles after the estimate")

    windows = {
        "idle": (cycles[first + start_trim][0], cycles[last - end_trim][0]),
        "update": (cycles[last][0], cycles[taken + update_tail][0]),
    }
    return period, windows, {"quiet_first": first, "quiet_last": last, "taken": taken}


# ==============================================================================
# Window dumps for the timer
# ==============================================================================

def dump_code(index):
    characters = []
    while True:
        characters.append(chr(33 + index % 94))
        index //= 94
        if not index:
            return "".join(characters)


def write_window_dumps(dump, netlist, windows, out_dir):
    """One dump a window, whose variables are the pins of each net"""
    codes = {}
    unmatched = [net for net in dump.nets if net not in netlist.pins]
    if unmatched:
        fail(f"{len(unmatched)} dumped nets are not in the netlist, such as {unmatched[0]}")
    missing = [net for net, pins in netlist.pins.items()
               if net not in dump.nets and any(instance for instance, _ in pins)]
    if missing:
        fail(f"{len(missing)} nets of the netlist are not in the dump, such as {missing[0]}")
    for index, net in enumerate(sorted(dump.nets)):
        codes[net] = dump_code(index)

    by_instance = defaultdict(list)
    for net, pins in netlist.pins.items():
        for instance, pin in pins:
            by_instance[instance].append((pin, codes[net]))

    header = ["$timescale 1 ps $end", "$scope module dut $end"]
    for pin, code in by_instance.pop(""):
        header.append(f"$var wire 1 {code} {pin} $end")
    for instance in sorted(by_instance):
        header.append(f"$scope module {sta_name(instance)} $end")
        for pin, code in by_instance[instance]:
            header.append(f"$var wire 1 {code} {pin} $end")
        header.append("$upscope $end")
    header += ["$upscope $end", "$enddefinitions $end", ""]
    header = "\n".join(header)

    values = {}
    files = {}
    counts = {name: 0 for name in windows}
    stats = {name: {} for name in windows}
    for time, changed in dump.changes():
        for name, (start, end) in windows.items():
            if start < time <= end and name in files:
                files[name].write(f"#{time}\n")
                for net, value in changed.items():
                    old = values.get(net, "x")
                    if old != value:
                        files[name].write(f"{value}{codes[net]}\n")
                        counts[name] += 1
                        record = stats[name][net]
                        record[0] += 1.0 if old in "01" and value in "01" else 0.5
                        if old == "1":
                            record[1] += time - record[2]
                        record[2] = time
        values.update(changed)

        # a window opens with every value after its first edge, and closes
        # after the changes of its last
        for name, (start, end) in windows.items():
            if time == start:
                files[name] = open(out_dir / f"{name}.vcd", "w")
                files[name].write(header)
                files[name].write(f"#{start}\n$dumpvars\n")
                for net in sorted(codes):
                    files[name].write(f"{values.get(net, 'x')}{codes[net]}\n")
                    stats[name][net] = [0.0, 0, start]
                files[name].write("$end\n")
            elif time == end and name in files:
                files[name].close()
                del files[name]
                for net, record in stats[name].items():
                    if values.get(net) == "1":
                        record[1] += end - record[2]
    for name in windows:
        if not (out_dir / f"{name}.vcd").exists() or name in files:
            fail(f"window {name} was not written whole")

    # transitions and high time of every net, against which the timer's
    # activities are checked
    with open(out_dir / "nets.tsv", "w") as table:
        table.write("net\t" + "\t".join(f"{name}_transitions\t{name}_high_ps" for name in windows) + "\n")
        for net in sorted(codes):
            fields = [net]
            for name in windows:
                fields += [f"{stats[name][net][0]:g}", str(stats[name][net][1])]
            table.write("\t".join(fields) + "\n")
    return counts


def command_windows(args):
    netlist = Netlist(args.netlist)
    dump = Dump(args.vcd, args.scope)
    cycles = sample_cycles(dump)
    period, windows, marks = find_windows(cycles, args.start_trim, args.end_trim, args.update_tail,
                                          args.idle_min)
    args.out.mkdir(parents=True, exist_ok=True)
    counts = write_window_dumps(dump, netlist, windows, args.out)
    record = {"vcd": str(args.vcd), "netlist": str(args.netlist), "period_ps": period,
              "windows": {name: {"start_ps": start, "end_ps": end,
                                 "cycles": round((end - start) / period), "changes": counts[name]}
                          for name, (start, end) in windows.items()},
              "marks": marks}
    (args.out / "windows.json").write_text(json.dumps(record, indent=2) + "\n")
    for name, window in record["windows"].items():
        print(f"{name:7s} {window['start_ps'] / 1e3:10.3f} to {window['end_ps'] / 1e3:10.3f} ns, "
              f"{window['cycles']} cycles, {window['changes']} net changes")


# ==============================================================================
# Report
# ==============================================================================

def unit_of(name):
    """First level of hierarchy, with the scheduler's lag products and lanes
    apart; cells that the flow added have none"""
    parts = name.split(".")
    if len(parts) < 2:
        return "(top)"
    if parts[0] == "u_sched" and parts[1] == "u_lag" and len(parts) > 2:
        return "u_sched.u_lag"
    if parts[0] == "u_sched" and parts[1].startswith("g_lane") and len(parts) > 3:
        return ".".join(parts[:3])
    return parts[0]


def check_activities(directory, window, netlist, span_ps):
    """Every connected pin must carry the activity of its net in the window's
    dump, as the timer used it"""
    expected = {}
    with open(directory / "nets.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        column = header.index(f"{window}_transitions")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            expected[fields[0]] = (float(fields[column]) / (span_ps * 1e-12),
                                   int(fields[column + 1]) / span_ps)
    net_of_pin = {}
    for net, pins in netlist.pins.items():
        for instance, pin in pins:
            net_of_pin[f"{instance}/{pin}" if instance else pin] = net

    pins = 0
    wrong = []
    with open(directory / f"{window}_activity.txt") as table:
        for line in table:
            fields = line.split()
            if len(fields) != 4:
                fail(f"{window}_activity.txt: line not read: {line.strip()}")
            name, density, duty, origin = fields[0], float(fields[1]), float(fields[2]), fields[3]
            net = net_of_pin.get(name)
            if net is None:
                fail(f"{window}: pin {name} of the timer is not in the netlist")
            pins += 1
            want_density, want_duty = expected[net]
            if origin != "vcd" or abs(density - want_density) > 1e-4 * want_density + 1.0 \
                    or abs(duty - want_duty) > 2e-3:
                wrong.append(f"{name} {density:g} {duty:.3f} {origin}, dump {want_density:g} {want_duty:.3f}")
    connected = sum(1 for pins_of_net in netlist.pins.values() for _ in pins_of_net)
    if pins != connected:
        fail(f"{window}: the timer lists {pins} connected pins, the netlist {connected}")
    if wrong:
        fail(f"{window}: {len(wrong)} pins differ from the dump, such as " + "; ".join(wrong[:3]))
    return pins


def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}: line not read: {line.strip()}")
            rows[fields[0]] = (fields[1], fields[2], [float(value) for value in fields[3:]])
    if not rows:
        fail(f"{path} has no instances")
    return rows


def class_of(cell, kind):
    if "macro" in kind:
        return "SRAMs"
    if "gate" in kind:
        return "clock gates"
    if "register" in kind:
        return "flip-flops"
    if "clock" in kind:
        return "clock buffers and inverters"
    return "other logic"


def summarize(rows):
    classes = defaultdict(float)
    units = defaultdict(float)
    parts = defaultdict(float)
    for name, (cell, kind, values) in rows.items():
        internal, switching, leakage, total = values
        classes[class_of(cell, kind)] += total
        units[unit_of(name)] += total
        parts["internal"] += internal
        parts["switching"] += switching
        parts["leakage"] += leakage
        parts["total"] += total
    return classes, units, parts


def command_report(args):
    record = json.loads((args.dir / "windows.json").read_text())
    period = record["period_ps"] * 1e-12
    netlist = Netlist(record["netlist"])
    for name, window in record["windows"].items():
        pins = check_activities(args.dir, name, netlist, window["end_ps"] - window["start_ps"])
        print(f"{name}: all {pins} connected pins carry the activity of the dump")
    rows = {name: read_power(args.dir / f"{name}_power.tsv") for name in ("idle", "update")}
    if set(rows["idle"]) != set(rows["update"]):
        fail("the two windows list different instances")
    summary = {name: summarize(rows[name]) for name in rows}

    idle_w = summary["idle"][2]["total"]
    update_w = summary["update"][2]["total"]
    update_s = record["windows"]["update"]["cycles"] * period
    energy_j = (update_w - idle_w) * update_s
    rates = {system: CHANNELS / (HALF_BLOCKS * block) for system, block in BLOCK_SECONDS.items()}
    average_w = {system: idle_w + energy_j * rate for system, rate in rates.items()}

    result = {
        "label": args.label,
        "netlist": record["netlist"],
        "windows": record["windows"],
        "period_ns": period * 1e9,
        "idle_power_mw": idle_w * 1e3,
        "update_power_mw": update_w * 1e3,
        "update_energy_nj": energy_j * 1e9,
        "update_rate_per_s": rates,
        "receiver_average_mw": {system: value * 1e3 for system, value in average_w.items()},
        "parts_mw": {name: {part: value * 1e3 for part, value in summary[name][2].items()}
                     for name in summary},
        "classes_mw": {name: {cls: summary[name][0].get(cls, 0.0) * 1e3 for cls in CLASSES}
                       for name in summary},
        "units_mw": {name: {unit: value * 1e3 for unit, value in sorted(summary[name][1].items())}
                     for name in summary},
    }
    (args.dir / "idle_power.json").write_text(json.dumps(result, indent=2) + "\n")

    lines = [f"Idle power of {args.label}", ""]
    for name, window in record["windows"].items():
        lines.append(f"{name:7s} window {window['start_ps'] / 1e3:10.3f} to {window['end_ps'] / 1e3:10.3f} ns"
                     f"  {window['cycles']:5d} cycles")
    lines += ["",
              f"Idle power              {idle_w * 1e3:10.3f} mW",
              f"Update window power     {update_w * 1e3:10.3f} mW",
              f"Update energy           {energy_j * 1e9:10.3f} nJ"]
    for system, value in average_w.items():
        lines.append(f"Average, {system:14s} {value * 1e3:10.3f} mW  ({rates[system]:.0f} updates/s)")
    lines += ["", f"{'Part':30s} {'idle mW':>10s} {'update mW':>10s}"]
    for part in ("internal", "switching", "leakage", "total"):
        lines.append(f"{part:30s} {summary['idle'][2][part] * 1e3:10.3f} {summary['update'][2][part] * 1e3:10.3f}")
    lines += ["", f"{'Cell class':30s} {'idle mW':>10s} {'update mW':>10s}"]
    for cls in CLASSES:
        lines.append(f"{cls:30s} {summary['idle'][0].get(cls, 0.0) * 1e3:10.3f} "
                     f"{summary['update'][0].get(cls, 0.0) * 1e3:10.3f}")
    lines += ["", f"{'Unit':30s} {'idle mW':>10s} {'update mW':>10s}"]
    for unit in sorted(summary["idle"][1]):
        lines.append(f"{unit:30s} {summary['idle'][1][unit] * 1e3:10.3f} {summary['update'][1][unit] * 1e3:10.3f}")
    text = "\n".join(lines) + "\n"
    (args.dir / "idle_power.rpt").write_text(text)
    print(text, end="")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows", help="find the windows and write their dumps")
    windows.add_argument("--vcd", type=Path, required=True)
    windows.add_argument("--netlist", type=Path, required=True)
    windows.add_argument("--scope", default="bte_tb.dut")
    windows.add_argument("--out", type=Path, required=True)
    windows.add_argument("--start-trim", type=int, default=16, help="cycles")
    windows.add_argument("--end-trim", type=int, default=16, help="cycles")
    windows.add_argument("--update-tail", type=int, default=16, help="cycles after the estimate")
    windows.add_argument("--idle-min", type=int, default=1024, help="cycles")

    report = commands.add_parser("report", help="sum the power tables of both windows")
    report.add_argument("--dir", type=Path, required=True)
    report.add_argument("--label", required=True)

    args = parser.parse_args()
    if args.command == "windows":
        command_windows(args)
    else:
        command_report(args)


if __name__ == "__main__":
    main()
