#!/usr/bin/env python3
# =============================================================================
# make_fault.py
# Copy of an RTL file list with one fault
# =============================================================================

import argparse
import os
import re
import shutil
import sys

# Each fault is one edit of one file, whose text must occur exactly once there.
# The STATUS fault swaps C1_BUSY and C2_BUSY (bits 2 and 3). The bench checks
# those bits at few reads, so in most runs only the traces tell it apart. The
# ACS fault inverts the decision of state 5 (>= in place of <). The estimate
# fault sets bit 120 of the word.
FAULTS = {
    "status": ("bte_regs.sv",
               "{status_c2_busy, status_c1_busy, status_b_busy, status_queue}",
               "{status_c1_busy, status_c2_busy, status_b_busy, status_queue}"),
    "acs": ("bte_acs_lane.sv",
            "difference < 0;",
            "(y == 5 ? difference >= 0 : difference < 0);"),
    "estimate": ("bte_estimator.sv",
                 "assign est_data = {8'd0,",
                 "assign est_data = {8'd1,"),
}


def sources(file_list):
    paths = []
    with open(file_list) as file:
        for line in file:
            line = re.sub(r"(#|//).*", "", line).strip()
            if not line:
                continue
            if line[0] in "-+":
                sys.exit(f"{file_list}: option line {line!r} cannot be copied")
            paths.append(line)
    if not paths:
        sys.exit(f"{file_list} names no source")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Copy the sources of an RTL file list into a "
                                                 "folder with one fault, and write its file list.")
    parser.add_argument("--fault", choices=sorted(FAULTS), default="status")
    parser.add_argument("file_list", help="file list of the reference RTL")
    parser.add_argument("folder", help="folder of the copy; its files.f names the copies")
    arguments = parser.parse_args()

    paths = sources(arguments.file_list)
    names = [os.path.basename(path) for path in paths]
    if len(set(names)) != len(names):
        sys.exit(f"{arguments.file_list}: two sources share a name")
    target, old, new = FAULTS[arguments.fault]
    if target not in names:
        sys.exit(f"{arguments.file_list} has no {target}")

    shutil.rmtree(arguments.folder, ignore_errors=True)
    os.makedirs(arguments.folder)
    copies = []
    for path, name in zip(paths, names):
        copy = os.path.join(arguments.folder, name)
        with open(path) as file:
            text = file.read()
        if name == target:
            count = text.count(old)
            if count != 1:
                sys.exit(f"{path}: {old!r} occurs {count} times, not once")
            text = text.replace(old, new)
        with open(copy, "w") as file:
            file.write(text)
        copies.append(copy)
    with open(os.path.join(arguments.folder, "files.f"), "w") as file:
        file.write("".join(copy + "\n" for copy in copies))
    print(f"fault {arguments.fault} in {os.path.join(arguments.folder, target)}: {old} -> {new}")


if __name__ == "__main__":
    main()
