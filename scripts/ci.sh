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

# Deliberate bugs on copies of the RTL, each of which the bench must catch, and the bench runs too long
# for sign-off.
make bench-bad > "$log_dir/bench-bad.log" 2>&1 &
bench_bad_pid=$!
make bench-long > "$log_dir/bench-long.log" 2>&1 &
bench_long_pid=$!

# FLOW AT FULL SIZE
step synth make synth
step equiv-fault make equiv-fault
step place make place route-check
step check-flow-place make check-flow-place
step check-flow-bad make check-flow-bad
step check-floorplan make check-floorplan
step check-floorplan-bad make check-floorplan-bad

# The early sign-off of the placed DEF runs beside the route. It calls signoff directly, because two
# makes at once would both rewrite the flow's content sums.
early_start=$SECONDS
echo "== early: signoff run --early on the placed DEF, beside the route"
signoff run signoff/sorella_llr.toml --early build/flow/8_place.def --out build/signoff/early \
    > "$log_dir/early.log" 2>&1 &
early_pid=$!
step route make finish gds
wait $early_pid
early_status=$?
if [ $early_status -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS early ($((SECONDS - early_start)) s)"
else
    failed=$((failed + 1))
    failures="$failures early"
    echo "FAIL early ($((SECONDS - early_start)) s)"
    tail -40 "$log_dir/early.log"
fi
step check-flow-route make check-flow-route
step equiv-routed make equiv-placed PLACED_NETLIST=build/flow/final.v
step readback make readback-bad

# FUNCTION RESULTS
# $1 is the name of the run and its log, $2 its process.
function_result() {
    local name=$1
    wait "$2"
    local status=$?
    tail -25 "$log_dir/$name.log"
    if [ $status -eq 0 ] && grep -q '^SIGNOFF \(PARTIAL\|OPEN\)' "$log_dir/$name.log"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name (exit $status)"
    fi
}

function_result function $function_pid

# BENCH ON RTL COPIES
# $1 is the make target and its log, $2 its process.
bench_copy_result() {
    local name=$1
    wait "$2"
    local status=$?
    grep '^\(PASS\|FAIL\) bench_copy' "$log_dir/$name.log"
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name (exit $status)"
        tail -40 "$log_dir/$name.log"
    fi
}

bench_copy_result bench-bad $bench_bad_pid
bench_copy_result bench-long $bench_long_pid

# SURVIVING MUTANT
# The mutant that sign-off's mutants check leaves alive, proved equivalent at the receive store's ports,
# and a visible mutant of the same line that the proof must find.
step mutant-proof make mutant-proof
step mutant-proof-bad make mutant-proof-bad

# PROJECT CHECKS
step checks make checks CHECK_DB=build/flow/final.odb CLOCK_DB=build/flow/final.odb \
    CHECK_NETLIST=build/flow/final.v CLOCK_SPEF=build/flow/final.spef LATENCY_LOGS=build/signoff/ci_function/bench
step checks-bad make checks-bad CHECK_DB=build/flow/final.odb CLOCK_DB=build/flow/final.odb \
    CHECK_NETLIST=build/flow/final.v

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
