#!/usr/bin/env python3
"""Lists the spare-cell groups of routed layouts as a table for the integration notes."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_data  # noqa: E402

GROUP = re.compile(r"(spare_r\d+_c\d+)_(\w+)$")


def groups_of(path):
    layout = floorplan_data.Def(path)
    groups = {}
    for name, (master, status, x, y, _) in layout.components.items():
        found = GROUP.match(name)
        if found:
            groups.setdefault(found.group(1), []).append((found.group(2), master, status, x, y))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="routed DEFs, one column each")
    parser.add_argument("--labels", nargs="+", required=True)
    args = parser.parse_args()

    # Read each layout's groups and check that every group is whole
    layouts = [groups_of(path) for path in args.defs]
    failures = []
    for label, groups in zip(args.labels, layouts):
        print("spare: %s holds %d groups, %d cells" % (label, len(groups), sum(len(g) for g in groups.values())),
              file=sys.stderr)
        for name, cells in groups.items():
            kinds = sorted(kind for kind, *_ in cells)
            if len(cells) != 11 or any(status not in ("PLACED", "FIXED") for _, _, status, _, _ in cells):
                failures.append("%s %s has %d cells (%s)" % (label, name, len(cells), " ".join(kinds)))
    if failures or not all(layouts) or set(layouts[0]) != set().union(*layouts):
        for failure in failures:
            print("spare: FAIL %s" % failure, file=sys.stderr)
        print("spare: FAIL the layouts' groups differ or are incomplete", file=sys.stderr)
        return 1

    # Write the table: the west edge and row of each group's cells
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group")
    for label in args.labels:
        print("     - %s, x and y (µm)" % label)
    for name in sorted(layouts[0]):
        print("   * - ``%s``" % name)
        for groups in layouts:
            x = min(cell[3] for cell in groups[name])
            y = min(cell[4] for cell in groups[name])
            print("     - %.2f, %.2f" % (x, y))
    return 0


if __name__ == "__main__":
    sys.exit(main())
