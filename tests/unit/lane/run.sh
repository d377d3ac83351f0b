#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the MAC lane unit testbench
# ============================================================================
set -euo pipefail

usage() {
    cat <<'TEXT'
Usage: tests/unit/lane/run.sh [--simulator verilator|poppy] [--seed N] [--scale N]

Runs the testbench, which must pass, then runs it again with +inject_error,
which corrupts one expected channel sum and must make the testbench fail.
--scale multiplies the number of random channels (default 4).
TEXT
}

simulator=verilator
seed=1
scale=4

while [[ $# -gt 0 ]]; do
    case "$1" in
        --simulator) simulator="$2"; shift 2 ;;
        --seed)      seed="$2"; shift 2 ;;
        --scale)     scale="$2"; shift 2 ;;
        -h|--help)   usage; exit 0 ;;
        *)           usage >&2; exit 2 ;;
    esac
done

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
build="$root/build/unit_arith/lane"
top=npu_lane_tb

sources=(
    "$root/rtl/npu_booth_encoder.v"
    "$root/rtl/npu_booth_selector.v"
    "$root/rtl/npu_carry_save_adder.v"
    "$root/rtl/npu_compressor_4to2.v"
    "$root/rtl/npu_csa_tree.v"
    "$root/rtl/npu_prefix_adder.v"
    "$root/rtl/npu_clock_gate.v"
    "$root/rtl/npu_lane.v"
    "$root/tb/models/ICGx1_ASAP7_75t_L.v"
    "$root/tests/unit/lane/npu_lane_tb.sv"
)

mkdir -p "$build"

# Build
case "$simulator" in
    verilator)
        # The clock gate's simulation model is a latch on purpose
        verilator --binary --timing --timescale 1ns/1ps -Wno-LATCH -j 4 \
            --top-module "$top" --Mdir "$build/verilator" -o "$top" \
            "${sources[@]}" > "$build/build.log" 2>&1 \
            || { cat "$build/build.log"; exit 1; }
        ;;
    poppy) ;;
    *) usage >&2; exit 2 ;;
esac

simulate() {
    if [[ "$simulator" == verilator ]]; then
        "$build/verilator/$top" "$@"
    else
        poppy sim --timescale 1ns/1ps --top "$top" "${sources[@]}" "$@"
    fi
}

# Normal run
status=0
simulate "+seed=$seed" "+scale=$scale" > "$build/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|ERROR)' "$build/run.log" || true
if [[ $status -ne 0 ]] || ! grep -q '^PASS' "$build/run.log"; then
    echo "lane: testbench failed, see $build/run.log"
    exit 1
fi

# Injected error: the testbench must catch it
status=0
simulate "+seed=$seed" "+scale=$scale" +inject_error > "$build/inject.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$build/inject.log" || true
if [[ $status -eq 0 ]] || ! grep -q '^FAIL' "$build/inject.log"; then
    echo "lane: testbench missed the injected error, see $build/inject.log"
    exit 1
fi

echo "lane: passed, and failed as expected with +inject_error ($simulator, seed $seed)"
