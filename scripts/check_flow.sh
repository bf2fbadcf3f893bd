#!/bin/bash
# Usage: check_flow.sh STAGE LOG [DRC_REPORT]; PNR holds the place-and-route command line.
set -u
stage=$1
log=$2
drc_report=${3:-}
pending=tb/pending

mkdir -p "$(dirname "$log")"
CHECK_STAGE=$stage $PNR scripts/check_flow.tcl > "$log" 2>&1
status=$?

# ITEMS
# The session's own items, then what only its log shows: SDC names that match nothing.
items=$(grep '^ITEM ' "$log")
unmatched=$(grep -c -E '\[WARNING STA-03[0-9]+\].* not found' "$log")
items+=$'\n'"ITEM unmatched-sdc $([ "$unmatched" -eq 0 ] && echo PASS || echo FAIL) $unmatched names"
if [ -n "$drc_report" ]; then
    if [ -f "$drc_report" ]; then
        markers=$(grep -c -E '^\s*violation type' "$drc_report")
        items+=$'\n'"ITEM router-drc $([ "$markers" -eq 0 ] && echo PASS || echo FAIL) $markers markers"
    else
        items+=$'\n'"ITEM router-drc FAIL no report $drc_report"
    fi
fi

# VERDICT
# A failed item passes the gate only when tb/pending lists it as flow-STAGE-ITEM, so that a row for the
# placed design does not cover the routed one.
failed=0
expected="unconstrained setup-slack macros supplies grid-VDD grid-VSS unmatched-sdc"
for name in $expected; do
    grep -q "^ITEM $name " <<< "$items" || { echo "ITEM $name FAIL not reported"; failed=1; }
done
while read -r _ name verdict detail; do
    [ -z "$name" ] && continue
    if [ "$verdict" = PASS ]; then
        echo "PASS flow-$name: $detail"
    elif [ -f "$pending" ] && grep -q "^flow-$stage-$name[[:space:]]" "$pending"; then
        echo "OPEN flow-$name: $detail (listed in tb/pending as flow-$stage-$name)"
    else
        echo "FAIL flow-$name: $detail"
        failed=1
    fi
done <<< "$items"
if [ $status -ne 0 ]; then
    echo "FAIL flow session ended with exit $status"
    tail -5 "$log"
    failed=1
fi
exit $failed
