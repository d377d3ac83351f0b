#!/bin/bash
# =============================================================================
# equivalence.sh : eqcheck of the routed netlist against the RTL, in two steps
# =============================================================================
#
# Usage: tools/equivalence.sh ROUTED_NETLIST SYNTH_NETLIST OUT_DIR
#
#   Step 1  RTL against the synthesized netlist, guided by the synthesis
#           stages in the folder stages/ beside SYNTH_NETLIST.
#   Step 2  Synthesized netlist against the routed netlist, register by
#           register, with scan_en held at 0.
#
# Each step runs in its own folder under OUT_DIR (step1_rtl_synth,
# step2_synth_routed), with its inputs one folder below (in/), as eqcheck
# requires. OUT_DIR/summary.txt gets one line for each step.
#
# The script exits 0 only if both steps end with a proof (eqcheck exit 0).
# An undecided, refused, timed-out or crashed step exits 1, and the summary
# names the step and eqcheck's reason.
#
# Settings, from the environment:
#   EQUIV_THREADS   threads of each eqcheck run (6)
#   EQUIV_BUDGET_S  wall-clock budget of each step in seconds (600)
#   EQUIV_MEM_GB    memory budget of each step in GB (11)
#   EQUIV_DESIGN    the design.json whose RTL step 1 reads (design.json);
#                   a functional ECO names its patched copy's
#   EQUIV_STEP2_GATES  as_enables: step 2 takes each clock gate for the
#                   enable of its flops. A functional ECO needs it: its
#                   synthesis numbers the inferred gates anew, while the
#                   routed netlist keeps release 1.1's gate names, so the
#                   gates cannot pair by name. Unset: gates pair as stores.
#   EQUIV_STEP2_SPARES  strip: step 2 reads a copy of the routed netlist
#                   without its spare cells (instances named spare_g*),
#                   written by tools/strip_spares.py into OUT_DIR. Spare
#                   flip-flops have no partner in the synthesized netlist,
#                   and step 2 pairs registers one to one; eqcheck 0.14.0
#                   leaves an unread register out unasked, and the copy
#                   keeps the proof off that. A spare that drives live
#                   logic leaves its net undriven in the copy, and eqcheck
#                   refuses the copy (exit 3). strip_unused: a metal-only
#                   revision's copy, which keeps the spares that
#                   EQUIV_CHANGE_LIST uses and the tie cells of their
#                   groups; the script fails on a kept net left undriven.
#                   Unset: the routed netlist as it is.
#   EQUIV_CHANGE_LIST  the revision's change list, for strip_unused

set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tools/equivalence.sh ROUTED_NETLIST SYNTH_NETLIST OUT_DIR"
    exit 1
fi

routed_netlist=$1
synth_netlist=$2
out_dir=$3

top=tenaya_npu
srams="fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_64x256"
lib_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
tools_dir=$(dirname "$(realpath "$0")")

threads=${EQUIV_THREADS:-6}
budget_s=${EQUIV_BUDGET_S:-600}
memory_gb=${EQUIV_MEM_GB:-11}
design_json=${EQUIV_DESIGN:-design.json}
step2_gates=${EQUIV_STEP2_GATES:-}
step2_spares=${EQUIV_STEP2_SPARES:-}
change_list=${EQUIV_CHANGE_LIST:-}

# Each step took under 11 s on the netlists of runs/equivalence_01.rst, so
# 600 s leaves room for larger changes while both steps together stay
# under 25 minutes at worst. A run that stops answering gets grace_s past
# its own budget before it is killed.
grace_s=120

# =============================================================================
# Procedures
# =============================================================================

fail() {
    echo "equivalence: $*"
    exit 1
}

check_inputs() {
    local stages=$1
    case "$step2_gates" in
        ""|as_enables) ;;
        *) fail "EQUIV_STEP2_GATES is '$step2_gates'; only as_enables is known" ;;
    esac
    case "$step2_spares" in
        ""|strip) ;;
        strip_unused)
            [ -n "$change_list" ] || fail "EQUIV_STEP2_SPARES=strip_unused needs EQUIV_CHANGE_LIST"
            [ -s "$change_list" ] || fail "no change list $change_list" ;;
        *) fail "EQUIV_STEP2_SPARES is '$step2_spares'; only strip and strip_unused are known" ;;
    esac
    [ -f design.json ] || fail "run from the repository's top folder (no design.json here)"
    [ -f "$design_json" ] || fail "no design description $design_json"
    [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set (the kit's platform files lie under it)"
    [ -s "$routed_netlist" ] || fail "no routed netlist $routed_netlist"
    [ -s "$synth_netlist" ] || fail "no synthesized netlist $synth_netlist"
    # tools/synth.tcl writes the stages with synthesize -stages. A netlist
    # from an older synthesis run has none: run synthesis again.
    [ -s "$stages/hints.lec" ] || fail "no synthesis stages in $stages"
}

# A clean folder for a step. eqcheck refuses a path through a symbolic
# link, and build/ is one, so the real path is used from here on.
make_step_dir() {
    local dir=$1
    rm -rf "$dir"
    mkdir -p "$dir/in"
    realpath "$dir"
}

# Liberty of the standard cells at SS, both Vt, uncompressed, and of the
# SRAMs. Prints the list in the job file's form.
copy_libraries() {
    local in_dir=$1
    local list=""
    local file name
    for file in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_*; do
        name=$(basename "$file" .gz)
        if [[ $file == *.gz ]]; then
            gunzip -c "$file" > "$in_dir/$name"
        else
            cp "$file" "$in_dir/$name"
        fi
        list="$list'in/$name', "
    done
    for sram in $srams; do
        cp "$lib_dir/$sram.lib" "$in_dir/$sram.lib"
        list="$list'in/$sram.lib', "
    done
    echo "[${list%, }]"
}

# The RTL as eqcheck's reference: Yosys word cells, nothing optimised.
# Array bits are named by element (u_orf.window_h[8][3]), as
# tools/synth.tcl names them (read_rtl's default -arrays words). With
# --names flat the reference counts over each whole array instead
# (u_orf.window_h[287:256]): 9,892 of its 17,771 registers then had no
# namesake in the netlist, and eqcheck ran out of budget without a
# relation between the registers (runs/equivalence_01.rst).
# Kit cells that the RTL instantiates (clock gates, reset bypass) and the
# SRAMs come in as cells of their Liberty.
write_reference() {
    local in_dir=$1
    local libs="" rtl_paths="" file sram
    for file in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_SS_*; do
        libs="$libs --lib $file"
    done
    for sram in $srams; do
        libs="$libs --lib $lib_dir/$sram.lib"
    done
    for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json"); do
        rtl_paths="$rtl_paths $(realpath "$file")"
    done
    local include
    include=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inc"][0])' "$design_json")
    # shellcheck disable=SC2086
    gatesyn ref --top $top -I "$(realpath "$include")" $libs --names verilog --threads "$threads" \
        --findings "$in_dir/findings.txt" -o "$in_dir/ref.v" $rtl_paths > "$in_dir/../ref.log" 2>&1 \
        || { tail -20 "$in_dir/../ref.log"; fail "step 1: gatesyn ref failed"; }
}

# Step 1 job
# Registers stay free (mode replace), since golden_x: dont_care needs
# them: the RTL reads past the end of two arrays (u_lbc.activation_word,
# u_wgt.g_cache.cache_word; the findings name them as x), where the
# netlist may hold any value. rst_n low for 8 clocks is the reset: it
# passes two synchronizers in series (u_reset, on ring_clk, then clk)
# before core_rst and ring_rst rise. test_mode stays free, so the reset
# bypass and the clock gates' test enables are compared too. scan_en stays
# free: before the scan swap nothing reads it, and both designs tie
# scan_out low, so scan_out is compared as well.
# Two clocks: control_rule off, so glitches and crossings are not judged
# here. The synthesized netlist's clock gates stand for the RTL's
# enables (clock_gates: as_enables, as the hints of tools/synth.tcl ask).
write_step1_job() {
    local dir=$1 libs=$2
    cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
hints: ['in/stages']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $libs
mode: replace
golden_x: dont_care
coarse_cells: true
clock_gates: as_enables
clock: ['clk', 'ring_clk']
control_rule: off
reset: {rst_n: 0}
reset_cycles: 8
budget_wall_s: $budget_s
budget_rss_gb: $memory_gb
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
}

# Step 2 job
# Both netlists keep every register under its instance name: the scan
# swap gives each DFFHQNx1-3 flop its SDFHx1-3 twin under the same name,
# and both store the complement of D and show it on QN, so polarity is
# the same. Registers pair one to one (registers: paired), the strictest
# claim. With scan_en at 0 each SDFH loads D, and the chains (SI) are not
# seen, and the gates that synthesis inferred follow their enables: their
# test enable is scan_en in the routed netlist and low in the synthesized
# one. test_mode stays free. The clock tree stage sizes
# the clock gates (ICGx1 to ICGx4_ASAP7_75t_SL) under their names; they
# pair as the other stores do. The placement stage copies an inferred
# gate for each cluster of its registers (cloned_gates: allow lets a
# paired register take such a copy). The clock tree, the ECO's delay
# cells and the repair buffers are logic between the registers, and are
# compared as such.
write_step2_job() {
    local dir=$1 libs=$2
    cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/synth.v']
  - ['in/routed.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $libs
registers: paired
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
cloned_gates: allow
ignored_cells: ['TAPCELL_ASAP7_75t_L']
budget_wall_s: $budget_s
budget_rss_gb: $memory_gb
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
    if [ "$step2_gates" = as_enables ]; then
        echo "clock_gates: as_enables" >> "$dir/job.yaml"
    fi
}

# Runs eqcheck in a step's folder and appends the step's line to the
# summary. Returns 0 only for a proof.
run_step() {
    local step=$1 dir=$2
    local code=0
    (
        cd "$dir"
        timeout --kill-after=60 $((budget_s + grace_s)) \
            eqcheck --config job.yaml > eqcheck.out 2>&1
    ) || code=$?
    python3 "$tools_dir/equivalence_report.py" "$step" "$dir/report.json" "$code" \
        | tee -a "$summary"
    return "${PIPESTATUS[0]}"
}

# The routed netlist without its spare cells, for step 2, with the list
# of what went into OUT_DIR/routed_without_spares.txt. The script's
# lines go into the summary: a net that a spare drove and that live
# logic reads is named there, and step 2 then fails on it.
strip_spares() {
    local copy=$1
    local log=$work/routed_without_spares.log
    local keep=()
    if [ "$step2_spares" = strip_unused ]; then
        keep=(--change-list "$change_list")
    fi
    if ! python3 "$tools_dir/strip_spares.py" "$routed_netlist" "$copy" \
            --list "${copy%.v}.txt" "${keep[@]}" > "$log" 2>&1; then
        cat "$log"
        fail "step 2: the spare cells could not be left out of $routed_netlist"
    fi
    sed 's/^strip_spares: /step 2: spares: /' "$log" | tee -a "$summary"
}

# Register counts by name, for the record; eqcheck judges.
count_pairs() {
    local step=$1 golden=$2 candidate=$3
    echo "$step: $(python3 "$tools_dir/register_pairs.py" "$golden" "$candidate")" \
        | tee -a "$summary"
}

# =============================================================================
# Inputs
# =============================================================================

# With clock gating, synthesis writes hints that hold the stages and the
# enable behind each gate (tools/synth.tcl); without it, the stages alone.
stages=$(dirname "$synth_netlist")/stages
if [ -d "$(dirname "$synth_netlist")/hints" ]; then
    stages=$(dirname "$synth_netlist")/hints
fi
check_inputs "$stages"

mkdir -p "$out_dir"
work=$(realpath "$out_dir")
summary=$work/summary.txt
: > "$summary"
echo "equivalence: $(eqcheck --version 2>&1 | head -1), $threads threads," \
     "budget $budget_s s and $memory_gb GB a step" | tee -a "$summary"

# =============================================================================
# Step 1: RTL against the synthesized netlist
# =============================================================================

step1=$(make_step_dir "$work/step1_rtl_synth")
write_reference "$step1/in"
cp "$synth_netlist" "$step1/in/synth.v"
cp -r "$stages" "$step1/in/stages"
write_step1_job "$step1" "$(copy_libraries "$step1/in")"
count_pairs "step 1" "$step1/in/ref.v" "$step1/in/synth.v"

# =============================================================================
# Step 2: synthesized netlist against the routed netlist
# =============================================================================

# The scan outputs leave both copies: synthesis ties them low, and the
# placement stage drives them from the chains.
step2=$(make_step_dir "$work/step2_synth_routed")
step2_routed=$routed_netlist
if [ "$step2_spares" = strip ] || [ "$step2_spares" = strip_unused ]; then
    step2_routed=$work/routed_without_spares.v
    strip_spares "$step2_routed"
fi
python3 "$tools_dir/remove_output_port.py" scan_out "$synth_netlist" "$step2/in/synth.v"
python3 "$tools_dir/remove_output_port.py" scan_out "$step2_routed" "$step2/in/routed.v"
write_step2_job "$step2" "$(copy_libraries "$step2/in")"
count_pairs "step 2" "$step2/in/synth.v" "$step2/in/routed.v"

# =============================================================================
# Runs
# =============================================================================

# Both steps run, so that one failure does not hide the other's verdict.
status=0
run_step "step 1 (RTL against synthesized)" "$step1" || status=1
run_step "step 2 (synthesized against routed)" "$step2" || status=1

if [ $status -ne 0 ]; then
    echo "equivalence: FAIL, see $summary and each step's eqcheck.log"
    exit 1
fi
echo "equivalence: PROOF in both steps"
