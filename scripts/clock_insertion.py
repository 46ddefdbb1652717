#!/usr/bin/env python3
"""Compares the clock insertion at the port registers of two layouts."""

import argparse
import re
import sys

PORT = re.compile(r"^clocks: (\w+) port registers of (\w+) (\d+), arrival ([0-9.]+) to ([0-9.]+) ns, mean ([0-9.]+) ns")
ALL = re.compile(r"^clocks: (\w+) (clk|pclk) registers (\d+), insertion ([0-9.]+) to ([0-9.]+) ns, mean ([0-9.]+) ns")


def read_means(path):
    ports, registers = {}, {}
    with open(path) as handle:
        for line in handle:
            found = PORT.match(line)
            if found:
                ports[(found.group(1), found.group(2))] = float(found.group(6))
            found = ALL.match(line)
            if found:
                registers[(found.group(1), found.group(2))] = float(found.group(6))
    return ports, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--band", type=float, default=0.050, help="allowed change of the mean in ns")
    parser.add_argument("--reference", nargs="+", required=True, help="clock reports of the replaced layout")
    parser.add_argument("--revision", nargs="+", required=True, help="clock reports of the new layout")
    args = parser.parse_args()

    # Read both layouts' reports
    reference, revision = {}, {}
    reference_all, revision_all = {}, {}
    for path in args.reference:
        ports, registers = read_means(path)
        reference.update(ports)
        reference_all.update(registers)
    for path in args.revision:
        ports, registers = read_means(path)
        revision.update(ports)
        revision_all.update(registers)

    # Compare each corner and clock
    failures = []
    if not reference:
        failures.append("no port-register line in %s" % " ".join(args.reference))
    for key in sorted(reference):
        corner, clock = key
        if key not in revision:
            failures.append("%s %s has no port-register mean in the new layout's report" % (corner, clock))
            continue
        change = revision[key] - reference[key]
        verdict = "ok" if abs(change) <= args.band + 1e-4 else "MISS"
        print("insertion: %s %s port registers, mean %.3f ns against %.3f ns, %+.3f ns %s"
              % (corner, clock, revision[key], reference[key], change, verdict))
        if key in reference_all and key in revision_all:
            print("insertion: %s %s all registers, mean %.3f ns against %.3f ns, %+.3f ns"
                  % (corner, clock, revision_all[key], reference_all[key], revision_all[key] - reference_all[key]))
        if verdict != "ok":
            failures.append("%s %s port registers moved by %+.3f ns, outside +-%.3f ns" % (corner, clock, change, args.band))
    for failure in failures:
        print("insertion: FAIL %s" % failure)
    print("insertion: %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
