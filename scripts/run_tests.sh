#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Project test suite run by make test
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/test
build=build/alcor_smp
placed=$build/3_1_global_place.odb
threads=${THREADS:-8}
signoff_jobs=${SIGNOFF_JOBS:-4}

mkdir -p "$out"
rm -f "$out"/*.status
passed=0
failed=0
failures=()

# Each step runs into its own log and leaves its exit code and wall time in
# a status file. It passes only on exit code 0 and, for sign-off steps, on
# the verdict line it must print. A step without a status file fails.
run() {
    local name=$1
    local start=$SECONDS
    shift
    mkdir -p "$out"
    "$@" > "$out/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$out/$name.status"
}

judge() {
    local name=$1
    local verdict=$2
    local code=missing
    local seconds=0
    echo "== $name"
    [ -s "$out/$name.status" ] && read -r code seconds < "$out/$name.status"
    echo "$name $code $seconds" >> "$out/times.txt"
    if [ "$code" = 0 ] && { [ -z "$verdict" ] || grep -q "^$verdict" "$out/$name.log"; }; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" 2>&1 | sed 's/^/   | /'
    fi
}

step() {
    local name=$1
    local verdict=$2
    shift 2
    run "$name" "$@"
    judge "$name" "$verdict"
}

: > "$out/times.txt"
suite_start=$SECONDS

# ----------------------------------------------------------------------------
# Reference model and sign-off of lock, design, bench, coverage and mutants
# ----------------------------------------------------------------------------

# These need no layout, so they run beside the flow on cores of their own
# and are judged once the flow and its checks are done.
(
    run model python3 -m pytest -q model
    run function signoff run signoff/alcor_smp.toml --only lock,design,bench,coverage,mutants \
        -j "$signoff_jobs" --out build/signoff/function
) &
function_lane=$!

# ----------------------------------------------------------------------------
# Flow through global placement, early sign-off, floorplan targets
# ----------------------------------------------------------------------------

step flow "" make global-place THREADS="$threads" YOSYS_MAX_THREADS="$threads"

# An unconstrained endpoint, an unmatched SDC name or an unconnected supply
# shows in the stage logs and reports, and any one fails. The floorplan
# check below judges the macros.
step flow-checks "" scripts/check_flow_logs.sh "$build"

step early "SIGNOFF PARTIAL" \
    signoff run signoff/alcor_smp.toml --early "$placed" -j "$signoff_jobs" --out build/signoff/early

step floorplan "" make check-floorplan PLACED_ODB="$placed" PLACED_STAGE=global_place THREADS="$threads"
step vt-share "" make vt-share VT_DB="$placed"

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------

step xcheck "" make xcheck
step east-latency "" make east-latency
step cdc "" scripts/cdc_check.sh
step lanes8 "BENCH LANES PASS" make bench-lanes8

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

wait "$function_lane"
judge model ""
judge function "SIGNOFF PARTIAL"

echo "suite $((SECONDS - suite_start))" >> "$out/times.txt"
echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
