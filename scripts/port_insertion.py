#!/usr/bin/env python3
"""Port-path slack less the clock insertion change."""

import argparse
import re
import sys

INTERFACES = {"north": "clk", "west": "clk", "south": "clk", "east": "pclk"}
DIRECTIONS = ("input", "output")
CHECKS = {"slow": "setup", "fast": "hold"}

PATH = re.compile(r"^port_slack: (\w+) (\w+) (\w+) (\w+) (\w+) slack (-?[0-9.]+) from (\S+) to (\S+)$")
REFERENCE = re.compile(r"^port_slack: (\w+) reference (\w+) (\S+) arrival (-?[0-9.]+)$")
PORT = re.compile(r"^clocks: (\w+) port registers of (\w+) (\d+), arrival ([0-9.]+) to ([0-9.]+) ns, mean ([0-9.]+) ns")


class InputFault(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputFault("cannot read %s: %s" % (path, error.strerror))


def read_slack(path, corner):
    paths = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or REFERENCE.match(line):
            continue
        found = PATH.match(line)
        if not found:
            raise InputFault("%s:%d is not a port_slack line: %s" % (path, number, line))
        line_corner, interface, direction, check, clock, slack, start, end = found.groups()
        if line_corner != corner or check != CHECKS[corner]:
            raise InputFault("%s:%d is a %s %s line, expected %s %s" % (path, number, line_corner, check, corner, CHECKS[corner]))
        if INTERFACES.get(interface) != clock or direction not in DIRECTIONS:
            raise InputFault("%s:%d names an unknown interface, direction or clock: %s" % (path, number, line))
        if (interface, direction) in paths:
            raise InputFault("%s:%d repeats %s %s" % (path, number, interface, direction))
        paths[(interface, direction)] = (clock, float(slack), start, end)
    for interface in INTERFACES:
        for direction in DIRECTIONS:
            if (interface, direction) not in paths:
                raise InputFault("%s has no %s %s %s path" % (path, interface, direction, CHECKS[corner]))
    print("port_insertion: %d %s paths from %s" % (len(paths), CHECKS[corner], path))
    return paths


def read_insertion(paths):
    means = {}
    for path in paths:
        for number, line in enumerate(read_lines(path), 1):
            if " port registers of " not in line:
                continue
            found = PORT.match(line)
            if not found:
                raise InputFault("%s:%d is not a port-register line: %s" % (path, number, line))
            key = (found.group(1), found.group(2))
            mean = float(found.group(6))
            if key in means and means[key] != mean:
                raise InputFault("%s:%d gives a second %s %s mean" % (path, number, *key))
            means[key] = mean
    for corner in CHECKS:
        for clock in sorted(set(INTERFACES.values())):
            if (corner, clock) not in means:
                raise InputFault("no %s %s port-register mean in %s" % (corner, clock, " ".join(paths)))
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="port_slack output of the slow corner")
    parser.add_argument("--fast", required=True, help="port_slack output of the fast corner")
    parser.add_argument("--reference", nargs="+", required=True, help="clock reports of release 1.1's layout")
    parser.add_argument("--revision", nargs="+", required=True, help="clock reports of the layout")
    parser.add_argument("--require-positive", action="store_true", help="fail on a negative figure")
    args = parser.parse_args()

    # Read slack and insertion of both corners
    try:
        slack = {"slow": read_slack(args.slow, "slow"), "fast": read_slack(args.fast, "fast")}
        reference = read_insertion(args.reference)
        revision = read_insertion(args.revision)
    except InputFault as fault:
        print("FAIL %s" % fault)
        print("port_insertion: FAIL, unusable input")
        return 1

    # Take the insertion change off each path's slack
    print("%-9s %-9s %-6s %-5s %8s %8s %8s  %-7s %s" % ("interface", "direction", "check", "clock", "slack", "d", "figure",
                                                      "verdict", "path"))
    failures = []
    rows = []
    for corner, check in CHECKS.items():
        for interface in INTERFACES:
            for direction in DIRECTIONS:
                clock, value, start, end = slack[corner][(interface, direction)]
                change = round(revision[(corner, clock)] - reference[(corner, clock)], 3)
                figure = round(value - abs(change), 3)
                verdict = "ok"
                if figure < 0:
                    verdict = "FAIL" if args.require_positive else "open"
                rows.append((figure, interface, direction, check))
                print("%-9s %-9s %-6s %-5s %8.3f %+8.3f %8.3f  %-7s %s -> %s"
                      % (interface, direction, check, clock, value, change, figure, verdict, start, end))
                if verdict == "FAIL":
                    failures.append("%s %s %s figure %.3f ns is negative (slack %.3f ns, %s %s insertion moved %+.3f ns)"
                                    % (interface, direction, check, figure, value, corner, clock, change))

    # Report the worst figure
    worst = min(rows)
    opened = sum(1 for row in rows if row[0] < 0)
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        print("port_insertion: FAIL, %d of %d figures negative, worst %.3f ns (%s %s %s)" % (len(failures), len(rows), *worst))
        return 1
    if opened:
        print("port_insertion: %d of %d figures open, worst %.3f ns (%s %s %s)" % (opened, len(rows), *worst))
    else:
        print("port_insertion: PASS, worst figure %.3f ns (%s %s %s)" % worst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
