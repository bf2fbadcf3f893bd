#!/bin/bash
set -u
log=$1
shift
mkdir -p "$(dirname "$log")"

# RUN
timeout 600 "$@" > "$log" 2>&1
status=$?

# VERDICT
# The harness prints one figure line and one verdict line. Anything else, or a simulator that
# failed to run, fails the check.
figure=$(grep -E "^FIGURE reset_unknown_samples [0-9]+ of [0-9]+$" "$log")
ports=$(grep -E "^UNKNOWN PORTS" "$log" | sed -e "s/^UNKNOWN PORTS *//")
grep -E "^UNKNOWN cycle" "$log" | head -3
if [ -z "$figure" ]; then
    tail -20 "$log"
    echo "FAIL reset: no figure in $log (simulator exit $status)"
    exit 1
fi
echo "$figure"
if [ $status -eq 0 ] && grep -qx "RESET CHECK PASS" "$log" && [ -z "$ports" ]; then
    echo "PASS reset: every control output known after reset"
    exit 0
fi
echo "FAIL reset: unknown after reset: ${ports:-none listed} (simulator exit $status)"
exit 1
