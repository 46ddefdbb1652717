#!/usr/bin/env python3
"""Enable share of the clock gates in a gate-level workload run"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import CLOCK_GATE, REGISTER, read_netlist, row_order, trace_clocks, unit_of  # noqa: E402

DUT = "moresca_trk_tb.dut."


def progress(message):
    print("enable_share: " + message, file=sys.stderr, flush=True)


def reference(net):
    """Hierarchical reference to a net of the design, or the constant itself"""
    if re.match(r"\d*'[bh]", net):
        return net
    return DUT + net + (" " if net.startswith("\\") else "")


def gates_of(netlist):
    """Clock gates with their pins, root clock and register bits, and every register's gate"""
    progress("reading %s" % netlist)
    instances, aliases = read_netlist(netlist)
    network, sinks, clocks, drivers, loads = trace_clocks(instances, aliases)
    gates = {}
    for name in sorted(network):
        cell, pins = instances[name]
        if CLOCK_GATE.match(cell):
            gates[name] = {"pins": pins, "root": clocks[pins["CLK"]][0], "bits": 0}
    registers = {}
    for name, (cell, pins) in instances.items():
        if REGISTER.match(cell):
            gate = clocks[sinks[name]][1] if name in sinks else None
            registers[name] = gate
            if gate:
                gates[gate]["bits"] += 1
    progress("%d clock gates, %d of %d registers behind them" %
             (len(gates), sum(1 for gate in registers.values() if gate), len(registers)))
    return gates, registers


def write_probe(args):
    gates, registers = gates_of(args.netlist)
    roots = sorted({gate["root"] for gate in gates.values()})
    lines = ["// Clock gate enable counters", "", "module enable_probe;", ""]
    for number, root in enumerate(roots):
        lines += ["    longint edges_%d = 0;" % number,
                  "    always @(posedge %s) edges_%d++;" % (reference(root), number)]
    lines += ["", "    logic   held [%d];" % len(gates),
              "    longint high [%d];" % len(gates),
              "    longint unknown [%d];" % len(gates),
              "    longint passed [%d];" % len(gates), ""]

    # Latch GATE while the root clock is low, as the cell does, so that the count has no race with the edge
    for index, (name, gate) in enumerate(gates.items()):
        root = reference(gate["root"])
        enable = reference(gate["pins"]["GATE"])
        lines += ["    // %s" % name,
                  "    always @(%s or %s) if (%s == 1'b0) held[%d] = %s;" % (root, enable, root, index, enable),
                  "    always @(posedge %s) if (held[%d] === 1'b1) high[%d]++; else if (held[%d] !== 1'b0) unknown[%d]++;" %
                  (root, index, index, index, index),
                  "    always @(posedge %s) passed[%d]++;" % (reference(gate["pins"]["GCLK"]), index)]

    # Print the counts at the end of the run
    lines += ["", "    final begin"]
    for number, root in enumerate(roots):
        lines.append('        $display("ENABLE CLOCK %s %%0d", edges_%d);' % (root, number))
    for index, name in enumerate(gates):
        lines.append('        $display("ENABLE GATE %d %%0d %%0d %%0d", high[%d], unknown[%d], passed[%d]);' %
                     (index, index, index, index))
    lines += ["    end", "", "endmodule", ""]
    os.makedirs(os.path.dirname(os.path.abspath(args.probe)), exist_ok=True)
    with open(args.probe, "w") as handle:
        handle.write("\n".join(lines))
    progress("wrote %s with %d counters on %s" % (args.probe, len(gates), ", ".join(roots)))
    return 0


def report(args):
    gates, registers = gates_of(args.netlist)
    names = list(gates)
    edges = {}
    counts = {}
    with open(args.log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["ENABLE", "CLOCK"]:
                edges[fields[2]] = int(fields[3])
            elif fields[:2] == ["ENABLE", "GATE"]:
                counts[names[int(fields[2])]] = [int(field) for field in fields[3:6]]
    if len(counts) != len(gates) or not all(edges.get(gate["root"]) for gate in gates.values()):
        print("enable_share: FAIL: %s holds %d of %d gate counts and clocks %s" % (args.log, len(counts), len(gates), edges))
        return 1
    for name, gate in gates.items():
        high, unknown, passed = counts[name]
        gate["share"] = high / edges[gate["root"]]
        gate["passed"] = passed / edges[gate["root"]]
        gate["unknown"] = unknown

    # Sum up by the unit of each register
    units = {}
    for name, gate in registers.items():
        entry = units.setdefault(unit_of(name) or "top other", {"registers": 0, "bits": 0, "gates": set(), "share": 0.0, "passed": 0.0})
        entry["registers"] += 1
        if gate:
            entry["bits"] += 1
            entry["gates"].add(gate)
            entry["share"] += gates[gate]["share"]
            entry["passed"] += gates[gate]["passed"]
    print("\nClock gate enable share over the run (%s)" % ", ".join("%s %d edges" % item for item in sorted(edges.items())))
    print("GATE is the bit-weighted share of edges with GATE high, passed the share of edges that reach the registers")
    print("%-30s %6s %6s %6s %7s %7s" % ("unit", "regs", "gated", "gates", "GATE", "passed"))
    for row in row_order(set(units)) + sorted(set(units) - set(row_order(set(units)))):
        entry = units[row]
        if entry["bits"]:
            print("%-30s %6d %6d %6d %6.1f%% %6.1f%%" % (row, entry["registers"], entry["bits"], len(entry["gates"]),
                                                       100 * entry["share"] / entry["bits"], 100 * entry["passed"] / entry["bits"]))
        else:
            print("%-30s %6d %6d %6d %7s %7s" % (row, entry["registers"], 0, 0, "-", "-"))

    # Print the overall figures
    bits = sum(gate["bits"] for gate in gates.values())
    share = sum(gate["bits"] * gate["share"] for gate in gates.values()) / bits
    passed = sum(gate["bits"] * gate["passed"] for gate in gates.values()) / bits
    nested = [name for name, gate in gates.items() if gate["pins"]["CLK"] != gate["root"]]
    print("\nall: %d gates, %d of %d register bits gated, GATE share %.1f %%, passed share %.1f %%" %
          (len(gates), bits, len(registers), 100 * share, 100 * passed))
    print("all: on average %.0f of the %d registers get no clock edge in a cycle" % (bits * (1 - passed), len(registers)))
    print("all: %d gates sit behind another gate, %d gates drive no register" %
          (len(nested), sum(1 for gate in gates.values() if not gate["bits"])))
    print("all: %d gate edges with GATE unknown" % sum(gate["unknown"] for gate in gates.values()))
    if args.gates:
        print("\n%-60s %5s %7s %7s" % ("gate", "bits", "GATE", "passed"))
        for name, gate in gates.items():
            print("%-60s %5d %6.1f%% %6.1f%%" % (name, gate["bits"], 100 * gate["share"], 100 * gate["passed"]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Enable share of the clock gates of a synthesized netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="write the probe module")
    probe.add_argument("netlist")
    probe.add_argument("probe")
    table = commands.add_parser("report", help="read the run's log")
    table.add_argument("netlist")
    table.add_argument("log")
    table.add_argument("--gates", action="store_true", help="list every gate")
    args = parser.parse_args()
    return write_probe(args) if args.command == "probe" else report(args)


if __name__ == "__main__":
    sys.exit(main())
