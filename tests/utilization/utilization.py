#!/usr/bin/env python3
"""Utilization at the start, from the floorplan check, and at the end, from the final stage report."""

import argparse
import re
import sys

START = re.compile(r"^(PASS|FAIL) utilization at start ([0-9.]+) % \(target ([0-9.]+) %")
FINAL = re.compile(r"^cell area (\d+) um2, macro area (\d+) um2, utilization ([0-9.]+) % of the core$")


def find(path, pattern, what):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"UTILIZATION FAIL: {what} can't be read ({error})")
    found = [match for match in map(pattern.match, lines) if match]
    if len(found) != 1:
        raise SystemExit(f"UTILIZATION FAIL: {path} holds {len(found)} {what} lines, expected 1")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-log", required=True, help="log of the floorplan check on the final layout")
    parser.add_argument("--final-report", required=True, help="the final stage's report")
    args = parser.parse_args()

    start = find(args.floorplan_log, START, "utilization at start")
    final = find(args.final_report, FINAL, "cell area")
    print(f"start {float(start.group(2)):.2f} % of the core (target {float(start.group(3)):.0f} %, floorplan check {start.group(1)})")
    print(f"final {float(final.group(3)):.1f} % of the core (cells {int(final.group(1)):,} um2, macros {int(final.group(2)):,} um2)")
    if start.group(1) != "PASS":
        print("UTILIZATION FAIL: the floorplan check failed the starting utilization")
        return 1
    print("UTILIZATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
