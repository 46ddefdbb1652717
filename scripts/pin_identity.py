#!/usr/bin/env python3
"""Compares the signal pins of the two revisions in the chip's frame.

The north edge of both revisions lies at the same place in the chip, so a pin of
the second revision is raised by the strip before it is compared. North, west and
east pins must keep their position, layer and shape exactly. South pins must keep
their x position, layer and shape, and lie on the new south edge. Every kept pin
must lie on a routing track of its layer in both revisions.

With --order the outlines differ, as for a derivative with an outline of its
own: each pin must keep its edge, layer and shape, each edge must keep its
order, and every pin must lie on a track of its layer.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_data  # noqa: E402

TOLERANCE = 0.0005
EDGE = 1.0
# Tracks of flow/tracks.tcl, from the die origin: Metal3 runs along x, Metal4 along y
TRACK_PITCH = {"Metal3": ("y", 0.42), "Metal4": ("x", 0.48)}


def edge_of(pin, die):
    if pin["y"] > die[3] - EDGE:
        return "north"
    if pin["y"] < EDGE:
        return "south"
    if pin["x"] < EDGE:
        return "west"
    if pin["x"] > die[2] - EDGE:
        return "east"
    return "inside"


def on_track(pin):
    axis, pitch = TRACK_PITCH.get(pin["layer"], (None, None))
    if axis is None:
        return False
    steps = pin[axis] / pitch
    return abs(steps - round(steps)) * pitch < TOLERANCE


def signal_pins(layout):
    return {name: pin for name, pin in layout.pins.items() if pin is None or pin["use"] not in ("POWER", "GROUND")}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("first", help="DEF of the first revision")
    parser.add_argument("second", help="DEF of the second revision")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--same-outline", action="store_true", help="both layouts have the same outline")
    parser.add_argument("--order", action="store_true", help="compare edges, layers and order only")
    args = parser.parse_args()

    settings = floorplan_data.read_settings(args.config, "base")
    strip = 0.0 if args.same_outline or args.order else settings["SHRINK_UM"]
    first = floorplan_data.Def(args.first)
    second = floorplan_data.Def(args.second)
    failures = []
    print("pins: first revision die %.2f x %.2f um, second %.2f x %.2f um, strip %.2f um" %
          (first.die[2], first.die[3], second.die[2], second.die[3], strip))

    # Check the outlines
    if args.order:
        pass
    elif abs(first.die[2] - second.die[2]) > TOLERANCE:
        failures.append("die widths differ: %.3f and %.3f um" % (first.die[2], second.die[2]))
    if not args.order and abs(first.die[3] - second.die[3] - strip) > TOLERANCE:
        failures.append("die heights differ by %.3f um, not the strip of %.3f um" %
                        (first.die[3] - second.die[3], strip))
    lift = first.die[3] - second.die[3]

    # Check that both revisions have the same ports
    pins_first = signal_pins(first)
    pins_second = signal_pins(second)
    for name in sorted(set(pins_first) ^ set(pins_second)):
        failures.append("port %s is in only one revision" % name)

    # Compare each pin in the chip's frame
    counts = {}
    for name in sorted(set(pins_first) & set(pins_second)):
        a, b = pins_first[name], pins_second[name]
        if a is None or b is None:
            failures.append("port %s is not placed in both revisions" % name)
            continue
        edge = edge_of(a, first.die)
        counts[edge] = counts.get(edge, 0) + 1
        if edge_of(b, second.die) != edge:
            failures.append("port %s moves from the %s edge to the %s edge" % (name, edge, edge_of(b, second.die)))
            continue
        if edge == "inside":
            failures.append("port %s is not on an edge" % name)
            continue
        if a["layer"] != b["layer"] or a["orient"] != b["orient"]:
            failures.append("port %s changes from %s %s to %s %s" % (name, a["layer"], a["orient"],
                                                                      b["layer"], b["orient"]))
        size_a = (a["shape"][2] - a["shape"][0], a["shape"][3] - a["shape"][1])
        size_b = (b["shape"][2] - b["shape"][0], b["shape"][3] - b["shape"][1])
        if max(abs(p - q) for p, q in zip(size_a, size_b)) > TOLERANCE:
            failures.append("port %s changes size from %.3f x %.3f to %.3f x %.3f um" % ((name,) + size_a + size_b))
        chip_y = b["y"] if edge == "south" else b["y"] + lift
        if args.order:
            pass
        elif abs(a["x"] - b["x"]) > TOLERANCE or abs(a["y"] - chip_y) > TOLERANCE:
            failures.append("port %s moves from (%.3f, %.3f) to (%.3f, %.3f) um in the chip's frame" %
                            (name, a["x"], a["y"], b["x"], chip_y))
        for revision, pin in (("first", a), ("second", b)):
            if not on_track(pin):
                failures.append("port %s of the %s revision is off the %s tracks at (%.3f, %.3f) um" %
                                (name, revision, pin["layer"], pin["x"], pin["y"]))

    # Check the pins' order along the south edge, or along every edge with --order
    for edge in ("north", "south", "west", "east") if args.order else ("south",):
        along = "x" if edge in ("north", "south") else "y"
        kept = [n for n in pins_first if pins_first[n] and edge_of(pins_first[n], first.die) == edge]
        order_first = sorted(kept, key=lambda n: pins_first[n][along])
        order_second = sorted(kept, key=lambda n: pins_second[n][along] if pins_second.get(n) else 0.0)
        if order_first != order_second:
            moved = next(a for a, b in zip(order_first, order_second) if a != b)
            failures.append("the %s pins change their order, first at %s" % (edge, moved))

    print("pins: %s" % ", ".join("%d %s" % (counts[e], e) for e in sorted(counts)))
    for failure in failures:
        print("pins: FAIL %s" % failure)
    if failures:
        print("pins: %d differences" % len(failures))
        return 1
    if args.order:
        print("pins: PASS, %d signal pins on the same edges and layers, in the same order and on their tracks"
              % sum(counts.values()))
    else:
        print("pins: PASS, %d signal pins identical in the chip's frame and on their tracks" % sum(counts.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
