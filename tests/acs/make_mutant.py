#!/usr/bin/env python3
# =============================================================================
# make_mutant.py
# Copy of an RTL file list with one ACS mutant
# =============================================================================

import argparse
import os
import re
import sys

# Each mutant is one edit of bte_acs_lane.sv whose text must occur exactly
# once. The prefix mutant holds every group propagate of the compare's carry
# tree at 1, which sign-off's mutant run left alive. The sign mutant inverts
# the compare.
LANE = "bte_acs_lane.sv"
MUTANTS = {
    "prefix": ("propagate_bits[position] & propagate_bits[position - span]",
               "1'b1"),
    "sign": ("sum_negative = top ^ generate_bits[14];",
             "sum_negative = !(top ^ generate_bits[14]);"),
}


def read_list(file_list):
    paths = []
    with open(file_list) as file:
        for number, line in enumerate(file, 1):
            line = re.sub(r"(#|//).*", "", line).strip()
            if not line:
                continue
            if line[0] in "-+":
                sys.exit(f"{file_list}:{number}: option {line!r} is not a source")
            paths.append(line)
    if not paths:
        sys.exit(f"{file_list} names no source")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Copy the sources of a file list into a folder "
                                                 "with one mutant of the ACS lane, and write the "
                                                 "copy's files.f.")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), default="prefix")
    parser.add_argument("file_list")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    paths = read_list(arguments.file_list)
    names = [os.path.basename(path) for path in paths]
    if len(set(names)) != len(names):
        sys.exit(f"{arguments.file_list}: two sources have the same name")
    if names.count(LANE) != 1:
        sys.exit(f"{arguments.file_list} has no {LANE}")
    old, new = MUTANTS[arguments.mutant]

    texts = {}
    for path, name in zip(paths, names):
        with open(path) as file:
            texts[name] = file.read()
    count = texts[LANE].count(old)
    if count != 1:
        sys.exit(f"{LANE}: {old!r} occurs {count} times, not once")
    texts[LANE] = texts[LANE].replace(old, new)

    # Stale copies of an earlier mutant would otherwise stay in the folder
    os.makedirs(arguments.folder, exist_ok=True)
    for name in os.listdir(arguments.folder):
        if name.endswith((".sv", ".v")) or name == "files.f":
            os.remove(os.path.join(arguments.folder, name))

    copies = []
    for name in names:
        copy = os.path.join(arguments.folder, name)
        with open(copy, "w") as file:
            file.write(texts[name])
        copies.append(copy)
    with open(os.path.join(arguments.folder, "files.f"), "w") as file:
        file.write("".join(copy + "\n" for copy in copies))
    print(f"mutant {arguments.mutant} in {os.path.join(arguments.folder, LANE)}: {old} -> {new}")


if __name__ == "__main__":
    main()
