#!/usr/bin/env python3
# ==============================================================================
# check_plain_sdc.py
# Hand-off SDC holds plain SDC commands only
# ==============================================================================

import argparse
import re
import sys

COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_transition", "set_clock_uncertainty", "set_disable_timing", "set_driving_cell",
    "set_false_path", "set_input_delay", "set_input_transition", "set_load",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition",
    "set_min_delay", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_timing_derate", "set_units",
}

QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}


class Unplain(Exception):
    pass


# ------------------------------------------------------------------------------
# Words
# ------------------------------------------------------------------------------

def braced(text, start):
    """End of the braced word that opens at start, and its contents."""
    depth = 0
    at = start
    while at < len(text):
        character = text[at]
        if character == "\\":
            at += 2
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return at + 1, text[start + 1:at]
        at += 1
    raise Unplain("unbalanced braces")


def bracketed(text, start):
    """End of the bracketed query that opens at start, and its contents."""
    depth = 0
    at = start
    while at < len(text):
        character = text[at]
        if character == "\\":
            at += 2
            continue
        if character == "{":
            at, _ = braced(text, at)
            continue
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
            if depth == 0:
                return at + 1, text[start + 1:at]
        at += 1
    raise Unplain("unbalanced brackets")


def words(text):
    """Words of one command. Braced words are literal; brackets elsewhere
    must hold object queries, checked as commands of their own."""
    found = []
    at = 0
    while at < len(text):
        if text[at] in " \t":
            at += 1
            continue
        if text.startswith("{*}", at):
            raise Unplain("argument expansion {*}")
        if text[at] == "{":
            at, contents = braced(text, at)
            if at < len(text) and text[at] not in " \t":
                raise Unplain("characters after a closing brace")
            if "$" in contents or ";" in contents:
                raise Unplain(f"'$' or ';' in {{{contents}}}")
            if re.search(r"[][]", re.sub(r"\[(\d+(:\d+)?|\*)\]", "", contents)):
                raise Unplain(f"brackets other than bit indices in {{{contents}}}")
            found.append(contents)
            continue
        quoted = text[at] == '"'
        if quoted:
            at += 1
        word = ""
        while at < len(text):
            character = text[at]
            if quoted and character == '"':
                at += 1
                if at < len(text) and text[at] not in " \t":
                    raise Unplain("characters after a closing quote")
                quoted = None
                break
            if not quoted and character in " \t":
                break
            if character == "\\":
                if at + 1 >= len(text):
                    raise Unplain("continued line")
                word += text[at + 1]
                at += 2
                continue
            if character == "$":
                raise Unplain("variable substitution '$'")
            if character == ";":
                raise Unplain("a second command after ';'")
            if character == "]":
                raise Unplain("unbalanced brackets")
            if character == "[":
                at, query = bracketed(text, at)
                check_command(query, QUERIES)
                word += "[" + query + "]"
                continue
            word += character
            at += 1
        if quoted:
            raise Unplain("unbalanced quotes")
        found.append(word)
    return found


def check_command(text, allowed):
    name = text.split()[0] if text.split() else ""
    if name not in allowed:
        kind = "SDC command" if allowed is COMMANDS else "object query"
        raise Unplain(f"'{name}' is no {kind} of the list")
    if "expr" in words(text)[1:]:
        raise Unplain("expr")


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def check_file(path):
    faults = []
    commands = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            try:
                check_command(text, COMMANDS)
                commands += 1
            except Unplain as fault:
                faults.append(f"{path}:{number}: {fault}: {text}")
    if commands == 0:
        faults.append(f"{path}: no SDC command")
    return commands, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.sdc:
        commands, faults = check_file(path)
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        if faults:
            failed = True
            print(f"PLAIN SDC FAIL: {path}, {len(faults)} lines that are not plain SDC")
        else:
            print(f"PLAIN SDC PASS: {path}, {commands} commands")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
