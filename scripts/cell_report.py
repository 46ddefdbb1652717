#!/usr/bin/env python3
"""Cell count and area of a flat synthesized netlist, by lane, lane unit and shared block.

Tie cells are left out of the counts. The three-lane wrapper's instance prefix is
taken off, so both designs are counted by the same blocks.
"""

import argparse
import collections
import os
import re
import sys

LANE = re.compile(r"lane[^0-9.]*\[?([0-9]+)\]?\.u_lane[./](\w+)?")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def group_of(name):
    """The lane and its unit, or the top-level block of the shared part."""
    name = re.sub(r"^u_trk[./]", "", name.lstrip("\\"))
    found = LANE.search(name)
    if found:
        unit = found.group(2) if found.group(2) and not re.match(r"_\d+_$", found.group(2)) else "lane"
        return "lane %s" % found.group(1), unit
    head = re.split(r"[./]", name)[0] if re.search(r"[./]", name) else "top"
    return "shared", re.sub(r"\[\d+\]", "", head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()
    libs = args.lib or [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib",
                                     "sg13g2_stdcell_slow_1p08V_125C.lib")]
    areas = liberty_areas(libs)
    with open(args.netlist) as handle:
        text = handle.read()
    counts = collections.Counter()
    area = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        key = group_of(name)
        if master.startswith("RM_IHPSG13"):
            macros[key] += 1
            continue
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            continue
        counts[key] += 1
        area[key] += areas.get(master, 0.0)
        if re.match(r"sg13g2_s?df", master):
            flops[key] += 1

    def total(keys):
        keys = list(keys)
        return (sum(counts[k] for k in keys), sum(flops[k] for k in keys), sum(area[k] for k in keys),
                sum(macros[k] for k in keys))

    row = "%-34s %8d %8d %12.1f %7d"
    print("%-34s %8s %8s %12s %7s" % ("part", "cells", "flops", "area_um2", "macros"))
    lanes = sorted({k[0] for k in counts if k[0] != "shared"})
    for lane in lanes:
        print(row % ((lane,) + total(k for k in counts if k[0] == lane)))
    print(row % (("shared part",) + total(k for k in counts if k[0] == "shared")))
    print(row % (("total",) + total(counts)))
    print()
    print("Lane units, mean of %d lanes" % len(lanes))
    units = sorted({k[1] for k in counts if k[0] != "shared"})
    for unit in units:
        keys = [k for k in counts if k[0] != "shared" and k[1] == unit]
        cells, registers, used, held = total(keys)
        print(row % ("  " + unit, round(cells / len(lanes)), round(registers / len(lanes)), used / len(lanes),
                     round(held / len(lanes))))
    print()
    print("Shared blocks")
    for unit in sorted({k[1] for k in counts if k[0] == "shared"}):
        print(row % (("  " + unit,) + total([("shared", unit)])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
