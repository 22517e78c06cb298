#!/usr/bin/env python3
"""Timing and utilization summary of a nextpnr report"""
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_summary.py report.json")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"timing_summary: cannot read the report: {error}")
    if "fmax" not in report or "utilization" not in report:
        sys.exit("timing_summary: report has no fmax or utilization section")

    # clocks
    print(f"{'clock':40s} {'achieved':>10s} {'target':>10s}  result")
    failed = 0
    for clock, figures in sorted(report["fmax"].items()):
        achieved = figures["achieved"]
        target = figures["constraint"]
        ok = achieved >= target
        failed += not ok
        print(f"{clock:40s} {achieved:10.2f} {target:10.2f}  {'met' if ok else 'MISSED'}")

    # resources
    print()
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "CLKDIVF",
                 "ECLKSYNCB", "IDDRX71B", "ODDRX71B", "TRELLIS_IO", "DCCA"):
        if kind in report["utilization"]:
            used = report["utilization"][kind]["used"]
            available = report["utilization"][kind]["available"]
            print(f"{kind:14s} {used:7d} / {available:7d}")
    print(f"\n{failed} clocks missed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
