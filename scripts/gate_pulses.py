#!/usr/bin/env python3
# ==============================================================================
# gate_pulses.py
# Clock-gate pulses of the idle run against the specification
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import idle_power as power

HEADER = ["Clock gate", "Enabled by", "Idle", "Update"]
EXPECTATIONS = ("0", "1 or more", "any")
RULE = re.compile(r"^=+( +=+)+\s*$")
GATE_LINE = re.compile(r"^CLOCK GATE (\S+)\s*$")


def fail(message):
    print(f"GATE PULSES FAIL: {message}")
    sys.exit(1)


# ==============================================================================
# Expected pulses
# ==============================================================================

def simple_tables(lines):
    """Rule, header, body of each reStructuredText simple table"""
    rules = [index for index, line in enumerate(lines) if RULE.match(line)]
    tables = []
    used = set()
    for first in rules:
        if first in used:
            continue
        same = [index for index in rules if index > first and lines[index].rstrip() == lines[first].rstrip()]
        if len(same) < 2:
            continue
        second, third = same[0], same[1]
        header = lines[first + 1:second]
        if not header or not all(line.strip() for line in header):
            continue
        tables.append((lines[first], header, lines[second + 1:third]))
        used.update((first, second, third))
    return tables


def table_rows(path):
    """Rows of the one simple table whose header is HEADER"""
    if not path.exists():
        fail(f"{path} does not exist")
    found = []
    for rule, header, body in simple_tables(path.read_text().splitlines()):
        spans = [match.span() for match in re.finditer(r"=+", rule)]

        def cells(line):
            parts = []
            for number, (start, stop) in enumerate(spans):
                stop = len(line) if number == len(spans) - 1 else stop
                parts.append(line[start:stop].strip())
            return parts

        titles = [" ".join(filter(None, words)) for words in zip(*[cells(line) for line in header])]
        if titles != HEADER:
            continue
        rows = []
        for line in body:
            if not line.strip():
                continue
            parts = cells(line)
            if parts[0] or not rows:
                rows.append(parts)
            else:
                rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], parts)]
        found.append(rows)
    if len(found) != 1:
        fail(f"{path} holds {len(found)} tables headed {' | '.join(HEADER)}, not one")

    rows = []
    for pattern, enabled, idle, update in found[0]:
        idle, update = " ".join(idle.split()), " ".join(update.split())
        for value in (idle, update):
            if value not in EXPECTATIONS:
                fail(f"row {pattern}: '{value}' is none of {', '.join(EXPECTATIONS)}")
        rows.append({"pattern": pattern, "enabled": enabled, "idle": idle, "update": update})
    if not rows:
        fail(f"the table in {path} has no rows")
    return rows


def glob_regex(pattern):
    """A glob on instance paths: * and ? stay within one level of hierarchy,
    and brackets are literal"""
    text = re.escape(pattern).replace(r"\*", r"[^.]*").replace(r"\?", r"[^.]")
    return re.compile(text + r"\Z")


def meets(count, expectation):
    if expectation == "0":
        return count == 0
    if expectation == "1 or more":
        return count >= 1
    return True


# ==============================================================================
# Gates and their pulses
# ==============================================================================

def netlist_gates(netlist_path, cell):
    """Each clock-gate cell of the netlist, named by the RTL instance that
    holds it, and the net on its output"""
    netlist = power.Netlist(netlist_path)
    instances = set(netlist.instances_of(cell))
    outputs = {}
    for net, pins in netlist.pins.items():
        for instance, pin in pins:
            if instance in instances and pin == "GCLK":
                outputs.setdefault(instance, []).append(net)
    gates = {}
    for instance in sorted(instances):
        if len(outputs.get(instance, [])) != 1:
            fail(f"clock gate {instance} has {len(outputs.get(instance, []))} output nets")
        path = instance.rsplit(".", 1)[0] if "." in instance else instance
        gates[path] = (instance, outputs[instance][0])
    return gates


def logged_gates(log_path, scope):
    """Each bte_clock_gate instance that the run printed, and its output"""
    gates = {}
    for line in Path(log_path).read_text().splitlines():
        match = GATE_LINE.match(line)
        if match:
            full = match.group(1)
            if not full.startswith(scope + "."):
                fail(f"clock gate {full} lies outside {scope}")
            gates[full[len(scope) + 1:]] = f"{full}.gated_clk"
    return gates


def rising_edges(dump, signals, windows):
    counts = {name: {signal: 0 for signal in signals} for name in windows}
    unknown = set()
    values = {signal: "x" for signal in signals}
    for time, changed in dump.changes():
        for signal in signals:
            if signal not in changed:
                continue
            value = changed[signal]
            for name, (start, end) in windows.items():
                if start < time <= end:
                    if value not in "01":
                        unknown.add(signal)
                    if values[signal] == "0" and value == "1":
                        counts[name][signal] += 1
            values[signal] = value
    return counts, unknown


# ==============================================================================
# Commands
# ==============================================================================

def command_check(args):
    rows = table_rows(args.table)
    if args.netlist:
        gates = {path: net for path, (_, net) in netlist_gates(args.netlist, args.cell).items()}
    else:
        gates = logged_gates(args.gates_log, args.scope)
    if not gates:
        fail("the design holds no clock gate")

    # every gate meets one row, and every row a gate
    errors = []
    row_of = {}
    for path in sorted(gates):
        matching = [row for row in rows if glob_regex(row["pattern"]).match(path)]
        if len(matching) != 1:
            errors.append(f"gate {path} matches {len(matching)} rows")
        else:
            row_of[path] = matching[0]
    for row in rows:
        if not any(glob_regex(row["pattern"]).match(path) for path in gates):
            errors.append(f"row {row['pattern']} matches no gate")

    signals = set(gates.values())
    dump = power.Dump(args.vcd, args.scope, signals)
    missing = [signal for signal in signals if signal not in dump.nets]
    if missing:
        fail(f"{len(missing)} gate outputs are not in {args.vcd}, such as {missing[0]}")
    cycles = power.sample_cycles(dump)
    _, windows, _ = power.find_windows(cycles, args.start_trim, args.end_trim, args.update_tail,
                                       args.idle_min)
    counts, unknown = rising_edges(dump, signals, windows)

    lines = [f"{'Clock gate':44s} {'idle':>6s} {'expected':>10s} {'update':>7s} {'expected':>10s}"]
    wrong = []
    for path in sorted(gates):
        idle = counts["idle"][gates[path]]
        update = counts["update"][gates[path]]
        row = row_of.get(path)
        verdict = "no row"
        if row:
            good = meets(idle, row["idle"]) and meets(update, row["update"]) and gates[path] not in unknown
            verdict = "pass" if good else "FAIL"
            if not good:
                wrong.append(path)
        expect = (row["idle"], row["update"]) if row else ("-", "-")
        note = "  unknown values" if gates[path] in unknown else ""
        lines.append(f"{path:44s} {idle:6d} {expect[0]:>10s} {update:7d} {expect[1]:>10s}  {verdict}{note}")
    for name, (start, end) in windows.items():
        lines.append(f"{name} window {start / 1e3:.3f} to {end / 1e3:.3f} ns")
    lines += errors
    if errors or wrong:
        lines.append(f"GATE PULSES FAIL: {len(wrong)} of {len(gates)} gates off the table"
                     + (f", {len(errors)} table mismatches" if errors else ""))
    else:
        lines.append(f"GATE PULSES PASS: {len(gates)} gates")
    text = "\n".join(lines) + "\n"
    if args.report:
        args.report.write_text(text)
    print(text, end="")
    sys.exit(1 if errors or wrong else 0)


# A copy of the clock-gate wrapper for the RTL runs. Every instance prints its
# path, and the instance that +held_gate names holds its enable at 1.
HELD_DECLARATIONS = """
  // generated by scripts/gate_pulses.py for the clock-gate pulse runs
  string held_name;
  logic  held = 1'b0;

  initial begin
    $display("CLOCK GATE %m");
    if ($value$plusargs("held_gate=%s", held_name) && held_name == $sformatf("%m"))
      held = 1'b1;
  end
"""


def command_held_rtl(args):
    files = [line.strip() for line in args.rtl_list.read_text().splitlines()
             if line.strip() and not line.strip().startswith("//")]
    wrappers = [name for name in files if Path(name).name == "bte_clock_gate.sv"]
    if len(wrappers) != 1:
        sys.exit(f"gate_pulses: {args.rtl_list} lists {len(wrappers)} bte_clock_gate.sv")
    text = Path(wrappers[0]).read_text()
    text, gates = re.subn(r"\.GATE(\s*)\(\s*enable\s*\)", r".GATE\1(enable | held)", text)
    if gates != 1:
        sys.exit(f"gate_pulses: {wrappers[0]} connects GATE to enable {gates} times, not once")
    header = re.search(r"module\s+bte_clock_gate\b[^;]*\);\n", text)
    if not header:
        sys.exit(f"gate_pulses: no module header in {wrappers[0]}")
    text = text[:header.end()] + HELD_DECLARATIONS + text[header.end():]

    args.out.mkdir(parents=True, exist_ok=True)
    copy = args.out / "bte_clock_gate.sv"
    copy.write_text(text)
    listed = [str(copy) if name == wrappers[0] else name for name in files]
    (args.out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"{copy}: enable held by +held_gate")


def command_tie_gate(args):
    rows = table_rows(args.table)
    gates = netlist_gates(args.netlist, args.cell)
    quiet = [path for path in sorted(gates)
             if any(glob_regex(row["pattern"]).match(path) and row["idle"] == "0" for row in rows)]
    if not quiet:
        sys.exit("gate_pulses: no gate is expected quiet in the idle window")
    path = args.gate or quiet[0]
    if path not in gates:
        sys.exit(f"gate_pulses: no clock gate {path}")
    instance = gates[path][0]
    text = args.netlist.read_text()
    header = re.compile(r"^\s*" + re.escape(args.cell) + r"\s+(\\" + re.escape(instance) + r" |"
                        + re.escape(instance) + r")\s*\(", re.M)
    found = header.search(text)
    if not found:
        sys.exit(f"gate_pulses: instance of {path} not found in {args.netlist}")
    end = text.index(";", found.end())
    body, count = re.subn(r"\.GATE\((\\\S+ |[^()\s]+)\)", ".GATE(1'b1)", text[found.end():end])
    if count != 1:
        sys.exit(f"gate_pulses: {path} has {count} GATE connections")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:found.end()] + body + text[end:])
    print(f"{args.out}: enable of {path} tied high")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="count each gate's pulses in both windows")
    check.add_argument("--vcd", type=Path, required=True)
    source = check.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="gates found by cell")
    source.add_argument("--gates-log", type=Path, help="run log naming each bte_clock_gate")
    check.add_argument("--table", type=Path, default=Path("doc/spec.rst"))
    check.add_argument("--cell", default="sg13g2_slgcp_1")
    check.add_argument("--scope", default="bte_tb.dut")
    check.add_argument("--report", type=Path)
    check.add_argument("--start-trim", type=int, default=16)
    check.add_argument("--end-trim", type=int, default=16)
    check.add_argument("--update-tail", type=int, default=16)
    check.add_argument("--idle-min", type=int, default=1024)

    held = commands.add_parser("held-rtl", help="RTL list with a clock gate that can be held on")
    held.add_argument("--rtl-list", type=Path, required=True)
    held.add_argument("--out", type=Path, required=True)

    tie = commands.add_parser("tie-gate", help="netlist copy with one gate's enable tied high")
    tie.add_argument("--netlist", type=Path, required=True)
    tie.add_argument("--out", type=Path, required=True)
    tie.add_argument("--table", type=Path, default=Path("doc/spec.rst"))
    tie.add_argument("--cell", default="sg13g2_slgcp_1")
    tie.add_argument("--gate", help="RTL path; the first gate expected quiet when idle by default")

    args = parser.parse_args()
    {"check": command_check, "held-rtl": command_held_rtl, "tie-gate": command_tie_gate}[args.command](args)


if __name__ == "__main__":
    main()
