#!/usr/bin/env python3
"""Stand-in for nextpnr-ecp5"""
import json
import math
import os
import re
import sys


def example(pattern):
    """Return one clock name that the crossing table's pattern matches."""
    def sequence(index):
        text = ""
        while index < len(pattern) and pattern[index] not in "|)":
            char = pattern[index]
            if char == "\\":
                piece, index = pattern[index + 1], index + 2
            elif char == "[":
                end = pattern.index("]", index + 2)
                piece, index = pattern[index + 1], end + 1
            elif char == "(":
                index += 3 if pattern.startswith("?:", index + 1) else 1
                piece, index = sequence(index)
                while pattern[index] == "|":
                    _, index = sequence(index + 1)
                index += 1
            elif char == ".":
                piece, index = "x", index + 1
            else:
                piece, index = char, index + 1
            if index < len(pattern) and pattern[index] in "?*":
                piece, index = "", index + 1
            elif index < len(pattern) and pattern[index] == "+":
                index += 1
            text += piece
        return text, index

    name = sequence(0)[0]
    if not re.fullmatch(pattern, name):
        sys.exit(f"nextpnr stub: no clock name found for the pattern {pattern}")
    return name


def arguments():
    options = {}
    words = sys.argv[1:]
    for index, word in enumerate(words):
        if word.startswith("--") and index + 1 < len(words) and not words[index + 1].startswith("--"):
            options[word[2:]] = words[index + 1]
    return options


def main():
    options = arguments()
    mode = os.environ.get("NEXTPNR_STUB_MODE", "routed")
    for needed in ("json", "lpf", "report", "log"):
        if needed not in options:
            sys.exit(f"nextpnr stub: no --{needed} option")

    # record the call
    calls = os.environ.get("NEXTPNR_STUB_CALLS")
    if calls:
        with open(calls, "a") as handle:
            handle.write(" ".join(sys.argv[1:]) + "\n")

    # one path per row of the crossing table
    rows = []
    for line in open("constraints/crossings.tsv"):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        rows.append((fields[0], fields[1], float(fields[2])))
    pairs = [(example(source), example(target), bound) for source, target, bound in rows]

    # constrain each clock to the widest bound of its rows, so that every bound is within a period
    clocks = sorted({name for pair in pairs for name in pair[:2] if name != "<async>"})
    frequency = {}
    for clock in clocks:
        bounds = [bound for source, target, bound in rows
                  if re.fullmatch(source, clock) or re.fullmatch(target, clock)]
        frequency[clock] = math.floor(99900.0 / max(bounds)) / 100

    def net(name):
        return "<async>" if name == "<async>" else "posedge $glbnet$" + name

    def path(source, target, delay):
        return {"from": net(source), "to": net(target),
                "path": [{"type": "clk-to-q", "delay": delay * 0.3},
                         {"type": "routing", "delay": delay * 0.7}]}

    critical = [path(clock, clock, 2.0) for clock in clocks]
    for number, (source, target, _) in enumerate(pairs):
        bound = min(limit for pattern_source, pattern_target, limit in rows
                    if re.fullmatch(pattern_source, source) and re.fullmatch(pattern_target, target))
        slow = mode == "slow_crossing" and number == 0
        critical.append(path(source, target, bound + 1.0 if slow else bound / 2))

    # report and log
    report = {
        "critical_paths": critical,
        "fmax": {"$glbnet$" + clock: {"achieved": 2 * frequency[clock], "constraint": frequency[clock]}
                 for clock in clocks},
        "utilization": {"TRELLIS_COMB": {"used": 1000, "available": 83640},
                        "TRELLIS_FF": {"used": 800, "available": 83640}},
    }
    with open(options["report"], "w") as handle:
        json.dump(report, handle, indent=1)
    log = ["Info: Device utilisation:", "Info: Routing complete.", "Info: Router1 time 0.01s"]
    for clock in clocks:
        log.append(f"Info: Max frequency for clock '$glbnet${clock}': {2 * frequency[clock]:.2f} MHz"
                   f" (PASS at {frequency[clock]:.2f} MHz)")
    if mode == "hold":
        log += ["Info: 1 Hold/min time violations (showing 10 worst paths):",
                "",
                f"ERROR: Hold/min time violation for clock '$glbnet${clocks[0]}':",
                "Info:       type curr  total name",
                "Info:   clk-skew -0.81 -0.81 Net clock (60,41) -> (61,12)",
                "Info:   clk-to-q  0.52 -0.29 Source stage_q_TRELLIS_FF_Q.Q",
                "Info:       hold  0.00 -0.29 Source stage_d_TRELLIS_FF_Q.DI"]
    log.append("Info: Program finished normally.")
    if mode == "error":
        log = ["Info: Device utilisation:", "ERROR: failed to route"]
    with open(options["log"], "w") as handle:
        handle.write("\n".join(log) + "\n")
    for kind in ("write", "textcfg"):
        if kind in options:
            with open(options[kind], "w") as handle:
                handle.write("{}\n" if kind == "write" else ".device LFE5U-85F\n")
    print(f"nextpnr stub: {len(critical)} paths, {len(clocks)} clocks, mode {mode}")
    return 1 if mode == "error" else 0


if __name__ == "__main__":
    sys.exit(main())
