#!/usr/bin/env bash
# ============================================================================
# bench_lanes.sh
# Testbench runs at another LANES value
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

lanes=${1:-8}
shift || true
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(workload)
work=${BENCH_LANES_DIR:-build/lanes${lanes}_run}

fail() {
    echo "$1"
    echo "BENCH LANES FAIL"
    exit 1
}
trap 'echo "BENCH LANES FAIL"' ERR

case "$lanes" in
    8|16) ;;
    *) fail "LANES must be 8 or 16, not $lanes" ;;
esac
for file in design.json tb/alcor_smp_tb.sv rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram7_256x34.v; do
    [ -f "$file" ] || fail "missing $file"
done
for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || fail "missing $tool"
done
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.rc "$work"/*.txt "$work"/*.sv "$work/obj/Valcor_smp_tb"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

python3 - "$work" <<'EOF' || fail "unreadable design.json"
import json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
open(f"{work}/files.txt", "w").write("\n".join(design["files"]) + "\n")
open(f"{work}/period.txt", "w").write(f"{float(design['clocks'][0]['period_ns'])}\n")
EOF
mapfile -t files < "$work/files.txt"
period=$(cat "$work/period.txt")
for file in "${files[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# The sign-off bench never overrides a parameter, so the value is set in a
# run-time copy of the testbench. The RTL is compiled as it stands.
bench=$work/alcor_smp_tb.sv
sed "s/^  alcor_smp dut (\$/  alcor_smp #(.LANES($lanes)) dut (/" tb/alcor_smp_tb.sv > "$bench"
[ "$(grep -c "^  alcor_smp #(.LANES($lanes)) dut (\$" "$bench")" -eq 1 ] ||
    fail "the testbench has no single 'alcor_smp dut (' line to set LANES on"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -O1 --top-module alcor_smp_tb \
    -Mdir "$work/obj" -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram7_256x34.v "${files[@]}" "$bench" \
    > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; fail "verilator build failed"; }
[ -x "$work/obj/Valcor_smp_tb" ] || fail "no simulator in $work/obj"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

figure() {
    sed -n "s/^FIGURE $1 \(-\?[0-9]\+\)$/\1/p" "$2" | tail -n 1
}

failed=0
for run in "${runs[@]}"; do
    log=$work/$run.log
    command=("$work/obj/Valcor_smp_tb" +verilator+seed+1 "+test=$run" "+period_ns=$period")
    echo "${command[*]}" > "$log.cmd"

    start=$(date +%s.%N)
    status=0
    timeout 600 "${command[@]}" > "$log" 2>&1 || status=$?
    seconds=$(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" "$start" "$(date +%s.%N)")

    grep '^FIGURE ' "$log" | sed "s/^/$run: /" || true
    echo "$run: wall time ${seconds} s"
    reason=""
    if [ "$status" = 124 ]; then
        reason="time-out"
    elif [ "$status" != 0 ] || grep -q 'BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log"; then
        reason="bench failed (exit $status)"
    elif [ "$run" = workload ]; then
        measured=$(figure lanes "$log")
        cycles=$(figure row_cycles "$log")
        if [ -z "$measured" ] || [ -z "$cycles" ]; then
            reason="FIGURE lanes or row_cycles missing"
        elif [ "$measured" -ne "$lanes" ]; then
            reason="the design reports $measured lanes, not $lanes"
        else
            echo "$run: row_cycles x lanes / 16 = $((cycles * measured / 16))"
        fi
    fi
    if [ -n "$reason" ]; then
        failed=$((failed + 1))
        grep -E 'BENCH FAIL|%Error|%Fatal' "$log" | head -n 3 | cut -c 1-120 | sed 's/^/    | /' || true
        echo "$run: FAIL: $reason"
    else
        echo "$run: pass"
    fi
done

[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed at LANES = $lanes"
echo "BENCH LANES PASS"
