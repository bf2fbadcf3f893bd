#!/bin/bash
# Usage: ci.sh; the README's test command runs it through make ci.
set -u
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -40 "$log_dir/$name.log"
    fi
}

# FUNCTION
# The bench, coverage and mutants need only the sources, so they run beside the flow.
signoff run signoff/sorella_llr.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function \
    > "$log_dir/function.log" 2>&1 &
function_pid=$!

# FLOW AT FULL SIZE
step synth make synth
step equiv-fault make equiv-fault
step place make place route-check
step check-flow-place make check-flow-place
step check-flow-bad make check-flow-bad
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad
step early make early
step route make finish gds
step check-flow-route make check-flow-route
step equiv-routed make equiv-placed PLACED_NETLIST=build/flow/final.v
step readback make readback-bad

# FUNCTION RESULT
wait $function_pid
function_status=$?
tail -25 "$log_dir/function.log"
if [ $function_status -eq 0 ] && grep -q '^SIGNOFF \(PARTIAL\|OPEN\)' "$log_dir/function.log"; then
    passed=$((passed + 1))
    echo "PASS function"
else
    failed=$((failed + 1))
    failures="$failures function"
    echo "FAIL function (exit $function_status)"
fi


# PROJECT CHECKS
step checks make checks CHECK_DB=build/flow/final.odb CLOCK_DB=build/flow/final.odb \
    CHECK_NETLIST=build/flow/final.v CLOCK_SPEF=build/flow/final.spef LATENCY_LOGS=build/signoff/ci_function/bench
step checks-bad make checks-bad CHECK_DB=build/flow/final.odb CLOCK_DB=build/flow/final.odb \
    CHECK_NETLIST=build/flow/final.v

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
