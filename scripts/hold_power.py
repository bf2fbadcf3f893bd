#!/usr/bin/env python3
"""Power of the hold buffers by class, from a sign-off power table and a hold class table."""
import csv
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_power.py POWER_INSTANCES_TSV HOLD_CLASSES_TSV")
    power_path, classes_path = sys.argv[1:]
    power = {}
    with open(power_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = row
    if not power:
        sys.exit(f"hold_power: no instances in {power_path}")
    totals = {}
    missing = []
    with open(classes_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"]
            found = power.get(name) or power.get(name.replace("\\", ""))
            if found is None:
                missing.append(name)
                continue
            entry = totals.setdefault(row["class"], [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += float(found["internal_w"])
            entry[2] += float(found["switching_w"])
            entry[3] += float(found["leakage_w"])
    if missing:
        sys.exit(f"hold_power: {len(missing)} hold buffers have no power row, first {missing[0]}")
    print("%-12s %8s %12s %12s %12s %12s" % ("class", "buffers", "internal_uW", "switching_uW", "leakage_uW", "total_uW"))
    grand = [0, 0.0, 0.0, 0.0]
    for name in sorted(totals):
        count, internal, switching, leakage = totals[name]
        grand = [grand[0] + count, grand[1] + internal, grand[2] + switching, grand[3] + leakage]
        print("%-12s %8d %12.1f %12.1f %12.1f %12.1f" % (name, count, internal * 1e6, switching * 1e6,
                                                       leakage * 1e6, (internal + switching + leakage) * 1e6))
    print("%-12s %8d %12.1f %12.1f %12.1f %12.1f" % ("total", grand[0], grand[1] * 1e6, grand[2] * 1e6,
                                                   grand[3] * 1e6, (grand[1] + grand[2] + grand[3]) * 1e6))


if __name__ == "__main__":
    main()
