#!/usr/bin/env python3
"""Scan chain table for the shift testbench."""

import argparse
import re
import sys

NUM_CHAINS = 16
CLOCKS = ("clk", "pclk")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"scan shift: {message}")
    sys.exit(1)


def read_chains(path):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report {path} ({error.strerror})")

    chains = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            fail(f"{path}:{number}: chain report line is malformed: {line}")
        index = int(fields[1])
        clock = fields[2]
        length = int(fields[3])
        if index >= NUM_CHAINS:
            fail(f"{path}:{number}: chain report lists chain {index}, outside 0 to {NUM_CHAINS - 1}")
        if index in chains:
            fail(f"{path}:{number}: chain report lists chain {index} twice")
        if clock not in CLOCKS:
            fail(f"{path}:{number}: chain report puts chain {index} on clock {clock}")
        if length < 1:
            fail(f"{path}:{number}: chain report gives chain {index} a length of {length}")
        first = fields[4].replace("\\[", "[").replace("\\]", "]")
        last = fields[5].replace("\\[", "[").replace("\\]", "]")
        chains[index] = (clock, length, first, last)
    if len(chains) != NUM_CHAINS:
        fail(f"chain report {path} lists {len(chains)} chains, not {NUM_CHAINS}")
    return chains


def netlist_instances(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read the netlist {path} ({error.strerror})")
    names = set()
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE):
        names.add(match.group(1).lstrip("\\"))
    return names


def reference(name):
    if SIMPLE_NAME.match(name):
        return f"u_dut.{name}.Q"
    return f"u_dut.\\{name} .Q"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--out", required=True, help="include file for the testbench")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    print(f"scan shift: {NUM_CHAINS} chains in {args.chains}")

    # Check that each chain's end flip-flops exist in the netlist
    names = netlist_instances(args.netlist)
    print(f"scan shift: {len(names)} instances in {args.netlist}")
    for index in range(NUM_CHAINS):
        for end, name in (("first", chains[index][2]), ("last", chains[index][3])):
            if name not in names:
                fail(f"chain {index}'s {end} flip-flop {name} is not in the netlist")

    # Write the table and the taps on each chain's end flip-flops
    lines = [f"// Chain table of {args.chains}", ""]
    lines.append("function automatic int chain_length(int chain);")
    lines.append("    case (chain)")
    for index in range(NUM_CHAINS):
        lines.append(f"        {index}: return {chains[index][1]};")
    lines.append("        default: return 0;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")
    for function, field in (("chain_clock", 0), ("first_name", 2), ("last_name", 3)):
        lines.append(f"function automatic string {function}(int chain);")
        lines.append("    case (chain)")
        for index in range(NUM_CHAINS):
            lines.append(f'        {index}: return "{chains[index][field]}";')
        lines.append('        default: return "";')
        lines.append("    endcase")
        lines.append("endfunction")
        lines.append("")
    for function, field in (("first_q", 2), ("last_q", 3)):
        lines.append(f"function automatic logic {function}(int chain);")
        lines.append("    case (chain)")
        for index in range(NUM_CHAINS):
            lines.append(f"        {index}: return {reference(chains[index][field])};")
        lines.append("        default: return 1'bx;")
        lines.append("    endcase")
        lines.append("endfunction")
        lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"scan shift: chain table written to {args.out}")


if __name__ == "__main__":
    main()
