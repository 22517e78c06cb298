#!/usr/bin/env python3
"""Check the routed delay of every clock-domain crossing against its bound.

nextpnr reports the worst routed path of every pair of unrelated clocks in its critical-path
section. Every such pair must be listed in the crossing table, every listed pair must have a
report line, and the reported delay must be within the bound. The worst path of a pair bounds
every other path of that pair. A bound may not exceed one period of the faster clock of its pair.
"""
import json
import re
import sys


def clock_name(text):
    # "posedge $glbnet$clk_dp" -> "clk_dp"
    if text == "<async>":
        return "<async>"
    name = text.split()[-1]
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_crossings.py report.json crossings.tsv")
    try:
        report = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit(f"check_crossings: cannot read the routed report: {error}")
    if "critical_paths" not in report:
        sys.exit("check_crossings: the report has no critical-path section")

    # crossing table
    rows = []
    for number, line in enumerate(open(sys.argv[2]), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4:
            sys.exit(f"check_crossings: line {number} of the table has {len(fields)} fields")
        rows.append({"from": fields[0], "to": fields[1], "bound": float(fields[2]),
                     "structure": fields[3], "seen": False})

    passed = failed = 0

    # bound every row by one period of the faster clock of its pair, to the table's 0.01 ns
    if "fmax" not in report:
        sys.exit("check_crossings: the report has no fmax section")
    periods = {clock_name(name): 1000.0 / figures["constraint"]
               for name, figures in report["fmax"].items()}
    for row in rows:
        sides = [side for side in (row["from"], row["to"]) if side != "<async>"]
        clocks = [name for name in periods if any(re.fullmatch(side, name) for side in sides)]
        if not clocks:
            print(f"FAIL {row['from']} -> {row['to']}: no constrained clock in the report")
            failed += 1
            continue
        period = min(periods[name] for name in clocks)
        if row["bound"] > period + 0.01:
            print(f"FAIL {row['from']} -> {row['to']}: bound {row['bound']:.2f} ns above one period"
                  f" of the faster clock ({period:.2f} ns)")
            failed += 1

    for path in report["critical_paths"]:
        source, target = clock_name(path["from"]), clock_name(path["to"])
        if source == target:
            continue
        delay = sum(step["delay"] for step in path["path"])
        matches = [row for row in rows
                   if re.fullmatch(row["from"], source) and re.fullmatch(row["to"], target)]
        if not matches:
            print(f"FAIL {source} -> {target}: {delay:.2f} ns, crossing not listed")
            failed += 1
            continue
        bound = min(row["bound"] for row in matches)
        for row in matches:
            row["seen"] = True
        ok = delay <= bound
        print(f"{'ok  ' if ok else 'FAIL'} {source} -> {target}: {delay:.2f} ns, bound {bound:.2f} ns"
              f" ({matches[0]['structure']})")
        passed += ok
        failed += not ok

    for row in rows:
        if not row["seen"]:
            print(f"FAIL {row['from']} -> {row['to']}: no line in the report")
            failed += 1
    print(f"crossings: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
