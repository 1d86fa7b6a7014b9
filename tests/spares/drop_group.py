#!/usr/bin/env python3
# ==============================================================================
# drop_group.py
# Copy of a DEF without one spare group: its cells, its tie nets and every
# connection to its cells go, and the COMPONENTS and NETS counts follow
# ==============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_group.py IN.def GROUP OUT.def")
    source, group, target = sys.argv[1:]
    prefix = "spare_g{}_".format(group)
    text = open(source).read()

    # Components: whole entries, which end with ';'
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    head, body = text[start:end].split(";\n", 1)
    entries = re.findall(r"\s*-\s+\S+[^;]*;\n?", body)
    kept = [entry for entry in entries if not entry.split()[1].startswith(prefix)]
    removed = len(entries) - len(kept)
    if removed == 0:
        sys.exit("drop_group: no component named {}*".format(prefix))
    head = re.sub(r"COMPONENTS \d+", "COMPONENTS {}".format(len(kept)), head)
    text = text[:start] + head + ";\n" + "".join(kept) + text[end:]

    # Nets: the group's tie nets go, and other nets lose its pins
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    head, body = text[start:end].split(";\n", 1)
    nets = re.findall(r"\s*-\s+\S+.*?;\n?", body, re.S)
    kept_nets = []
    for net in nets:
        if net.split()[1].startswith(prefix):
            continue
        kept_nets.append(re.sub(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)\s*", "", net))
    head = re.sub(r"NETS \d+", "NETS {}".format(len(kept_nets)), head)
    text = text[:start] + head + ";\n" + "".join(kept_nets) + text[end:]

    open(target, "w").write(text)
    print("drop_group: {} cells and {} nets of group {} left out".format(
        removed, len(nets) - len(kept_nets), group))


if __name__ == "__main__":
    main()
