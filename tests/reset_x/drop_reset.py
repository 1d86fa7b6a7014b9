#!/usr/bin/env python3
# ==============================================================================
# drop_reset.py
# Copy of the RTL with the write response reset removed
# ==============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

MODULE_FILE = "bte_regs.sv"
RESET_BRANCH = re.compile(r"^\s*if \(!axi_rst_n\) begin")
BRANCH_END = re.compile(r"^\s*end else begin")
DROPPED = re.compile(r"^\s*s_axi_bvalid\s*<=\s*1'b0;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file_list", type=Path)
    parser.add_argument("out_dir", type=Path)
    args = parser.parse_args()

    args.out_dir.mkdir(parents=True, exist_ok=True)
    sources = []
    for line in args.file_list.read_text().splitlines():
        line = re.sub(r"(#|//).*", "", line).strip()
        if line:
            sources.append(Path(line))

    # Only the line in the reset branch goes, so the flop keeps its value
    # through reset and starts unknown
    dropped = 0
    for source in sources:
        text = source.read_text().splitlines(keepends=True)
        if source.name == MODULE_FILE:
            kept = []
            in_reset = False
            for line in text:
                if RESET_BRANCH.match(line):
                    in_reset = True
                elif BRANCH_END.match(line):
                    in_reset = False
                elif in_reset and DROPPED.match(line):
                    dropped += 1
                    continue
                kept.append(line)
            text = kept
        (args.out_dir / source.name).write_text("".join(text))

    if dropped != 1:
        sys.exit(f"drop_reset: {dropped} reset lines of s_axi_bvalid found, expected 1")

    (args.out_dir / "files.f").write_text(
        "".join(f"{args.out_dir / source.name}\n" for source in sources))
    print(f"drop_reset: s_axi_bvalid loses its reset in {args.out_dir / MODULE_FILE}")


if __name__ == "__main__":
    main()
