#!/usr/bin/env python3
"""Stand-alone hand-off constraints"""

import re
import sys

USAGE = "usage: standalone_sdc.py PROJECT_SDC ARRIVALS CORNER REVISION COMMIT > OUT_SDC"

HELPER = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)(\s+.*)$")


def read_arrivals(path, corner):
    arrivals = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) != 5 or fields[1] != corner:
                sys.exit(f"standalone_sdc: unreadable line in {path}: {line.rstrip()}")
            clock, _, pin, early, late = fields
            arrivals[clock] = (pin, float(early), float(late))
    if not arrivals:
        sys.exit(f"standalone_sdc: no arrivals in {path}")
    return arrivals


def resolve(direction, bound, budget, arrival):
    # Take the reference pin's arrival on the data path's side, as sign-off
    # does for inputs and outputs alike. Outputs taken on the capture side
    # read their hold 86 ps below sign-off's in the speed grade.
    _, early, late = arrival
    if direction == "input":
        return budget + (late if bound == "max" else early)
    return budget - (late if bound == "max" else early)


def main():
    if len(sys.argv) != 6:
        sys.exit(USAGE)
    sdc_path, arrivals_path, corner, revision, commit = sys.argv[1:]
    arrivals = read_arrivals(arrivals_path, corner)
    references = {}
    out = []
    with open(sdc_path) as text:
        lines = text.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        sys.exit(f"standalone_sdc: {sdc_path} has no title line")
    out.append(f"{lines[0]}, {revision}, {corner} corner, stand-alone")
    out.append("")
    out.append(f"# Written by scripts/standalone_sdc.py from {sdc_path} at commit {commit}.")
    out.append("# Each port delay is its budget moved by the clock arrival at the reference register")
    out.append(f"# of the routed layout at the {corner} corner, which is why every corner has")
    out.append("# its own file. The early arrival is used where the check takes it.")
    for clock in sorted(arrivals):
        pin, early, late = arrivals[clock]
        out.append(f"# {clock}: {pin} early {early:.3f} late {late:.3f} ns")
    for number, line in enumerate(lines[1:], start=2):
        if HELPER.match(line):
            continue
        match = REFERENCE.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                sys.exit(f"standalone_sdc: line {number}: no arrival for clock {clock}")
            references[variable] = clock
            continue
        match = DELAY.match(line)
        if match:
            head, direction, variable, bound, budget, tail = match.groups()
            if variable not in references:
                sys.exit(f"standalone_sdc: line {number}: ${variable} is not a reference")
            clock = references[variable]
            value = resolve(direction, bound, float(budget), arrivals[clock])
            line = f"{head}-clock {clock} -{bound} {value:.3f}{tail}"
        if re.search(r"at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}", line):
            sys.exit(f"standalone_sdc: line {number} still needs the helper: {line}")
        if line.strip() or (out and out[-1].strip()):
            out.append(line)
    out.append("")
    out.append("# Routed clock tree")
    out.append("set_propagated_clock [all_clocks]")
    print("\n".join(out))


if __name__ == "__main__":
    main()
