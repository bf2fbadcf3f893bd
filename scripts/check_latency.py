import glob
import os
import re
import sys

# The specification's fixed latencies, in clk_link cycles.
LIMITS = {"nak_to_replay_cycles": 9, "ack_to_release_cycles": 6}


def main():
    folder = sys.argv[1]
    logs = sorted(glob.glob(os.path.join(folder, "run.*.log")))
    if not logs:
        print("FAIL latency: no bench logs run.*.log in %s" % folder)
        return 1

    # A figure counts only from a run that passed. Every figure line must read as a name and a number.
    seen = {name: [] for name in LIMITS}
    faults = []
    for log in logs:
        with open(log, errors="replace") as handle:
            text = handle.read()
        passed = "BENCH PASS" in text and "BENCH FAIL" not in text
        for line in text.splitlines():
            if not line.startswith("FIGURE "):
                continue
            fields = line.split()
            if len(fields) != 3 or not re.fullmatch(r"-?\d+(\.\d+)?", fields[2]):
                faults.append("unread line in %s: %s" % (log, line))
                continue
            if fields[1] not in LIMITS:
                continue
            if not passed:
                faults.append("%s printed by %s, which did not pass" % (fields[1], log))
                continue
            seen[fields[1]].append((float(fields[2]), os.path.basename(log)))

    # VERDICT
    failed = len(faults)
    for name, limit in LIMITS.items():
        if not seen[name]:
            print("FAIL %s: printed by no passing run in %s" % (name, folder))
            failed += 1
            continue
        value, log = max(seen[name])
        ok = value <= limit
        failed += 0 if ok else 1
        print("%s %s: %g cycles at most, limit %d (%d runs, largest in %s)"
              % ("PASS" if ok else "FAIL", name, value, limit, len(seen[name]), log))
        print("FIGURE %s %g" % (name, value))
    for fault in faults:
        print("FAIL " + fault)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
