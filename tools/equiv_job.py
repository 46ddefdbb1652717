#!/usr/bin/env python3
"""Writes the equivalence check's inputs and job file for a placed netlist."""

import argparse
import os
import re
import shutil
import sys

SRAMS = os.environ.get("SRAMS", "RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist "
                       "RM_IHPSG13_1P_256x64_c2_bm_bist").split()


def without_scan_outputs(text, top):
    """The netlist with the scan outputs turned into inner wires, as the reference has them removed."""
    header = re.search(r"module\s+%s\s*\((.*?)\);" % top, text, re.S)
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() and p.strip() != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("equiv: the netlist has no 16-bit scan_out output")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="moresca_trk")
    parser.add_argument("--dir", required=True, help="the real folder the check runs in, not a link")
    parser.add_argument("--stages", required=True, help="the synthesis run's stage folder")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--clock-gates", action="store_true", help="the netlist has inferred clock gates")
    args = parser.parse_args()
    work = os.path.realpath(args.dir)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(without_scan_outputs(text, args.top))
    stages = os.path.join(inputs, "stages")
    shutil.rmtree(stages, ignore_errors=True)
    shutil.copytree(os.path.realpath(args.stages), stages)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    libraries = [os.path.join(platform, "sg13g2_stdcell_slow_1p08V_125C.lib")]
    libraries += [os.path.join(sram, name + "_slow_1p08V_125C.lib") for name in SRAMS]
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % path for path in libraries),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'pclk']",
        "constants: {scan_en: 0}",
        "control_rule: off",
        "hints: ['in/stages']",
    ] + (["clock_gates: as_enables"] if args.clock_gates else []) + [
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: report.json",
        "log_file: equiv.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("equiv: job written to %s" % os.path.join(work, "job.yaml"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
