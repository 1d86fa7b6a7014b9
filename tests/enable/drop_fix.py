#!/usr/bin/env python3
# ==============================================================================
# drop_fix.py
# Copy of the RTL with one of the update queue's cancellation terms removed
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

MODULE_FILE = "bte_intake.sv"
QUEUE_PEND = re.compile(r"^\s*assign\s+queue_pend\s*=")

# Each fix is one term of the queue head's pend flag:
#   enable  the head channel's ENABLE of the same cycle (release 1.2.1 offered
#           the head by its registered pend flag alone)
#   cancel  the entry's own cancelled flag (release 1.2.2 took the cancellation
#           from the channel's pend flag of that half alone)
TERMS = {
    "enable": re.compile(r"\s*&\s*enable\[queue_chan\]"),
    "cancel": re.compile(r"\s*&\s*~\s*queue_cancel"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fix", choices=sorted(TERMS), default="enable")
    parser.add_argument("file_list", type=Path)
    parser.add_argument("out_dir", type=Path)
    args = parser.parse_args()

    args.out_dir.mkdir(parents=True, exist_ok=True)
    sources = []
    for line in args.file_list.read_text().splitlines():
        line = re.sub(r"(#|//).*", "", line).strip()
        if line:
            sources.append(Path(line))

    dropped = 0
    for source in sources:
        text = source.read_text().splitlines(keepends=True)
        if source.name == MODULE_FILE:
            for index, line in enumerate(text):
                if QUEUE_PEND.match(line):
                    text[index], count = TERMS[args.fix].subn("", line)
                    dropped += count
        (args.out_dir / source.name).write_text("".join(text))

    if dropped != 1:
        sys.exit(f"drop_fix: {dropped} '{args.fix}' terms of queue_pend found in {MODULE_FILE}, "
                 "expected 1")

    (args.out_dir / "files.f").write_text(
        "".join(f"{args.out_dir / source.name}\n" for source in sources))
    print(f"drop_fix: queue_pend without its '{args.fix}' term in {args.out_dir / MODULE_FILE}")


if __name__ == "__main__":
    main()
