#!/usr/bin/env python3
"""Slack of the stand-alone constraints against sign-off"""

import json
import re
import sys

TOLERANCE_NS = 0.005
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LINE = re.compile(r"^handoff: (\w+) (\w+) setup worst ([-0-9.eE+]+) ns, hold worst ([-0-9.eE+]+) ns$")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: compare_slack.py REPORT_JSON SESSION_LOG...")
    with open(sys.argv[1]) as text:
        figures = json.load(text)["figures"]
    failed = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'sign-off':>10} {'hand-off':>10} {'diff ps':>8}")
    for path in sys.argv[2:]:
        found = None
        with open(path) as text:
            for line in text:
                match = LINE.match(line.strip())
                if match:
                    found = match.groups()
        if found is None:
            print(f"FAIL {path}: no slack line")
            failed += 1
            continue
        mode, corner, setup, hold = found
        for check, value in (("setup", float(setup)), ("hold", float(hold))):
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            if key not in figures:
                print(f"FAIL {mode} {corner} {check}: sign-off has no figure {key}")
                failed += 1
                continue
            difference = (value - figures[key]) * 1000
            verdict = "ok" if abs(difference) <= TOLERANCE_NS * 1000 else "FAIL"
            if verdict == "FAIL":
                failed += 1
            print(f"{mode:6} {corner:6} {check:6} {figures[key]:10.3f} {value:10.3f} {difference:8.1f} {verdict}")
    print(f"compare_slack: {failed} of {2 * (len(sys.argv) - 2)} figures off by more than {TOLERANCE_NS * 1000:.0f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
