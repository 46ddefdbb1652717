#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_data  # noqa: E402

# Ring SRAMs a lane: a pair of narrow ones, or one wide one in the compact derivative
RINGS = {"RM_IHPSG13_1P_512x32_c2_bm_bist": 2, "RM_IHPSG13_1P_512x64_c2_bm_bist": 1}
SYMBOLS = "RM_IHPSG13_1P_512x16_c2_bm_bist"
QUEUE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SAMPLE_GAP = 370.0
STRIP = 191.34
TOLERANCE = 0.01
COLUMN_SHARE = 85.0
LANE = re.compile(r"lane[^0-9.]*\[?([0-9]+)\\?\]?\.u_lane")
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")
SIDES = [("north", "Metal4", r"smp_"), ("south", "Metal4", r"est_"),
         ("west", "Metal3", r"(dsc|sym)_"),
         ("east", "Metal3", r"(p\w+|clk|rst_n|test_mode|scan_\w+)(\[\d+\])?$")]


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def utilization(args, layout, settings, sizes, checks):
    shrunk = "shrink" in settings["variant"]
    core = settings["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    change = floorplan_data.scan_area_change(sizes)
    cells = floorplan_data.netlist_cells(args.netlist)
    standard = sum(sizes[m][0] * sizes[m][1] + change.get(m, 0.0) for m in cells if m.startswith("sg13g2_"))
    macros = sum(sizes[m][0] * sizes[m][1] for m, *_ in layout.components.values() if m.startswith("RM_"))
    value = 100.0 * (standard + macros) / core_area
    if settings["variant"] == "compact":
        target, band = 60.0, 1.0
    else:
        target, band = (55.0, 0.5) if shrunk else (48.0, 1.0)
    width, height = core[2] - core[0], core[3] - core[1]
    print("check: core %.2f x %.2f um (%.2f:1), scan netlist %.0f um2, macros %.0f um2" %
          (width, height, width / height, standard, macros))
    if args.drop_in:
        print("check: utilization %.2f %% in the outline frozen at %.1f %%, reported only" % (value, target))
    else:
        print("check: utilization %.2f %% against %.1f +- %.1f %%" % (value, target, band))
        checks.expect(abs(value - target) <= band,
                      "utilization %.2f %% is outside %.1f +- %.1f %%" % (value, target, band))

    # The first outline is about 4:1, and the strip taken off the second raises it by 55/48
    aspect = 4.0 * (55.0 / 48.0 if shrunk else 1.0)
    print("check: aspect ratio %.2f:1 against %.2f +- 0.25" % (width / height, aspect))
    checks.expect(abs(width / height - aspect) <= 0.25,
                  "aspect ratio %.2f:1 is outside %.2f +- 0.25" % (width / height, aspect))


def outline(layout, settings, checks):
    die = settings["die"]
    same = all(abs(a - b) < TOLERANCE for a, b in zip(layout.die, die))
    print("check: die %.2f x %.2f um" % (layout.die[2], layout.die[3]))
    checks.expect(same, "die %s differs from the settings' %s" % (layout.die, die))


# A drop-in revision keeps the die and the rows of the layout that it replaces
def drop_in(layout, reference_path, checks):
    reference = floorplan_data.Def(reference_path)
    print("check: drop-in for %s, die %.2f x %.2f um, rows %.2f %.2f %.2f %.2f um" %
          ((reference_path, reference.die[2], reference.die[3]) + reference.rows))
    checks.expect(all(abs(a - b) < TOLERANCE for a, b in zip(layout.die, reference.die)),
                  "die %s differs from the replaced layout's %s" % (layout.die, reference.die))
    checks.expect(layout.rows and all(abs(a - b) < TOLERANCE for a, b in zip(layout.rows, reference.rows)),
                  "rows span %s, the replaced layout's %s" % (layout.rows, reference.rows))


def macros(layout, settings, sizes, checks, legal):
    core = settings["core"]
    centre = (core[0] + core[2]) / 2
    halo = settings["halo"]
    found = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        if not master.startswith("RM_"):
            continue
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        found[name] = (master, status, orient, box)
        checks.expect(status == "FIXED", "macro %s is %s, not fixed" % (name, status))
        checks.expect(core[0] - TOLERANCE <= box[0] and box[2] <= core[2] + TOLERANCE,
                      "macro %s leaves the core" % name)
        if master in RINGS:
            checks.expect(orient == "R0", "ring SRAM %s is %s, not R0" % (name, orient))
            checks.expect(abs(box[3] - core[3]) < TOLERANCE, "ring SRAM %s is not flush with the north edge" % name)
            checks.expect(box[2] <= centre - SAMPLE_GAP / 2 + TOLERANCE or box[0] >= centre + SAMPLE_GAP / 2 - TOLERANCE,
                          "ring SRAM %s enters the sample gap at the die centre" % name)
        else:
            checks.expect(orient == "MX", "SRAM %s is %s, not MX" % (name, orient))
            checks.expect(abs(box[1] - core[1]) < TOLERANCE, "SRAM %s is not flush with the south edge" % name)
    counts = {m: sum(1 for v in found.values() if v[0] == m) for m in list(RINGS) + [SYMBOLS, QUEUE]}
    counts = {m: n for m, n in counts.items() if n or m not in RINGS}
    print("check: %d macros: %s" % (len(found), ", ".join("%d %s" % (n, m) for m, n in counts.items())))
    rings = [m for m in RINGS if m in counts]
    checks.expect(len(rings) == 1 and counts[rings[0]] == RINGS[rings[0]] * counts[SYMBOLS] and counts[QUEUE] == 2,
                  "macro counts %s do not fit the lanes" % counts)
    records = [v for k, v in found.items() if v[0] == QUEUE and re.search("rec", k, re.I)]
    seeds = [v for k, v in found.items() if v[0] == QUEUE and not re.search("rec", k, re.I)]
    if checks.expect(len(records) == 1 and len(seeds) == 1, "expected one record and one seed queue"):
        record_box, seed_box = records[0][3], seeds[0][3]
        checks.expect(abs((record_box[0] + record_box[2]) / 2 - centre) < 1.0, "record queue is not at the centre")
        checks.expect(abs(seed_box[0] - core[0]) < TOLERANCE, "seed queue is not at the west end")
    names = sorted(found)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = found[first][3], found[second][3]
            checks.expect(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                          "macros %s and %s overlap" % (first, second))

    # Keep-outs: a hard blockage over each macro and its halo, and no cell inside
    for name, (master, status, orient, box) in found.items():
        want = (max(box[0] - halo[0], core[0]), max(box[1] - halo[1], core[1]),
                min(box[2] + halo[0], core[2]), min(box[3] + halo[1], core[3]))
        covered = any(all(abs(a - b) < TOLERANCE for a, b in zip(want, blockage)) for blockage in layout.blockages)
        checks.expect(covered, "macro %s has no %.0f um placement keep-out" % (name, halo[0]))
    inside = 0
    for name, (master, status, x, y, orient) in layout.components.items():
        if master.startswith("RM_") or status != "PLACED":
            continue
        for master_box in (v[3] for v in found.values()):
            if master_box[0] - halo[0] + 1 < x < master_box[2] + halo[0] - 1 and \
                    master_box[1] - halo[1] + 1 < y < master_box[3] + halo[1] - 1:
                inside += 1
                break
    print("check: %d keep-outs, %d cell origins inside them%s" % (len(layout.blockages), inside,
                                                              "" if legal else " before legalization"))
    if legal:
        checks.expect(inside == 0, "%d cells are placed inside macro keep-outs" % inside)
    return found


def pins(layout, settings, found, checks):
    core, die = settings["core"], settings["die"]
    kept_bottom = core[3] - (settings["CORE_HEIGHT_UM"] - settings["SHRINK_UM"]) + STRIP + settings["halo"][1]
    kept_top = core[3] - STRIP - settings["halo"][1]
    placed = 0
    for name, pin in sorted(layout.pins.items()):
        if not checks.expect(pin is not None, "port %s is not placed" % name):
            continue
        if pin["use"] in ("POWER", "GROUND"):
            checks.expect(pin["layer"] == "TopMetal1", "supply pin %s is on %s" % (name, pin["layer"]))
            continue
        placed += 1
        side = {"west": pin["x"] < TOLERANCE + 1.0, "east": pin["x"] > die[2] - 1.0 - TOLERANCE,
                "south": pin["y"] < 1.0 + TOLERANCE, "north": pin["y"] > die[3] - 1.0 - TOLERANCE}
        rule = next((r for r in SIDES if re.match(r[2], name)), None)
        if not checks.expect(rule is not None, "port %s has no side in the plan" % name):
            continue
        edge, layer, _ = rule
        checks.expect(side[edge], "port %s is not on the %s edge" % (name, edge))
        checks.expect(pin["layer"] == layer, "port %s is on %s, not %s" % (name, pin["layer"], layer))
        if edge in ("west", "east"):
            checks.expect(kept_bottom <= pin["y"] <= kept_top,
                          "port %s at y %.2f is outside the band %.2f to %.2f that both outlines keep"
                          % (name, pin["y"], kept_bottom, kept_top))
        else:
            strip = [v[3] for v in found.values() if (edge == "north") == (v[0] in RINGS)]
            checks.expect(not any(b[0] <= pin["x"] <= b[2] for b in strip),
                          "port %s lies in front of a macro on the %s edge" % (name, edge))
    print("check: %d signal pins checked, west and east held to y %.2f to %.2f" % (placed, kept_bottom, kept_top))


def columns(layout, settings, sizes, checks):
    core, halo = settings["core"], settings["halo"]
    lanes = sum(1 for m, *_ in layout.components.values() if m == SYMBOLS)
    if lanes == 0:
        checks.expect(False, "no symbol SRAM, so the lane columns are unknown")
        return
    column = (core[2] - core[0]) / lanes
    bottom, top = core[1] + STRIP + halo[1], core[3] - STRIP - halo[1]
    own = [0.0] * lanes
    total = [0.0] * lanes
    band = [0.0] * lanes
    for name, (master, status, x, y, orient) in layout.components.items():
        if not master.startswith("sg13g2_") or master.startswith(PHYSICAL):
            continue
        area = sizes[master][0] * sizes[master][1]
        inside = min(int((x - core[0]) // column), lanes - 1)
        if bottom <= y < top:
            band[inside] += area
        found = LANE.search(name)
        if found and int(found.group(1)) < lanes:
            lane = int(found.group(1))
            total[lane] += area
            own[lane] += area if inside == lane else 0.0

    # Each lane's cells must lie in the column under its ring SRAMs
    for lane in range(lanes):
        share = 100.0 * own[lane] / total[lane] if total[lane] else 0.0
        print("check: lane %d column x %.0f to %.0f um holds %.1f %% of the lane's cell area, band density %.1f %%"
              % (lane, core[0] + lane * column, core[0] + (lane + 1) * column, share,
                 100.0 * band[lane] / (column * (top - bottom))))
        checks.expect(share >= COLUMN_SHARE, "lane %d has only %.1f %% of its cell area in its own column, under %.0f %%"
                      % (lane, share, COLUMN_SHARE))


def layers(layout, settings, checks):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    checks.expect(settings["min_layer"] in order, "lowest routing layer %s is not Metal1 to Metal5" % settings["min_layer"])
    checks.expect(settings["max_layer"] == "Metal5", "highest routing layer is %s, not Metal5" % settings["max_layer"])
    checks.expect("TopMetal2" not in layout.special_layers, "the power grid uses TopMetal2")
    checks.expect("TopMetal1" in layout.special_layers, "the power grid has no TopMetal1")
    print("check: signals %s to %s, grid on %s" % (settings["min_layer"], settings["max_layer"],
                                                   ", ".join(sorted(layout.special_layers))))


def chains(layout, settings, report, checks):
    listed = {}
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                listed[int(fields[1])] = (fields[2], int(fields[3]))
    count = settings["chains"]
    checks.expect(sorted(listed) == list(range(count)), "the report lists chains %s, not 0 to %d" % (sorted(listed), count - 1))
    domains = {}
    for index, (clock, length) in listed.items():
        domains.setdefault(clock, []).append(length)
    checks.expect(set(domains) == {"clk", "pclk"}, "chains cover clocks %s, not clk and pclk" % sorted(domains))
    for clock, lengths in sorted(domains.items()):
        spread = max(lengths) - min(lengths)
        print("check: %d chains on %s, %d to %d flip-flops" % (len(lengths), clock, min(lengths), max(lengths)))
        checks.expect(spread <= 1, "chains on %s are unbalanced (%d to %d)"
                      % (clock, min(lengths), max(lengths)))

    # Trace each chain through the placed netlist
    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of[connection] = net
    masters = {name: value[0] for name, value in layout.components.items()}
    def next_links(start):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found, queue, seen = [], [start], set()
        while queue:
            net = queue.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for component, pin in layout.nets.get(net, []):
                master = masters.get(component, "")
                if component == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SCD" and master.startswith("sg13g2_sdf"):
                    found.append((component, "SCD"))
                elif pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    queue.append(net_of.get((component, "X")))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    queue.append(net_of.get((component, "Y")))
        return found

    for index in range(count):
        net = net_of.get(("PIN", "scan_in[%d]" % index))
        flops = []
        reached = False
        for _ in range(100000):
            links = next_links(net)
            if ("PIN", "scan_out[%d]" % index) in links:
                reached = True
                break
            if len(links) != 1 or links[0][0] == "PIN" or links[0][0] in flops:
                break
            flops.append(links[0][0])
            net = net_of.get((links[0][0], "Q"))
        if not checks.expect(reached, "chain %d does not reach scan_out[%d] from scan_in[%d] (%d flip-flops traced)"
                             % (index, index, index, len(flops))):
            continue
        checks.expect(len(flops) == listed.get(index, ("", -1))[1],
                      "chain %d holds %d flip-flops, the report says %s" % (index, len(flops), listed.get(index)))
        if flops:
            last = flops[-1]
            loads = [c for c in layout.nets.get(net_of.get((last, "Q")), []) if c[0] not in (last, "PIN")]
            checks.expect(len(loads) != 1 or loads[0][1] != "D",
                          "chain %d ends on %s, which feeds only %s" % (index, last, loads))
    print("check: %d chains traced from scan_in to scan_out" % count)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--variant", default="base", choices=["base", "shrink", "lp", "lp_shrink", "lp_eco", "lp_shrink_eco", "fast", "fast_shrink", "compact"])
    parser.add_argument("--drop-in", help="routed DEF of the layout that this one replaces")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that the flow placed")
    parser.add_argument("--chains", required=True, help="the stitching step's chain report")
    parser.add_argument("--legal", action="store_true", help="the placement is legal, so no cell may lie in a keep-out")
    args = parser.parse_args()
    checks = Checks()
    print("check: reading %s" % args.def_file)
    settings = floorplan_data.read_settings(args.config, args.variant)
    layout = floorplan_data.Def(args.def_file)
    sizes = floorplan_data.lef_sizes()
    outline(layout, settings, checks)
    if args.drop_in:
        drop_in(layout, args.drop_in, checks)
    utilization(args, layout, settings, sizes, checks)
    found = macros(layout, settings, sizes, checks, args.legal)
    pins(layout, settings, found, checks)
    columns(layout, settings, sizes, checks)
    layers(layout, settings, checks)
    chains(layout, settings, args.chains, checks)
    for failure in checks.failures:
        print("FAIL %s" % failure)
    print("check: %s, %d failures" % ("floorplan and scan targets met" if not checks.failures else "targets missed",
                                      len(checks.failures)))
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
