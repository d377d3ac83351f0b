#!/bin/sh
# ============================================================================
# run.sh : build the testbench with Verilator and run it
# ============================================================================
#
#   tb/run.sh           every run, then the runs that must fail
#   tb/run.sh NAME      one run (a name of the list below, or powerup)
#   tb/run.sh breaks    each check once with its expectation inverted; each
#                       of these runs must end in BENCH FAIL
#
# A run that fails and is listed in tb/misses is reported as MISS and does
# not fail the script; a listed run that passes does, so that the list is
# kept true.

set -u
cd "$(dirname "$0")/.." || exit 1

# TB_BUILD names another build folder, so that runs side by side do not share one
build=${TB_BUILD:-$(pwd)/build/tb}
root=${DATA_ROOT:-.}
period=0.6734

# The runs that sign-off lists (design.json), then the run of this script
# alone: powerup starts from a random state under ten seeds, which needs
# Verilator's random initial state
runs="workload cadence slow arith ring errors framing reset twoframe wide reset_states cap"
own_runs="powerup"
powerup_seeds="1 2 3 4 5 6 7 8 9 10"

# one check of each kind, for tb/run.sh breaks: run, plusargs
breaks="
reset    +break=reset_value
reset    +break=reset_read
reset    +break=reset_quad
reset    +break=reset_probe
reset    +break=reset_config
reset    +break=cap
reset    +break=testmode
ring     +break=status_race
ring     +break=threshold_race
ring     +break=line_quads_race
ring     +break=bias_race
ring     +break=weight_address
arith    +break=carry
powerup  +break=reset_value
"

# design files and include folders
if [ -z "${RTL_FILES:-}" ]; then
  RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
  RTL_INC=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["inc"] or []))')
fi
models=""
for m in tb/models/*.v; do
  [ -f "$m" ] && models="$models $m"
done

# build; --x-initial unique lets +verilator+rand+reset+2 start the design
# in a random state for the powerup run
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --timescale 1ns/1ps --top-module tenaya_npu_tb --build-jobs 4 \
  --Mdir "$build/obj" -o tenaya_npu_tb ${RTL_INC:-} -Itb \
  tb/tenaya_npu_tb.sv $RTL_FILES $models > "$build/build.log" 2>&1
if [ ! -x "$build/obj/tenaya_npu_tb" ]; then
  tail -30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# a listed miss: the run's name at the start of a line of tb/misses
is_miss() {
  grep -q "^$1[[:space:]]" tb/misses 2>/dev/null
}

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
    "$expect"*)
      if is_miss "$name"; then
        printf '%-26s FIXED %5.1f s  %s (remove it from tb/misses)\n' "$name" "$seconds" "$last"
        failed=$((failed + 1))
      else
        printf '%-26s ok    %5.1f s  %s\n' "$name" "$seconds" "$last"
      fi ;;
    *)
      if is_miss "$name"; then
        printf '%-26s MISS  %5.1f s  %s (tb/misses)\n' "$name" "$seconds" "$last"
        misses=$((misses + 1))
      else
        printf '%-26s FAIL  %5.1f s  %s\n' "$name" "$seconds" "$last"
        failed=$((failed + 1))
      fi
      grep -m 5 '^ERROR' "$log" ;;
  esac
}

# a run by name, with the plusargs it needs
run_named() {
  case "$1" in
    reset|reset_states|cap) run_one "$1" "BENCH PASS" "+test=$1" "+seed=7" ;;
    powerup)
      for s in $powerup_seeds; do
        run_one "powerup_$s" "BENCH PASS" "+test=powerup" "+seed=$s" \
          "+verilator+rand+reset+2" "+verilator+seed+$s"
      done ;;
    *) run_one "$1" "BENCH PASS" "+test=$1" ;;
  esac
}

failed=0
misses=0
case "${1:-}" in
  "")
    for r in $runs $own_runs; do
      run_named "$r"
    done
    # the bench must reject a wrong expected beat
    run_one corrupt "BENCH FAIL" "+test=arith" "+corrupt_expected" ;;
  breaks)
    # a here-document, not a pipe, so that the counts stay in this shell
    while read -r r plusarg; do
      [ -n "$r" ] || continue
      name="break_${plusarg#+break=}_$r"
      case "$r" in
        reset)   run_one "$name" "BENCH FAIL" "+test=reset" "+seed=7" "$plusarg" ;;
        powerup) run_one "$name" "BENCH FAIL" "+test=powerup" "+seed=1" "+verilator+rand+reset+2" "$plusarg" ;;
        *)       run_one "$name" "BENCH FAIL" "+test=$r" "$plusarg" ;;
      esac
    done <<EOF
$breaks
EOF
    ;;
  *)
    run_named "$1" ;;
esac

echo "$failed failed, $misses listed misses"
[ "$failed" -eq 0 ]
