#!/usr/bin/env python3
"""Cells that an ECO stage removed, as the frozen table's exceptions"""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_frozen.py ECO_REPORT REVISION > OUT_TOML")
    report, revision = sys.argv[1:]
    removed = []
    figures = {}
    with open(report) as text:
        for line in text:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"eco_frozen: unreadable line in {report}: {line.rstrip()}")
            if fields[0] == "removed":
                removed.append(fields[1])
            else:
                figures[fields[0]] = int(fields[1])
    if figures.get("cells_removed") != len(set(removed)) or not removed:
        sys.exit(f"eco_frozen: {report} lists {len(removed)} removed cells, its count says {figures.get('cells_removed')}")
    print(f"# Cells that the zero-prompt ECO removes from {revision}: the old fan-in cones")
    print("# of the changed registers, with their buffers. Written by scripts/eco_frozen.py")
    print("# from the ECO stage's report; make eco-frozen writes it again.")
    print()
    print("[frozen]")
    print("except = [")
    # A star stands for each escaped bracket, which a pattern cannot hold
    for name in sorted(set(removed)):
        pattern = name.replace("\\[", "*").replace("\\]", "*")
        print(f'    "{pattern}",')
    print("]")


if __name__ == "__main__":
    main()
