#!/usr/bin/env python3
"""Power breakdown of a sign-off power run"""

import argparse
import json
import os
import re
import sys

LANE_UNITS = ["u_loop", "u_derotator", "u_interpolator", "u_correlator", "u_control", "u_windows",
              "u_runs", "u_respreader", "u_records", "u_ring", "u_symbols", "u_gate"]
TOP_UNITS = [("router", "u_sample_router"), ("router", "u_symbol_router"), ("dispatch", "u_dispatch"),
             ("queues", "u_record_queue"), ("APB", "u_apb_regs"), ("APB", "u_core_regs")]
LAYOUT_ROWS = ["layout clock tree", "layout repair buffers", "layout other"]

REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SINK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK"}
QUIET = 0.01


def fail(message):
    print("power_breakdown: FAIL: " + message, file=sys.stderr)
    sys.exit(1)


def progress(message):
    print("power_breakdown: " + message, file=sys.stderr, flush=True)


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat netlist, and its assigns as {left: right}

    Instance names lose the escape, so that they match the power table. Nets keep it.
    """
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    body = text[text.index(";") + 1:]
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            left, right = statement[6:].split("=", 1)
            aliases[left.strip()] = right.strip()
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("wire", "input", "output", "inout", "reg", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            pins[pin] = net.strip()
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances, aliases


def trace_clocks(instances, aliases):
    """Clock network cells, and the root net and nearest clock gate of every clock net"""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = name
    sinks = {}
    for name, (cell, pins) in instances.items():
        if REGISTER.match(cell) or CLOCK_GATE.match(cell) or cell.startswith("RM_"):
            for pin in SINK_PINS & set(pins):
                if pins[pin] and not (CLOCK_GATE.match(cell) and pin == "GATE"):
                    sinks[name] = pins[pin]

    # Walk back from every clock pin through buffers, inverters and clock gates
    network = set()
    clocks = {}
    for net in sinks.values():
        path = []
        while net not in clocks:
            path.append(net)
            if net in aliases:
                net = aliases[net]
                continue
            driver = drivers.get(net)
            cell = instances[driver][0] if driver else ""
            if CLOCK_GATE.match(cell):
                net = instances[driver][1]["CLK"]
            elif BUFFER.match(cell):
                net = instances[driver][1]["A"]
            else:
                clocks[net] = (net, None)
                break
            network.add(driver)
        root, gate = clocks[net]
        for step in reversed(path):
            driver = drivers.get(step)
            if driver and CLOCK_GATE.match(instances[driver][0]):
                gate = driver
            clocks[step] = (root, gate)

    # Note other loads on the clock nets
    loads = set()
    for name, (cell, pins) in instances.items():
        if name not in network and name not in sinks:
            if any(pin not in OUTPUTS and net in clocks for pin, net in pins.items()):
                loads.add(name)
    return network, sinks, clocks, drivers, loads


def read_activity(path):
    """{pin or port: (transitions per second, share of time high)}"""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    """[(instance, cell, internal W, dynamic W, leakage W)] of the per-instance power table"""
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError("%d fields" % len(fields))
                internal, leakage, total = float(fields[2]), float(fields[4]), float(fields[5])
            except ValueError as error:
                fail("%s line %d can't be parsed (%s): %r" % (path, number, error, line.strip()))
            rows.append((fields[0], fields[1], internal, total - leakage, leakage))
    return rows


def unit_of(name):
    """Report row of an instance, by its place in the hierarchy"""
    name = name.replace("/", ".")
    match = re.match(r"(g_lane\[\d+\])\.u_lane\.(\w+)\.", name)
    if match and match.group(2) in LANE_UNITS:
        return "%s %s" % match.groups()
    if match or re.match(r"g_lane\[\d+\]\.u_lane\.", name):
        return name.split(".")[0] + " lane top"
    if re.match(r"g_lane\[\d+\]\.u_reset\.", name) or re.match(r"u_\w*reset\w*\.", name):
        return "resets"
    if re.match(r"g_lane\[\d+\]\.", name):
        return name.split(".")[0] + " spine pipes"
    for group, unit in TOP_UNITS:
        if name.startswith(unit + "."):
            return "%s %s" % (group, unit)
    if "." in name or re.match(r"_\d+_$", name):
        return "top other"
    return None


def row_order(rows):
    lanes = sorted({row.split()[0] for row in rows if row.startswith("g_lane")})
    order = []
    for lane in lanes:
        order += ["%s %s" % (lane, unit) for unit in LANE_UNITS] + [lane + " lane top", lane + " spine pipes"]
    order += ["%s %s" % pair for pair in TOP_UNITS] + ["resets", "top other"] + LAYOUT_ROWS
    return [row for row in order if row in rows]


def analyse(folder, netlist, period_ns):
    with open(os.path.join(folder, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    if netlist is None:
        netlist = os.path.join(folder, "layout", "final.v")
    progress("reading %s" % netlist)
    instances, aliases = read_netlist(netlist)
    network, sinks, clocks, drivers, loads = trace_clocks(instances, aliases)
    progress("reading %s/activity/activity.tcl" % folder)
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    progress("reading %s/power/instances.tsv" % folder)
    rows = read_power(os.path.join(folder, "power", "instances.tsv"))

    roots = {}
    for net in sinks.values():
        roots[clocks[net][0]] = roots.get(clocks[net][0], 0) + 1
    result = {"figures": figures, "loads": len(loads), "network": len(network), "roots": roots,
              "named": sum(1 for name in network if name.startswith(("clkbuf_", "clkload", "sram_clock_delay"))
                           or CLOCK_GATE.match(instances[name][0]))}
    groups = dict.fromkeys(["SRAMs (macros)", "clock network", "registers", "combinational"], 0.0)
    leakage = 0.0
    units = {}
    registers = {}
    macros = {}
    clock_dynamic = {}
    for name, cell, internal, dynamic, leak in rows:
        leakage += leak
        if cell.startswith("RM_"):
            group = "SRAMs (macros)"
            macros[name] = dynamic + leak
        elif name in network:
            group = "clock network"
        elif REGISTER.match(cell):
            group = "registers"
        else:
            group = "combinational"
        groups[group] += dynamic
        unit = unit_of(name)
        if unit is None:
            if name in network:
                unit = LAYOUT_ROWS[0]
            elif BUFFER.match(cell):
                unit = LAYOUT_ROWS[1]
            else:
                unit = LAYOUT_ROWS[2]
        entry = units.setdefault(unit, {"registers": 0, "register": 0.0, "comb": 0.0, "other": 0.0, "toggles": []})
        if group == "registers":
            entry["registers"] += 1
            entry["register"] += dynamic
            registers[name] = (cell, internal, unit)
        elif group == "combinational":
            entry["comb"] += dynamic
        else:
            entry["other"] += dynamic
        if name in network:
            clock_dynamic[name] = dynamic
    result.update(groups=groups, leakage=leakage, units=units)

    # Check the groups against the sign-off total
    total = sum(groups.values()) + leakage
    if abs(total * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail("%s: groups add up to %.3f mW, the sign-off total is %.3f mW" % (folder, total * 1e3, figures["power_mw"]))

    # Take register toggles per cycle of each register's own clock
    toggles = {}
    for name, (cell, power, unit) in registers.items():
        root = clocks[sinks[name]][0] if name in sinks else None
        frequency = activity.get(root, (0.0,))[0] / 2
        q_rate = activity.get(name + ".Q", (None,))[0]
        if q_rate is not None and frequency:
            toggles[name] = q_rate / frequency
            units[unit]["toggles"].append(toggles[name])
    result["missing"] = len(registers) - len(toggles)

    # Take SRAM enables and cycles
    cycles = figures["workload_ns"] / period_ns
    srams = []
    for name in sorted(macros):
        duty = [activity.get("%s.%s" % (name, pin), (0.0, 0.0))[1] for pin in ("A_MEN", "A_WEN", "A_REN")]
        enabled, write, read = [round(share * cycles) for share in duty]
        srams.append((name, duty, enabled, read, write, macros[name]))
    result.update(srams=srams, cycles=cycles)

    # Take clock-pin power from ungated registers whose Q toggles least
    clk_rate = activity["clk"][0]
    still = {}
    quiet = []
    quiet_power = 0.0
    for name, (cell, internal, unit) in registers.items():
        clock_pin = activity.get(name + ".CLK", (0.0,))[0]
        if toggles.get(name, 1.0) < QUIET:
            quiet_power += internal
            if abs(clock_pin - clk_rate) < 1e-3 * clk_rate:
                quiet.append(internal)
                if toggles[name] == 0:
                    still.setdefault(cell, []).append(internal)
    if not quiet:
        fail("%s: no register on clk has a quiet Q" % folder)

    # Share the clk tree and its leaf buffers out over their sinks
    clk_sinks = [name for name, net in sinks.items() if clocks[net][0] == "clk" and name not in network]
    tree = [name for name in network if not CLOCK_GATE.match(instances[name][0])
            and clocks[next(net for pin, net in instances[name][1].items() if pin in OUTPUTS)][0] == "clk"]
    leaves = {drivers[net] for name, net in sinks.items() if drivers.get(net) in network}
    leaves = [name for name in leaves if not CLOCK_GATE.match(instances[name][0])]
    leaf_sinks = sum(1 for net in sinks.values() if drivers.get(net) in leaves)
    gates = []
    for name in sorted(network):
        if CLOCK_GATE.match(instances[name][0]):
            behind = sum(1 for sink, net in sinks.items() if clocks[net][1] == name and sink in registers)
            gates.append((name, activity.get(name + ".GATE", (0.0, 0.0))[1],
                          activity.get(name + ".GCLK", (0.0,))[0] / clk_rate, clock_dynamic.get(name, 0.0), behind))
    result["estimate"] = {
        "still": {cell: (len(values), sum(values) / len(values) * 1e6) for cell, values in still.items()},
        "quiet": (len(quiet), sum(quiet) / len(quiet) * 1e6),
        "quiet_power": quiet_power,
        "quiet_count": sum(1 for name in registers if toggles.get(name, 1.0) < QUIET),
        "registers": len(registers),
        "register_power": groups["registers"],
        "tree_uw": sum(clock_dynamic.get(name, 0.0) for name in tree) / len(clk_sinks) * 1e6,
        "clk_sinks": len(clk_sinks),
        "leaf_uw": sum(clock_dynamic.get(name, 0.0) for name in leaves) / leaf_sinks * 1e6,
        "leaves": len(leaves),
        "gates": gates,
    }
    return result


def main():
    parser = argparse.ArgumentParser(description="Power by group, unit and SRAM of sign-off power runs")
    parser.add_argument("folders", nargs="+", help="sign-off output folders, such as build/power/r11_a")
    parser.add_argument("--labels", nargs="+", help="one label a folder")
    parser.add_argument("--netlists", nargs="+", help="routed netlists, by default each folder's layout/final.v")
    parser.add_argument("--period-ns", type=float, default=8.138, help="clk period of the workload")
    args = parser.parse_args()
    labels = args.labels or [os.path.basename(folder.rstrip("/")) for folder in args.folders]
    netlists = args.netlists or [None] * len(args.folders)
    if len(labels) != len(args.folders) or len(netlists) != len(args.folders):
        fail("give exactly one label and netlist a folder")
    results = [analyse(folder, netlist, args.period_ns) for folder, netlist in zip(args.folders, netlists)]

    # Print power by group
    print("\nPower by group (mW and share of the sign-off total)")
    print("%-26s" % "group" + "".join("%12s %7s" % (label, "%") for label in labels))
    for group in results[0]["groups"]:
        print("%-26s" % group + "".join("%12.3f %6.1f%%" % (r["groups"][group] * 1e3, 100 * r["groups"][group] * 1e3 / r["figures"]["power_mw"])
                                       for r in results))
    print("%-26s" % "leakage, all cells" + "".join("%12.3f %6.1f%%" % (r["leakage"] * 1e3, 100 * r["leakage"] * 1e3 / r["figures"]["power_mw"])
                                                   for r in results))
    print("%-26s" % "sum" + "".join("%12.3f %6.1f%%" % (1e3 * (sum(r["groups"].values()) + r["leakage"]), 100.0) for r in results))
    print("%-26s" % "sign-off power_mw" + "".join("%12.3f %7s" % (r["figures"]["power_mw"], "") for r in results))
    print("Groups hold dynamic power only (internal and switching), and leakage of every cell is its own line.")
    print("The clock network holds the cells found by tracing back from every register, clock gate and macro clock pin")
    print("through buffers, inverters and clock gates to a port: " +
          ", ".join("%s %d cells (%d of them clkbuf_*, sram_clock_delay* or clock gates), %d other loads on clock nets" %
                    (label, r["network"], r["named"], r["loads"]) for label, r in zip(labels, results)) + ".")
    print("Clock roots and their sinks: " + "; ".join(
        "%s %s" % (label, ", ".join("%s %d" % item for item in sorted(r["roots"].items()))) for label, r in zip(labels, results)))
    print("Sign-off's own groups, with leakage: " + "; ".join(
        "%s clock %.3f, sequential %.3f, combinational %.3f, macro %.3f mW" %
        (label, r["figures"]["clock_power_mw"], r["figures"]["sequential_power_mw"],
         r["figures"]["combinational_power_mw"], r["figures"]["macro_power_mw"]) for label, r in zip(labels, results)))

    # Print power by unit
    print("\nPower by unit (mW, dynamic; clk+SRAM holds clock network cells and macros of the unit)")
    print("Q tgl is the mean Q toggles a cycle of the register's clock, quiet the share of registers below %.2f" % QUIET)
    print("%-30s" % "unit" + "".join("  | %-4s %5s %7s %7s %7s %6s %6s" % (label, "regs", "reg", "comb", "clk+SRAM", "Q tgl", "quiet")
                                     for label in labels))
    order = row_order(set().union(*(r["units"] for r in results)))
    empty = {"registers": 0, "register": 0.0, "comb": 0.0, "other": 0.0, "toggles": []}
    for row in order:
        line = "%-30s" % row
        for r in results:
            entry = r["units"].get(row, empty)
            toggles = entry["toggles"]
            mean = "%6.3f" % (sum(toggles) / len(toggles)) if toggles else "%6s" % "-"
            quiet = "%5.0f%%" % (100.0 * sum(1 for t in toggles if t < QUIET) / len(toggles)) if toggles else "%6s" % "-"
            line += "  |      %5d %7.3f %7.3f %8.3f %6s %6s" % (entry["registers"], entry["register"] * 1e3, entry["comb"] * 1e3,
                                                             entry["other"] * 1e3, mean, quiet)
        print(line)
    line = "%-30s" % "all units"
    for r in results:
        units = r["units"].values()
        line += "  |      %5d %7.3f %7.3f %8.3f %6s %6s" % (sum(u["registers"] for u in units), sum(u["register"] for u in units) * 1e3,
                                                         sum(u["comb"] for u in units) * 1e3, sum(u["other"] for u in units) * 1e3, "", "")
    print(line)
    for label, r in zip(labels, results):
        if r["missing"]:
            print("%s: %d registers have no Q activity or clock and are left out of Q tgl" % (label, r["missing"]))

    # Print SRAM enables
    print("\nSRAM enables (duty is the share of cycles high; cycles at %.3f ns over the workload)" % args.period_ns)
    print("%-50s %-4s %6s %6s %6s %8s %8s %8s %8s %9s  %s" %
          ("macro", "rev", "A_MEN", "A_WEN", "A_REN", "enabled", "read", "write", "mW", "pJ/enab", "enabled = read + write"))
    for index, (name, *_) in enumerate(results[0]["srams"]):
        for label, r in zip(labels, results):
            _, duty, enabled, read, write, power = r["srams"][index]
            energy = power * r["figures"]["workload_ns"] * 1e3 / enabled if enabled else 0.0
            holds = "holds" if abs(enabled - read - write) <= 1 else "does not hold (%+d)" % (enabled - read - write)
            print("%-50s %-4s %6.4f %6.4f %6.4f %8d %8d %8d %8.4f %9.2f  %s" %
                  (name, label, duty[0], duty[1], duty[2], enabled, read, write, power * 1e3, energy, holds))
    for label, r in zip(labels, results):
        print("%s: %.1f cycles over %.3f ns" % (label, r["cycles"], r["figures"]["workload_ns"]))

    # Print the per-register clock estimate
    print("\nClock cost of a register (internal power at clk; quiet means Q toggles in under %.0f %% of cycles)" % (100 * QUIET))
    for label, r in zip(labels, results):
        estimate = r["estimate"]
        for cell, (count, power) in sorted(estimate["still"].items()):
            print("%s: %s registers whose Q never toggles: %d, %.3f uW each" % (label, cell, count, power))
        count, pin = estimate["quiet"]
        print("%s: quiet ungated registers: %d, %.3f uW each, taken as the clock-pin power" % (label, count, pin))
        print("%s: quiet registers in all: %d of %d, %.3f mW of the registers' %.3f mW" %
              (label, estimate["quiet_count"], estimate["registers"], estimate["quiet_power"] * 1e3,
               estimate["register_power"] * 1e3))
        print("%s: clk tree buffers %.3f uW a sink over %d sinks, leaf buffers alone %.3f uW a sink (%d leaf buffers)" %
              (label, estimate["tree_uw"], estimate["clk_sinks"], estimate["leaf_uw"], estimate["leaves"]))
        for name, gate_duty, share, power, behind in estimate["gates"]:
            print("%s: clock gate %s passes %.1f %% of clk edges (GATE high %.1f %% of the time) to %d registers, %.3f uW of its own" %
                  (label, name, 100 * share, 100 * gate_duty, behind, power * 1e6))
        print("%s: a register gated with enable share e saves about (1 - e) x %.2f uW (clock pin and leaf buffer share)" %
              (label, pin + estimate["leaf_uw"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
