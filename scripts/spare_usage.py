#!/usr/bin/env python3
"""Spare cells that the metal-only change uses, as a table for the integration notes"""

import argparse
import json
import re
import sys

KINDS = ('inv', 'nand2', 'nor2', 'and2', 'or2', 'xor2', 'mux2', 'buf', 'flop')


def main():
    parser = argparse.ArgumentParser(description='Table of the spare cells used in each revision')
    parser.add_argument('changes', nargs=2, help='changes.json of revision A and of revision B')
    arguments = parser.parse_args()
    used = []
    for path in arguments.changes:
        cells = json.load(open(path))['cells']
        groups = {}
        for cell in cells:
            match = re.match(r'^(spare_r\d+_c\d+)_(\w+)$', cell)
            groups.setdefault(match.group(1), []).append(match.group(2))
        used.append(groups)
    names = sorted(set(used[0]) | set(used[1]))
    print('.. list-table:: Spare cells used by release 2.1, written by scripts/spare_usage.py')
    print('   :header-rows: 1')
    print()
    print('   * - Group')
    print('     - Used in revision A')
    print('     - Used in revision B')
    for name in names:
        print(f'   * - ``{name}``')
        for groups in used:
            kinds = sorted(groups.get(name, []), key=KINDS.index)
            print(f'     - {", ".join(kinds) if kinds else "none"}')
    for label, groups in zip('AB', used):
        count = sum(len(kinds) for kinds in groups.values())
        print(f'\nRevision {label}: {count} of 288 usable cells used, {288 - count} left', file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
