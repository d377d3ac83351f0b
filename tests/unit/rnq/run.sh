#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the requantizer unit testbench
# ============================================================================
set -euo pipefail

usage() {
    cat <<'TEXT'
Usage: tests/unit/rnq/run.sh [--simulator verilator|poppy] [--seed N] [--vectors N]

Runs the testbench, which must pass, then runs it again with +inject_error,
which corrupts one expected result and must make the testbench fail.
--vectors sets the number of random inputs (default 100000).
TEXT
}

simulator=verilator
seed=1
vectors=100000

while [[ $# -gt 0 ]]; do
    case "$1" in
        --simulator) simulator="$2"; shift 2 ;;
        --seed)      seed="$2"; shift 2 ;;
        --vectors)   vectors="$2"; shift 2 ;;
        -h|--help)   usage; exit 0 ;;
        *)           usage >&2; exit 2 ;;
    esac
done

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
build="$root/build/unit_arith/rnq"
top=npu_rnq_tb

sources=(
    "$root/rtl/npu_booth_encoder.v"
    "$root/rtl/npu_booth_selector.v"
    "$root/rtl/npu_carry_save_adder.v"
    "$root/rtl/npu_compressor_4to2.v"
    "$root/rtl/npu_csa_tree.v"
    "$root/rtl/npu_prefix_adder.v"
    "$root/rtl/npu_rnq.v"
    "$root/tests/unit/rnq/npu_rnq_tb.sv"
)

mkdir -p "$build"

# Build
case "$simulator" in
    verilator)
        verilator --binary --timing --timescale 1ns/1ps -j 4 \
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
simulate "+seed=$seed" "+vectors=$vectors" > "$build/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|ERROR)' "$build/run.log" || true
if [[ $status -ne 0 ]] || ! grep -q '^PASS' "$build/run.log"; then
    echo "rnq: testbench failed, see $build/run.log"
    exit 1
fi

# Injected error: the testbench must catch it
status=0
simulate "+seed=$seed" "+vectors=$vectors" +inject_error > "$build/inject.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$build/inject.log" || true
if [[ $status -eq 0 ]] || ! grep -q '^FAIL' "$build/inject.log"; then
    echo "rnq: testbench missed the injected error, see $build/inject.log"
    exit 1
fi

echo "rnq: passed, and failed as expected with +inject_error ($simulator, seed $seed)"
