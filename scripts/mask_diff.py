#!/usr/bin/env python3
"""Masks that differ between two GDS files"""

import argparse
import sys

import klayout.db as db

# Drawing layers of the masks, in the order of the process, by GDS layer and datatype
MASKS = [
    ('Activ', 1, 0), ('GatPoly', 5, 0), ('Cont', 6, 0), ('pSD', 14, 0), ('nSD', 7, 0), ('NWell', 31, 0),
    ('Metal1', 8, 0), ('Via1', 19, 0), ('Metal2', 10, 0), ('Via2', 29, 0), ('Metal3', 30, 0),
    ('Via3', 49, 0), ('Metal4', 50, 0), ('Via4', 66, 0), ('Metal5', 67, 0), ('TopVia1', 125, 0),
    ('TopMetal1', 126, 0), ('TopVia2', 133, 0), ('TopMetal2', 134, 0),
]


def flat_region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description='Compare the masks of two GDS files layer by layer')
    parser.add_argument('before')
    parser.add_argument('after')
    arguments = parser.parse_args()
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f'mask_diff: read {path}, top cell {layout.top_cell().name}')
    changed = []
    for name, layer, datatype in MASKS:
        before = flat_region(layouts[0], layer, datatype)
        after = flat_region(layouts[1], layer, datatype)
        difference = before ^ after
        area = difference.area() / 1e6
        state = 'differs' if not difference.is_empty() else 'same'
        if not difference.is_empty():
            changed.append(name)
        print(f'mask_diff: {name:10s} ({layer}/{datatype}) {state}: {difference.count()} differing '
              f'polygons, {area:.3f} um2')
    print(f'mask_diff: {len(changed)} of {len(MASKS)} masks differ: {" ".join(changed) or "none"}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
