#!/bin/sh
# ============================================================================
# run.sh : build the testbench with Verilator and run it
# ============================================================================

set -u
cd "$(dirname "$0")/.." || exit 1

build=$(pwd)/build/tb
root=${DATA_ROOT:-.}
period=0.6734
runs="workload cadence slow arith ring errors framing reset twoframe wide"

# design files and include folders
if [ -z "${RTL_FILES:-}" ]; then
  RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
  RTL_INC=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["inc"] or []))')
fi
models=""
for m in tb/models/*.v; do
  [ -f "$m" ] && models="$models $m"
done

# build
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module tenaya_npu_tb --build-jobs 4 \
  --Mdir "$build/obj" -o tenaya_npu_tb ${RTL_INC:-} -Itb \
  tb/tenaya_npu_tb.sv $RTL_FILES $models > "$build/build.log" 2>&1
if [ ! -x "$build/obj/tenaya_npu_tb" ]; then
  tail -30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# one run: name, expected last line, plusargs
run_one() {
  name=$1
  expect=$2
  shift 2
  log="$build/$name.log"
  start=$(date +%s.%N)
  (cd "$root" && "$build/obj/tenaya_npu_tb" "$@" "+period_ns=$period") > "$log" 2>&1
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -1)
  seconds=$(echo "$end - $start" | bc)
  case "$last" in
    "$expect"*) printf '%-10s ok    %5.1f s  %s\n' "$name" "$seconds" "$last" ;;
    *)          printf '%-10s FAIL  %5.1f s  %s\n' "$name" "$seconds" "$last"
                grep -m 5 '^ERROR' "$log"
                failed=$((failed + 1)) ;;
  esac
}

failed=0
if [ $# -gt 0 ]; then
  runs=$1
fi
for r in $runs; do
  case "$r" in
    reset) run_one "$r" "BENCH PASS" "+test=$r" "+seed=7" ;;
    *)     run_one "$r" "BENCH PASS" "+test=$r" ;;
  esac
done

# the bench must reject a wrong expected beat
if [ $# -eq 0 ]; then
  run_one corrupt "BENCH FAIL" "+test=arith" "+corrupt_expected"
fi

echo "$failed failed"
[ "$failed" -eq 0 ]
