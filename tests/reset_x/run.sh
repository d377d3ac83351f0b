#!/bin/bash
# ============================================================================
# run.sh : four-state reset check with the simulator, and its bad case
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/reset_x
mkdir -p "$build"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# one run from X; the second checks inside reset, where outputs are still
# unknown, and must fail
run() {
    poppy sim -Irtl --top reset_x_tb tests/reset_x/reset_x_tb.sv $files tb/models/*.v "$@" \
        > "$build/run$#.log" 2>&1 || true
    tail -1 "$build/run$#.log"
}

normal=$(run)
inside=$(run +check_in_reset)
echo "after reset:  $normal"
echo "inside reset: $inside"
case "$normal" in
    "RESET_X PASS"*) ;;
    *) echo "reset check failed"; exit 1 ;;
esac
case "$inside" in
    "RESET_X FAIL"*) ;;
    *) echo "the check does not see unknown outputs inside reset"; exit 1 ;;
esac
echo "reset_x: passed, and failed as expected inside reset"
