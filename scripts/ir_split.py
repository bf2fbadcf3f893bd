#!/usr/bin/env python3
"""Tabulate the IR-drop split written by scripts/ir_split.tcl.

Reads the voltage files of levels 0 to 6 for each net and prints, for each region of the core, the
worst drop at each level and the share of each group of layers. Regions: the trace register strips
(instances of u_trace_pipe), the SRAM pin channels (each link's replay and merge registers) and the
rest of the core. Fails on a missing or unreadable file.
"""
import csv
import sys

LEVELS = ["as drawn", "M8-M9 ideal", "+M7", "+M6", "+M5", "+V2-V4, M3, M4", "+M2"]
GROUPS = ["bump to M8 (M9, M8, V8)", "M7 and V7", "M6 and V6", "M5 and V5",
          "via stack M2 to M5 (V2-V4, M3, M4)", "M2 rails and V1", "M1 rails"]


def region(name):
    if "u_trace_pipe" in name:
        return "trace strips"
    if ".u_replay_ram." in name or ".u_merge." in name:
        return "SRAM channels"
    return "rest of core"


def worst(path, net):
    result = {}
    with open(path) as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            volts = float(row["Voltage"])
            drop = 0.7 - volts if net == "VDD" else volts
            key = region(row["Instance"])
            where = (row["Instance"], row["X location"], row["Y location"])
            if key not in result or drop > result[key][0]:
                result[key] = (drop, where)
            if "all" not in result or drop > result["all"][0]:
                result["all"] = (drop, where)
    if not result:
        sys.exit(f"ir_split: no rows in {path}")
    return result


def main():
    folder = sys.argv[1]
    for net in ("VDD", "VSS"):
        levels = [worst(f"{folder}/{net}.level{i}.csv", net) for i in range(7)]
        print(f"{net}: worst drop in mV by region, and the share of each layer group")
        for key in ("all", "trace strips", "SRAM channels", "rest of core"):
            drops = [level[key][0] * 1000 for level in levels]
            print(f"  {key}: {drops[0]:.1f} mV as drawn at {levels[0][key][1]}")
            for i, group in enumerate(GROUPS):
                share = drops[i] - (drops[i + 1] if i + 1 < len(drops) else 0.0)
                print(f"    {group:38s} {share:6.2f} mV")


if __name__ == "__main__":
    main()
