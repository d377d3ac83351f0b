#!/bin/bash
# ============================================================================
# run.sh : four-state reset check with the simulator, and its bad case
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

# Usage: tests/reset_x/run.sh [NETLIST.v | DESIGN.json]
#   no argument   the RTL of design.json
#   DESIGN.json   the RTL of another design description (a patched copy)
#   NETLIST.v     a stitched netlist, with cell models from the kit's Liberty
#                 and the project's models of the clock gates and SRAMs
target=${1:-design.json}
build=${RESET_X_BUILD:-build/reset_x}
mkdir -p "$build"

plusargs=""
case "$target" in
    *.json)
        [ -s "$target" ] || { echo "reset check: no design description $target"; exit 1; }
        files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$target")
        include=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inc"][0])' "$target")
        sources="-I$include $files tb/models/*.v"
        ;;
    *.v)
        [ -s "$target" ] || { echo "reset check: no netlist $target"; exit 1; }
        lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
        libs=""
        for vt in LVT SLVT; do
            for file in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_*; do
                libs="$libs --lib $file"
            done
        done
        gatesyn models $libs -o "$build/cells.v" > "$build/models.log" 2>&1
        sources="$target $build/cells.v tb/models/ICGx1_ASAP7_75t_L.v tb/models/ICGx4_ASAP7_75t_SL.v tb/models/fakeram*.v"
        plusargs="+netlist"
        ;;
    *)
        echo "reset check: $target is neither a netlist (.v) nor a design description (.json)"
        exit 1
        ;;
esac

# one run from X; the second checks inside reset, where outputs are still
# unknown, and must fail
run() {
    # shellcheck disable=SC2086
    poppy sim --top reset_x_tb tests/reset_x/reset_x_tb.sv $sources $plusargs "$@" \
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
echo "reset_x ($target): passed, and failed as expected inside reset"
