#!/bin/bash
# =============================================================================
# equivalence.sh : eqcheck of the routed netlist against the RTL
# =============================================================================

set -euo pipefail

netlist=$1
out_dir=$2
top=tenaya_npu
srams="fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_64x256"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below.
mkdir -p "$out_dir/in"
work=$(realpath "$out_dir")
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $rtl_files; do
    rtl_paths="${rtl_paths:-} $(realpath "$file")"
done

# Reference
# The RTL ties the scan outputs low and the chains drive them after
# stitching, so they leave both designs.
# Kit cells that the RTL instantiates (clock gate, reset bypass) and the
# SRAMs come in as cells of their Liberty.
ref_libs=""
for file in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_SS_*; do
    ref_libs="$ref_libs --lib $file"
done
for sram in $srams; do
    ref_libs="$ref_libs --lib $lib_dir/$sram.lib"
done
gatesyn ref --top $top -I "$(realpath rtl)" $ref_libs --names flat --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl_paths > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Netlist copy without the scan outputs, which become plain wires
python3 - "$netlist" "$work/in/netlist.v" <<'EOF_PY'
import re
import sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r",\s*scan_out\);", ");", text, count=1)
text, decls = re.subn(r"\boutput (\[15:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
if ports != 1 or decls != 1:
    sys.exit("equivalence: scan_out not found in the netlist's ports")
open(sys.argv[2], "w").write(text)
EOF_PY

# Synthesis stages, which pair the netlist's registers with the RTL's
stages=build/flow/synth/stages
if [ ! -d "$stages" ]; then
    echo "equivalence: no synthesis stages in $stages"
    exit 1
fi
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# Liberty of the cells at the slow corner, uncompressed, and of the SRAMs
libs=""
for file in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_*; do
    name=$(basename "$file" .gz)
    if [[ $file == *.gz ]]; then
        gunzip -c "$file" > "$work/in/$name"
    else
        cp "$file" "$work/in/$name"
    fi
    libs="$libs'in/$name', "
done
for sram in $srams; do
    cp "$lib_dir/$sram.lib" "$work/in/$sram.lib"
    libs="$libs'in/$sram.lib', "
done

# Job
# Registers keep their flat names in the reference, and rst_n is named
# as the reset, so that the registers pair up. Two clocks: control_rule off, so glitches and crossings are not judged
# here. Scan shift is held off. The RTL reads past the end of two arrays
# (the reference's findings name them as x), so an x of the RTL may take
# any value.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
hints: ['in/stages']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 8
ignored_cells: ['TAPCELL_ASAP7_75t_L']
budget_wall_s: 1800
threads: 6
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a proof.
cd "$work"
eqcheck --config job.yaml
