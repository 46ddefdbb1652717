#!/usr/bin/env python3
"""Utilization of the floorplan, and the outline that gives the target utilization.

Utilization is the standard-cell area of the scan netlist, as placed before timing
repair and clock tree, plus the macro area, over the core area. The report also
gives the area of the cells as placed or routed, and the density of each lane
column between the macro strips.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_data  # noqa: E402

ROW = 3.78
SITE = 0.48
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")


def scan_netlist_area(path, sizes):
    change = floorplan_data.scan_area_change(sizes)
    cells = floorplan_data.netlist_cells(path)
    standard = sum(sizes[m][0] * sizes[m][1] + change.get(m, 0.0) for m in cells if m.startswith("sg13g2_"))
    macros = sum(sizes[m][0] * sizes[m][1] for m in cells if m.startswith("RM_"))
    return standard, macros


def outline(args, sizes):
    standard, macros = scan_netlist_area(args.netlist, sizes)
    total = standard + macros
    print("outline: scan netlist %.0f um2 of cells, %.0f um2 of macros" % (standard, macros))
    best = None
    for strip_rows in range(1, 60) if args.shrunk else [0]:
        shrink = strip_rows * ROW
        for rows in range(150, 400):
            height = rows * ROW
            width = round(total / (args.target / 100.0) / height / SITE) * SITE
            first = 100.0 * total / (width * height)
            second = 100.0 * total / (width * (height - shrink))
            aspect = width / height
            if abs(first - args.target) > 0.1 or (args.shrunk and abs(second - args.shrunk) > 0.5):
                continue
            score = ((aspect - args.aspect) / 0.25) ** 2
            if args.shrunk:
                score += ((second - args.shrunk) / 0.25) ** 2
            if best is None or score < best[0]:
                best = (score, width, height, shrink, first, second, aspect)
    if best is None:
        print("outline: no outline meets both utilizations")
        return 1
    _, width, height, shrink, first, second, aspect = best
    print("outline: core %.2f x %.2f um (%d rows), %.2f:1, utilization %.2f %%" %
          (width, height, round(height / ROW), aspect, first))
    if args.shrunk:
        print("outline: shrunk core %.2f x %.2f um after a strip of %.2f um, %.2f:1, utilization %.2f %%" %
              (width, height - shrink, shrink, width / (height - shrink), second))
    return 0


def report(args, sizes):
    settings = floorplan_data.read_settings(args.config, args.variant)
    core = settings["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    standard, macros = scan_netlist_area(args.netlist, sizes)
    print("utilization: %.2f %% by the plan's definition (scan netlist %.0f um2, macros %.0f um2, core %.0f um2)"
          % (100.0 * (standard + macros) / core_area, standard, macros, core_area))
    for path in args.defs:
        if not os.path.exists(path):
            print("utilization: %s is not built" % path)
            continue
        layout = floorplan_data.Def(path)
        placed = [(m, x, y) for m, status, x, y, _ in layout.components.values()
                  if m.startswith("sg13g2_") and not m.startswith(PHYSICAL)]
        area = sum(sizes[m][0] * sizes[m][1] for m, _, _ in placed)
        print("utilization: %.2f %% in %s (%d cells, %.0f um2, %+.1f %% against the scan netlist)"
              % (100.0 * (area + macros) / core_area, os.path.basename(path), len(placed), area,
                 100.0 * (area - standard) / standard))

        # Density of each lane column in the band between the macro strips
        lanes = sum(1 for m, *_ in layout.components.values() if m == "RM_IHPSG13_1P_512x16_c2_bm_bist")
        bottom = core[1] + 191.34 + settings["halo"][1]
        top = core[3] - 191.34 - settings["halo"][1]
        column = (core[2] - core[0]) / max(lanes, 1)
        for lane in range(lanes):
            x0 = core[0] + lane * column
            x1 = x0 + column
            inside = sum(sizes[m][0] * sizes[m][1] for m, x, y in placed if x0 <= x < x1 and bottom <= y < top)
            print("utilization:   lane column %d, x %.0f to %.0f um: %.1f %% of the band between the strips"
                  % (lane, x0, x1, 100.0 * inside / (column * (top - bottom))))

        # Density of the band in bins along x, to show where the whitespace lies
        if args.bin_um:
            bins = []
            x0 = core[0]
            while x0 < core[2] - 1e-6:
                x1 = min(x0 + args.bin_um, core[2])
                inside = sum(sizes[m][0] * sizes[m][1] for m, x, y in placed if x0 <= x < x1 and bottom <= y < top)
                bins.append("%.0f" % (100.0 * inside / ((x1 - x0) * (top - bottom))))
                x0 = x1
            print("utilization:   band density in %.0f um bins from the west, %%: %s" % (args.bin_um, " ".join(bins)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--outline", action="store_true", help="derive the outline instead of reporting")
    parser.add_argument("--target", type=float, default=48.0)
    parser.add_argument("--shrunk", type=float, default=55.0, help="utilization of the shrunk outline, 0 for none")
    parser.add_argument("--aspect", type=float, default=4.0)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--variant", default="base", choices=["base", "shrink", "lp", "lp_shrink", "fast", "fast_shrink", "compact"])
    parser.add_argument("--bin-um", type=float, default=200.0, help="bin width of the band density, 0 for none")
    parser.add_argument("defs", nargs="*", help="placed or routed DEF files")
    args = parser.parse_args()
    sizes = floorplan_data.lef_sizes()
    return outline(args, sizes) if args.outline else report(args, sizes)


if __name__ == "__main__":
    sys.exit(main())
