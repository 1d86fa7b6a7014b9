#!/usr/bin/env python3
# ==============================================================================
# drop_fix.py
# Copy of the RTL with the queue head's enable gate removed
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

MODULE_FILE = "bte_intake.sv"
FIXED = re.compile(r"^(\s*assign\s+queue_pend\s*=\s*pend\[queue_chan\]\[queue_half\])"
                   r"\s*&\s*enable\[queue_chan\]\s*;")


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

    # Release 1.2.1 offered the head by its registered pend flag alone
    dropped = 0
    for source in sources:
        text = source.read_text().splitlines(keepends=True)
        if source.name == MODULE_FILE:
            for index, line in enumerate(text):
                match = FIXED.match(line)
                if match:
                    text[index] = match.group(1) + ";\n"
                    dropped += 1
        (args.out_dir / source.name).write_text("".join(text))

    if dropped != 1:
        sys.exit(f"drop_fix: {dropped} gated queue_pend lines found in {MODULE_FILE}, expected 1")

    (args.out_dir / "files.f").write_text(
        "".join(f"{args.out_dir / source.name}\n" for source in sources))
    print(f"drop_fix: queue_pend without ENABLE in {args.out_dir / MODULE_FILE}")


if __name__ == "__main__":
    main()
