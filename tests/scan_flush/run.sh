#!/bin/bash
# ============================================================================
# run.sh : scan flush of the stitched netlist, and of a broken copy
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/final.v}
build=build/scan_flush
mkdir -p "$build"
if [ ! -s "$netlist" ]; then
    echo "scan flush: no netlist $netlist"
    exit 1
fi

# Cell models from the kit's Liberty; the clock gate and the SRAMs from
# the project's own models.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in LVT SLVT; do
    for file in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_*; do
        libs="$libs --lib $file"
    done
done
gatesyn models $libs -o "$build/cells.v" > "$build/models.log" 2>&1
models="tb/models/ICGx1_ASAP7_75t_L.v tb/models/ICGx4_ASAP7_75t_SL.v tb/models/fakeram*.v"

# The broken copy ties off what scan_in[7] drives, so chain 7 is cut.
python3 - "$netlist" "$build/broken.v" <<'EOF_PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\(\s*scan_in\[7\]\s*\)", "(1'b0)", text, count=1)
if count != 1:
    sys.exit("scan flush: scan_in[7] drives no scan input in the netlist")
open(sys.argv[2], "w").write(text)
EOF_PY

run() {
    local name=$1
    local design=$2
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module scan_flush_tb --build-jobs 4 -Mdir "$build/obj_$name" -o flush \
        tests/scan_flush/scan_flush_tb.sv "$design" "$build/cells.v" $models \
        > "$build/build_$name.log" 2>&1 || { tail -20 "$build/build_$name.log"; exit 1; }
    "$build/obj_$name/flush" > "$build/$name.log" 2>&1 || true
    grep "^SCAN_FLUSH" "$build/$name.log" | tail -1
}

good=$(run stitched "$netlist")
broken=$(run broken "$build/broken.v")
grep "^SCAN_FLUSH chain" "$build/stitched.log"
echo "stitched: $good"
echo "broken:   $broken"
case "$good" in
    "SCAN_FLUSH PASS"*) ;;
    *) echo "scan flush failed"; exit 1 ;;
esac
case "$broken" in
    "SCAN_FLUSH FAIL"*) ;;
    *) echo "the flush does not see a broken chain"; exit 1 ;;
esac
echo "scan flush: every chain passes, and the broken chain fails"
