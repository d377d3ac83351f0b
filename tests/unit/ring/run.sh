#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the ring unit test
# ============================================================================

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
build="$root/build/unit_ring"
bench="$root/tests/unit/ring"
mkdir -p "$build"
passed=0

sources=(
    "$bench/npu_ring_tb.sv"
    "$root/rtl/npu_ring.v"
    "$root/rtl/npu_ring_node.v"
    "$root/rtl/npu_ring_regs.v"
    "$root/rtl/npu_reset.v"
    "$root/rtl/npu_reset_bypass.v"
    "$root/rtl/npu_sync.v"
    "$root/rtl/npu_clock_gate.v"
    "$root/tb/models/ICGx1_ASAP7_75t_L.v"
    "$root/tb/models/INVx1_ASAP7_75t_L.v"
    "$root/tb/models/AO22x1_ASAP7_75t_L.v"
)

# A run passes only when the bench says so and the simulator exits 0.
expect_pass() {
    local log="$1"
    shift
    if "$@" > "$log" 2>&1 && grep -q "^BENCH PASS" "$log"; then
        echo "pass: $(basename "$log")"
        passed=$((passed + 1))
    else
        tail -n 30 "$log"
        echo "FAIL: $(basename "$log")"
        exit 1
    fi
}

# ---- lint of the RTL ----
for top in npu_ring npu_reset; do
    expect_lint="$build/lint_$top.log"
    if verilator --lint-only -Wall "$bench/lint.vlt" "${sources[@]:1}" --top-module "$top" > "$expect_lint" 2>&1; then
        echo "pass: lint $top"
        passed=$((passed + 1))
    else
        cat "$expect_lint"
        echo "FAIL: lint $top"
        exit 1
    fi
done

# ---- Verilator, random start state ----
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-LATCH \
    --x-assign unique --x-initial unique \
    -Mdir "$build/verilator" --top-module npu_ring_tb -o npu_ring_tb \
    "${sources[@]}" > "$build/verilator_build.log" 2>&1 \
    || { tail -n 30 "$build/verilator_build.log"; echo "FAIL: verilator build"; exit 1; }

for seed in 1 2 3; do
    expect_pass "$build/verilator_seed$seed.log" \
        "$build/verilator/npu_ring_tb" +verilator+rand+reset+2 "+verilator+seed+$seed"
done

# ---- Poppy, four-state from unknown ----
mkdir -p "$build/poppy"
expect_pass "$build/poppy_x.log" \
    bash -c "cd '$build/poppy' && poppy sim ${sources[*]} --top npu_ring_tb --seed 4 --threads 4"

# ---- deliberate error: one bit flipped between node 1 and node 2 ----
if "$build/verilator/npu_ring_tb" +verilator+seed+1 +inject_error > "$build/inject.log" 2>&1; then
    echo "FAIL: injected error not detected"
    exit 1
fi
if ! grep -q "^BENCH FAIL" "$build/inject.log"; then
    tail -n 30 "$build/inject.log"
    echo "FAIL: injected run ended without BENCH FAIL"
    exit 1
fi
echo "pass: injected error detected"
passed=$((passed + 1))

grep -E "^(forwarding|handshake|reset|  )" "$build/verilator_seed1.log"
echo "ring: $passed passed, 0 failed"
