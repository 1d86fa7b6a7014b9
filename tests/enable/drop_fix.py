#!/usr/bin/env python3
# ==============================================================================
# drop_fix.py
# Copy of the RTL with one of the update queue's fixes taken out
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

QUEUE_PEND = re.compile(r"^\s*assign\s+queue_pend\s*=")
STATUS_QUEUE = re.compile(r"^\s*status_queue\s*<=\s*queue_live\s*;")

# Each fix is one term of a line, as (file, line, term, replacement):
#   enable  the head channel's ENABLE of the same cycle in the head's pend flag
#           (release 1.2.1 offered the head by its registered pend flag alone)
#   cancel  the entry's own cancelled flag in the head's pend flag (release
#           1.2.2 took the cancellation from the channel's pend flag alone)
#   status  STATUS QUEUE from the live entries (release 1.2.3 took it from the
#           head's offer, which is 0 while a cancelled entry leaves the head)
FIXES = {
    "enable": ("bte_intake.sv", QUEUE_PEND, re.compile(r"\s*&\s*enable\[queue_chan\]"), ""),
    "cancel": ("bte_intake.sv", QUEUE_PEND, re.compile(r"\s*&\s*~\s*queue_cancel"), ""),
    "status": ("bte_sched.sv", STATUS_QUEUE, re.compile(r"\bqueue_live\b"), "upd_valid"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fix", choices=sorted(FIXES), default="enable")
    parser.add_argument("file_list", type=Path)
    parser.add_argument("out_dir", type=Path)
    args = parser.parse_args()

    args.out_dir.mkdir(parents=True, exist_ok=True)
    sources = []
    for line in args.file_list.read_text().splitlines():
        line = re.sub(r"(#|//).*", "", line).strip()
        if line:
            sources.append(Path(line))

    module_file, line_pattern, term, replacement = FIXES[args.fix]
    dropped = 0
    for source in sources:
        text = source.read_text().splitlines(keepends=True)
        if source.name == module_file:
            for index, line in enumerate(text):
                if line_pattern.match(line):
                    text[index], count = term.subn(replacement, line)
                    dropped += count
        (args.out_dir / source.name).write_text("".join(text))

    if dropped != 1:
        sys.exit(f"drop_fix: {dropped} '{args.fix}' terms found in {module_file}, expected 1")

    (args.out_dir / "files.f").write_text(
        "".join(f"{args.out_dir / source.name}\n" for source in sources))
    print(f"drop_fix: {args.out_dir / module_file} without the '{args.fix}' fix")


if __name__ == "__main__":
    main()
