diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -19,9 +19,9 @@
 ``BENCH FAIL``. ``tb/run.sh ring`` runs one run. ``tb/run.sh breaks`` runs
 each check of section 3.7 once with its expectation inverted; each of those
 runs must end in ``BENCH FAIL``. The design files come from
-``design.json``, or from ``RTL_FILES`` where it is set. ``DATA_ROOT`` names
-another folder that holds ``tests/cases``. ``TB_BUILD`` names another build
-folder. Logs are in ``build/tb/NAME.log``.
+the copy's ``design.json``, or from ``RTL_FILES`` where it is set.
+``TB_BUILD`` names another build folder. Logs are in ``NAME.log`` of the
+build folder (section 1.1 for the ECO's copy).
 
 A run that fails and has a row in ``tb/misses`` is reported as ``MISS`` and
 does not fail the script. Each row names a fault of the RTL against the
@@ -79,6 +79,68 @@
 ``+test=reset_transfer``, ``reset_config``, ``testmode`` and ``races`` run
 one part of the reset or ring run on its own, for debugging.
 
+1.1 GLARE_COUNT (release 1.2)
+-----------------------------
+
+This bench is the patched copy of release 1.2's functional ECO, in
+``build/eco/glare_count/src``. ``CASE_DIR`` names the copy's cases, which
+the copy's ``model/make_cases.py`` writes, so the bench runs from the
+project's root, as sign-off runs it: ``build/eco/glare_count/src/tb/run.sh``
+from there. Its build folder is ``build/eco/glare_count/tb`` unless
+``TB_BUILD`` names another.
+
+The runs workload, cadence, slow and wide read GLARE_COUNT after their
+frame, arith after each of its three frames, and twoframe while ``second``
+runs (workload's count) and after it (second's count). Each value comes from
+the line ``GLARE_COUNT`` of the case's ``case.txt``.
+
+The runs below are not in ``design.json``, which keeps release 1.1's twelve.
+The ECO's sign-off configuration lists them as an ``[[extra_bench]]`` of the
+same top and file, and ``tb/run.sh`` runs them after the twelve:
+
+=============  ==========================  ===============================================================
+run            plusargs                    content
+=============  ==========================  ===============================================================
+glare_values   ``+test=glare_values``      0 after reset; small (5) twice with no write between (the count
+                                           starts again), ``smallglare`` and ``tallglare`` (LINE_QUADS x
+                                           FRAME_LINES from the registers: 24, and 1,024, whose last count
+                                           carries into bit 10), ``smallclear`` (0), small; writes of ID and
+                                           0x12 idle, during a frame and after frames: done bit set, no
+                                           register changes, no WRITE_REFUSED
+glare_errors   ``+test=glare_errors``      OVERRUN, INTERVAL (late, early, missing quad), LINE_LENGTH (TLAST
+                                           inside a line, TLAST missing) and TUSER (TUSER_POSITION and
+                                           SHORT_FRAME), each in row 1 and at the frame's last quad: the
+                                           count stays the previous frame's, which differs from what the
+                                           error frame would count
+glare_edges    ``+test=glare_edges``       a TUSER quad and a LONG_FRAME quad in the flush, in the cycle
+                                           before the commit that publishes the count, in it and after it:
+                                           the count is published
+glare_races    ``+test=glare_races``       reads with the header byte at ring_clk edges R - 4 to R + 4 of
+                                           the update, and R - 2, R - 1 with the update just after a
+                                           ring_clk edge: old count up to R - 2, new from R - 1; reads at
+                                           -4 to +4 around BUSY's fall and after STATUS reads BUSY 0: new
+glare_reset    ``+test=glare_reset``       ``rst_n`` falls in clk cycles U - 1 and U and ring_clk cycles
+                                           R - 1 to R + 2 of an update, with the toggle turning to 0 and to
+                                           1: GLARE_COUNT reads 0 after reset, the next frame's count is
+                                           exact
+=============  ==========================  ===============================================================
+
+U is the clk edge at which the core takes the count: the last quad's cycle
+plus ``(W + 2) T + K_COMMIT + 1``, with ``K_COMMIT = K_OUT - 1`` from the
+run's first beat. R is the first ring_clk edge after U (*Tenaya-NPU block
+specification*, section 6.5). A read whose header byte is sampled at edge H
+latches its word at edge H + 4. glare_races places the frame so that U lies
+less than one clk period before R, or less than one after R - 1, so that
+an update one cycle late or early changes what the read at R - 1 or R - 2
+returns.
+
+``tb/npu_ring_glare_checks.sv`` holds an assertion bound into every
+``npu_ring``: the held count changes only with a new toggle, and never while
+a copy is pending. ``tb/run.sh`` compiles it into every run (``--assert``),
+and so does the ring unit test, which also makes it fail once
+(``+glare_violation``). The sign-off bench does not list it, since it looks
+inside the design.
+
 2. Checks in every run
 ======================
 
@@ -302,7 +364,9 @@
 outcome: ``reset_value``, ``reset_read``, ``reset_quad``, ``reset_probe``,
 ``reset_config``, ``cap``, ``testmode``, ``status_race``,
 ``threshold_race``, ``line_quads_race``, ``bias_race``, ``weight_address``
-and ``carry``. ``tb/run.sh breaks`` runs each once.
+and ``carry``, and for GLARE_COUNT ``glare_count``, ``glare_write``,
+``glare_withheld``, ``glare_published``, ``glare_race`` and ``glare_reset``.
+``tb/run.sh breaks`` runs each once.
 
 4. Timing taken from the specification
 ======================================
diff -ruN a/tb/npu_ring_glare_checks.sv b/tb/npu_ring_glare_checks.sv
--- a/tb/npu_ring_glare_checks.sv
+++ b/tb/npu_ring_glare_checks.sv
@@ -0,0 +1,58 @@
+// ============================================================================
+// npu_ring_glare_checks.sv : assertion on GLARE_COUNT's crossing (release 1.2)
+// ============================================================================
+//
+// Bound into every npu_ring instance by the bind statement at the end of
+// this file. tb/run.sh and the ring unit test compile it with the design.
+// The sign-off bench does not list it: it looks inside the design, which
+// the sign-off bench may not.
+//
+// A copy is pending from the clk edge at which npu_mask changes
+// glare_toggle until the ring_clk edge at which the node takes the count
+// and glare_toggle_seen takes the new toggle. The count's bits cross
+// without synchronizers of their own, so the held count must stand while
+// a copy is pending (block specification, section 6.5).
+
+module npu_ring_glare_checks (
+    input wire        clk,
+    input wire        core_rst,
+    input wire [19:0] glare_held,
+    input wire        glare_toggle,
+    input wire        glare_toggle_seen
+);
+
+    wire pending = (glare_toggle != glare_toggle_seen);
+
+    // From power-on the registers hold any value, and the reset
+    // synchronizers may show a reset of a few cycles before they have
+    // settled. The check starts with the first core reset that lasts 16
+    // clk edges; rst_n's 20 ns minimum gives about 29.
+    localparam [4:0] RESET_EDGES = 5'd16;
+
+    reg [4:0] reset_edges = 5'd0;
+
+    always @(posedge clk) begin
+        if (!core_rst)
+            reset_edges <= (reset_edges == RESET_EDGES) ? RESET_EDGES : 5'd0;
+        else if (reset_edges != RESET_EDGES)
+            reset_edges <= reset_edges + 5'd1;
+    end
+
+    wire reset_seen = (reset_edges == RESET_EDGES);
+
+    // The held count changes only with a new toggle, and only once the node
+    // has taken the previous toggle: never while a copy is pending.
+    held_stands_while_pending: assert property (
+        @(posedge clk) disable iff (core_rst || !reset_seen)
+        (glare_held != $past(glare_held)) |-> ((glare_toggle != $past(glare_toggle)) && !$past(pending))
+    ) else $error("GLARE_COUNT: the held count changed while a copy was pending, or without a new toggle");
+
+endmodule
+
+bind npu_ring npu_ring_glare_checks u_glare_checks (
+    .clk               (clk),
+    .core_rst          (core_rst),
+    .glare_held        (glare_held),
+    .glare_toggle      (glare_toggle),
+    .glare_toggle_seen (u_node.glare_toggle_seen)
+);
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -3,27 +3,36 @@
 # run.sh : build the testbench with Verilator and run it
 # ============================================================================
 #
-#   tb/run.sh           every run, then the runs that must fail
-#   tb/run.sh NAME      one run (a name of the list below, or powerup)
-#   tb/run.sh breaks    each check once with its expectation inverted; each
-#                       of these runs must end in BENCH FAIL
+#   COPY/tb/run.sh           every run, then the runs that must fail
+#   COPY/tb/run.sh NAME      one run (a name of the lists below, or powerup)
+#   COPY/tb/run.sh breaks    each check once with its expectation inverted;
+#                            each of these runs must end in BENCH FAIL
+#
+# This is the bench of a functional ECO's patched copy COPY (for GLARE_COUNT,
+# release 1.2: build/eco/glare_count/src). Run it from the project's root:
+# the copy's design.json and the bench's CASE_DIR name paths from there, as
+# sign-off reads them.
 #
 # A run that fails and is listed in tb/misses is reported as MISS and does
 # not fail the script; a listed run that passes does, so that the list is
 # kept true.
 
 set -u
-cd "$(dirname "$0")/.." || exit 1
+copy=$(cd "$(dirname "$0")/.." && pwd) || exit 1
+root=$(pwd)
 
-# TB_BUILD names another build folder, so that runs side by side do not share one
-build=${TB_BUILD:-$(pwd)/build/tb}
-root=${DATA_ROOT:-.}
+# TB_BUILD names another build folder, so that runs side by side do not
+# share one; by default the folder tb beside the copy
+build=${TB_BUILD:-$(dirname "$copy")/tb}
 period=0.6734
 
 # The runs that sign-off lists (design.json), then the run of this script
 # alone: powerup starts from a random state under ten seeds, which needs
 # Verilator's random initial state
 runs="workload cadence slow arith ring errors framing reset twoframe wide reset_states cap"
+# GLARE_COUNT (release 1.2): the runs of the ECO's sign-off configuration,
+# in its [[extra_bench]]
+glare_runs="glare_values glare_errors glare_edges glare_races glare_reset"
 own_runs="powerup"
 powerup_seeds="1 2 3 4 5 6 7 8 9 10"
 
@@ -43,25 +52,43 @@
 ring     +break=weight_address
 arith    +break=carry
 powerup  +break=reset_value
+workload      +break=glare_count
+twoframe      +break=glare_count
+arith         +break=glare_count
+glare_values  +break=glare_count
+glare_values  +break=glare_write
+glare_errors  +break=glare_withheld
+glare_edges   +break=glare_published
+glare_races   +break=glare_race
+glare_reset   +break=glare_reset
 "
 
-# design files and include folders
+# design files and include folders, from the copy's design.json
+design="$copy/design.json"
 if [ -z "${RTL_FILES:-}" ]; then
-  RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
-  RTL_INC=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["inc"] or []))')
+  RTL_FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
+  RTL_INC=$(python3 -c 'import json, sys; print(" ".join("-I" + d for d in json.load(open(sys.argv[1]))["inc"] or []))' "$design")
 fi
+for f in $RTL_FILES; do
+  if [ ! -f "$f" ]; then
+    echo "$f not found: run this script from the project's root"
+    exit 1
+  fi
+done
 models=""
-for m in tb/models/*.v; do
+for m in "$copy"/tb/models/*.v; do
   [ -f "$m" ] && models="$models $m"
 done
 
 # build; --x-initial unique lets +verilator+rand+reset+2 start the design
-# in a random state for the powerup run
+# in a random state for the powerup run. The assertions of
+# npu_ring_glare_checks.sv, bound into npu_ring, run in every run
+# (--assert, which Verilator 5 also takes by default).
 mkdir -p "$build"
-verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
+verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
   --timescale 1ns/1ps --top-module tenaya_npu_tb --build-jobs 4 \
-  --Mdir "$build/obj" -o tenaya_npu_tb ${RTL_INC:-} -Itb \
-  tb/tenaya_npu_tb.sv $RTL_FILES $models > "$build/build.log" 2>&1
+  --Mdir "$build/obj" -o tenaya_npu_tb ${RTL_INC:-} -I"$copy/tb" \
+  "$copy/tb/tenaya_npu_tb.sv" $RTL_FILES $models "$copy/tb/npu_ring_glare_checks.sv" > "$build/build.log" 2>&1
 if [ ! -x "$build/obj/tenaya_npu_tb" ]; then
   tail -30 "$build/build.log"
   echo "build failed, see $build/build.log"
@@ -70,7 +97,7 @@
 
 # a listed miss: the run's name at the start of a line of tb/misses
 is_miss() {
-  grep -q "^$1[[:space:]]" tb/misses 2>/dev/null
+  grep -q "^$1[[:space:]]" "$copy/tb/misses" 2>/dev/null
 }
 
 # one run: name, expected last line, plusargs
@@ -121,7 +148,7 @@
 misses=0
 case "${1:-}" in
   "")
-    for r in $runs $own_runs; do
+    for r in $runs $glare_runs $own_runs; do
       run_named "$r"
     done
     # the bench must reject a wrong expected beat
diff -ruN a/tb/tenaya_npu_tb.sv b/tb/tenaya_npu_tb.sv
--- a/tb/tenaya_npu_tb.sv
+++ b/tb/tenaya_npu_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [7:0] ADDR_WEIGHT_ADDR = 8'h10;
   localparam logic [7:0] ADDR_WEIGHT_DATA = 8'h11;
   localparam logic [7:0] ADDR_BIAS        = 8'h40;
+  localparam logic [7:0] ADDR_GLARE_COUNT = 8'h12;
   localparam int         NUM_SCALES       = 5;
   localparam int         NUM_BIASES       = 37;
   localparam logic [15:0] ID_MAGIC        = 16'h7E4A;
@@ -67,7 +68,9 @@
   localparam int    QUAD_MEM  = 8192;
   localparam int    BEAT_MEM  = 8192;
   localparam int    RING_MEM  = 4096;
-  localparam string CASE_DIR  = "tests/cases";
+  // the cases of the ECO's patched copy, which the copy's
+  // model/make_cases.py writes; the bench runs from the project's root
+  localparam string CASE_DIR  = "build/eco/glare_count/src/tests/cases";
   localparam logic [35:0] QUAD_END = 36'hF_0000_0000;
   localparam logic [99:0] BEAT_END = {4'hF, 96'h0};
   localparam logic [39:0] RING_END = 40'hFF_0000_0000;
@@ -694,6 +697,7 @@
   int          frame_beats = -1;
   int          frame_tuser = -1;
   int          frame_tlast [$];
+  int          case_glare  = -1;
 
   function automatic bit file_exists(input string path);
     int fd;
@@ -740,6 +744,25 @@
     $fclose(fd);
   endtask
 
+  // case.txt's line "GLARE_COUNT N": the count that GLARE_COUNT reads after
+  // the case's frame. A frame that ends early gives no number (-1).
+  task automatic load_glare_count(input string path);
+    int    fd;
+    int    value;
+    string line;
+    case_glare = -1;
+    if (!file_exists(path))
+      return;
+    fd = $fopen(path, "r");
+    while (!$feof(fd)) begin
+      line = "";
+      void'($fgets(line, fd));
+      if ($sscanf(line, "GLARE_COUNT %d", value) == 1)
+        case_glare = value;
+    end
+    $fclose(fd);
+  endtask
+
   task automatic load_case(input string name);
     string path;
     case_name = name;
@@ -773,6 +796,7 @@
         out_count++;
     end
     load_frame_text({CASE_DIR, "/", name, "/frame.txt"});
+    load_glare_count({CASE_DIR, "/", name, "/case.txt"});
     note($sformatf("case %s: %0d quads, lines of %0d, %0d lines, %0d expected beats",
                    name, in_count, case_w, case_lines, out_count));
   endtask
@@ -1233,10 +1257,12 @@
     configure("arith");
     clean_frame(start_after_config(), qi, 0, "arith", r);
     wait_cycle(engine_idle);
+    expect_glare_count(case_glare, "glare_count", "arith: GLARE_COUNT");
     load_case("allglare");
     configure("allglare");
     clean_frame(start_after_config(), qi, 0, "allglare", r);
     wait_cycle(engine_idle);
+    expect_glare_count(case_glare, "glare_count", "allglare: GLARE_COUNT");
 
     // split sums large enough to carry near bit 20 of the pickup's adder
     load_case("carry");
@@ -1245,6 +1271,7 @@
     configure("carry");
     clean_frame(start_after_config(), qi, 0, "carry", r);
     wait_cycle(engine_idle);
+    expect_glare_count(case_glare, "glare_count", "carry: GLARE_COUNT");
     final_status();
   endtask
 
@@ -1608,9 +1635,11 @@
     longint      idle_a;
     logic [35:0] word;
     int          w;
+    int          glare_first;
     bring_up();
     load_case("workload");
     configure("workload");
+    glare_first = case_glare;
     w = case_w;
     first = start_after_config();
     expect_exact_frame(qi);
@@ -1637,7 +1666,12 @@
       schedule_quad(flush_end(b.last, case_w, qi) - qi + longint'(i) * qi, word, 1'b0);
     end
     engine_idle = flush_end(b.last, case_w, qi);
+
+    // GLARE_COUNT (release 1.2): workload's count while second runs, read
+    // here so that second keeps the minimum gap; second's after its frame
+    expect_glare_count(glare_first, "glare_count", "twoframe: GLARE_COUNT after workload");
     wait_beats(engine_idle, "second");
+    expect_glare_count(case_glare, "glare_count", "twoframe: GLARE_COUNT after second");
     wait_cycle(schedule_end + longint'(5 * case_w + 16) * qi);
     ring_idle(STATUS_SETTLE);
     check_status(ST_TUSER_POSITION, ST_LONG_FRAME, 0, "TUSER one T early");
@@ -2285,6 +2319,458 @@
   endtask
 
   // ==========================================================================
+  // GLARE_COUNT (release 1.2)
+  // ==========================================================================
+
+  // GLARE_COUNT, address 0x12, read only: bits 19:0 hold the number of
+  // present active positions of the last complete frame that H marks as
+  // glare (block specification, sections 2.3, 6.3 and 6.5). An error that
+  // ends a frame early withholds its count. glare_expected is the value
+  // that the register must read.
+  int glare_expected = 0;
+
+  // check names the +break check of this read: its expected value is then
+  // off by one, and the run must fail
+  task automatic expect_glare_count(input int expected, input string check, input string label);
+    logic [31:0] value;
+    logic [31:0] wanted;
+    if (expected < 0) begin
+      fail($sformatf("%s: case %s gives no GLARE_COUNT in its case.txt", label, case_name));
+      return;
+    end
+    wanted = 32'(expected);
+    if (broken(check))
+      wanted = wanted ^ 32'h1;
+    ring_read(ADDR_GLARE_COUNT, value);
+    if (value !== wanted)
+      fail($sformatf("%s: GLARE_COUNT reads %0d (0x%08h), expected %0d", label, value, value, wanted));
+  endtask
+
+  // K_COMMIT = K_OUT - 1 (block specification, section 7.4). K_OUT comes
+  // from the latency of the run's first beat, so a run measures one frame
+  // before it places anything at the update.
+  function automatic longint k_commit();
+    return kout_plus_one - 2;
+  endfunction
+
+  // The runs that place requests at the update measure K_OUT first
+  task automatic need_k_out();
+    if (kout_plus_one < 0)
+      abort_run("GLARE_COUNT timing needs K_OUT, and no beat has left yet");
+  endtask
+
+  // The clk edge at which the core takes a complete frame's count: the end
+  // of cycle K_COMMIT of slot P_last + W + 2, whose commit carries H's
+  // result for the frame's last position (FRAME_LINES - 1, W - 1). The
+  // frame's last quad is taken in cycle last.
+  function automatic longint glare_update_edge(input longint last, input int w, input int t);
+    return last + longint'(w + 2) * t + k_commit() + 1;
+  endfunction
+
+  // R, the first ring_clk edge after a clk edge. For the update edge, the
+  // node's synchronizer takes the new toggle at R, the copy takes the count
+  // at R + 2, and a read whose header byte is sampled at edge R - 1 or
+  // later latches the new count (at edge H + 4, as its first data byte
+  // enters stage 3).
+  function automatic longint glare_ring_edge(input longint clk_edge);
+    return ring_edge_after_ns(clk_edge_ns(clk_edge));
+  endfunction
+
+  // The core leaves FLUSH at the end of the cycle in which the next frame's
+  // TUSER may first be taken, so BUSY is low from the next edge.
+  function automatic longint busy_fall_edge(input longint last, input int w, input int t);
+    return flush_end(last, w, t) + 1;
+  endfunction
+
+  // The first start from first on at which the loaded case's update edge U
+  // lies less than one clk period before a ring_clk edge (late = 1: an
+  // update one cycle later would reach the node one ring_clk edge later),
+  // or less than one clk period after one (late = 0: an update one cycle
+  // earlier would reach it one edge earlier). 2 ps around an edge are
+  // avoided, where the order of the two edges is the simulator's choice.
+  task automatic aligned_start(input longint first, input int t, input bit late, output longint start);
+    longint offset;
+    real    update_ns;
+    real    to_next;
+    bit     found;
+    offset = longint'(in_count - 1) * t + longint'(case_w + 2) * t + k_commit() + 1;
+    found  = 1'b0;
+    start  = first;
+    for (longint candidate = first; candidate < first + 64 && !found; candidate++) begin
+      update_ns = clk_edge_ns(candidate + offset);
+      to_next   = ring_edge_ns(ring_edge_after_ns(update_ns)) - update_ns;
+      if (late)
+        found = to_next > 0.002 && to_next < period_meas_ns - 0.002;
+      else
+        found = RING_PERIOD_NS - to_next > 0.002 && RING_PERIOD_NS - to_next < period_meas_ns - 0.002;
+      if (found)
+        start = candidate;
+    end
+    if (!found)
+      fail("GLARE_COUNT: no frame start puts the update next to a ring_clk edge");
+  endtask
+
+  // A read whose header byte is sampled at ring_clk edge header_edge. The
+  // ring must be idle in the cycle before, so the call must come earlier.
+  task automatic ring_read_from(input logic [7:0] address, input longint header_edge, output logic [31:0] data);
+    logic [7:0] bytes [8];
+    int         id;
+    data = 32'hxxxx_xxxx;
+    if (rcycle >= header_edge) begin
+      fail($sformatf("read of 0x%02h for ring_clk edge %0d asked for at edge %0d", address, header_edge, rcycle));
+      return;
+    end
+    while (rcycle < header_edge)
+      @(negedge ring_clk);
+    packet_bytes(8'h00, address, 32'h0, bytes);
+    ring_send(bytes, 6, 1, 1'b0, 1'b0, 1'b1, id);
+    if (pkt_last_rcycle[id % PKT_SLOTS] != header_edge + 5)
+      fail($sformatf("read of 0x%02h: header sampled at edge %0d, not %0d", address,
+                     pkt_last_rcycle[id % PKT_SLOTS] - 5, header_edge));
+    ring_wait_reply(id);
+    data = pkt_out_data[id % PKT_SLOTS];
+  endtask
+
+  // A write of GLARE_COUNT is carried out by the node as a write of ID is:
+  // its reply has the done bit set once the core is out of reset, and the
+  // core ignores it. No register changes and nothing is refused.
+  task automatic glare_write_checks(input logic [31:0] id, input string label);
+    logic [7:0]  bytes [8];
+    int          packet;
+    logic [7:0]  address;
+    logic [31:0] mask;
+    logic [31:0] saved [9];
+    logic [31:0] value;
+    for (int n = 0; n < 9; n++) begin
+      config_register(n, address, mask);
+      ring_read(address, saved[n]);
+    end
+    for (int i = 0; i < 3; i++) begin
+      address = (i == 0) ? ADDR_ID : ADDR_GLARE_COUNT;
+      packet_bytes(HDR_WRITE, address, (i == 2) ? 32'h0000_0000 : 32'hFFFF_FFFF, bytes);
+      ring_send(bytes, 6, (broken("glare_write") && i != 0) ? 0 : 1, 1'b0, 1'b0, 1'b0, packet);
+      ring_wait_reply(packet);
+    end
+    ring_idle(STATUS_SETTLE);
+    expect_register(ADDR_ID, id, {label, ": ID after writes of ID and GLARE_COUNT"});
+    expect_glare_count(glare_expected, "glare_count", {label, ": GLARE_COUNT after its writes"});
+    for (int n = 0; n < 9; n++) begin
+      config_register(n, address, mask);
+      ring_read(address, value);
+      if (value !== saved[n])
+        fail($sformatf("%s: register 0x%02h reads 0x%08h after writes of GLARE_COUNT, 0x%08h before",
+                       label, address, value, saved[n]));
+    end
+  endtask
+
+  // GLARE_COUNT after reset, after frames of known counts, and against writes
+  task automatic test_glare_values();
+    stream_t     r;
+    longint      first;
+    logic [31:0] id;
+    string       name;
+    int          expected;
+    bring_up();
+    ring_read(ADDR_ID, id);
+    glare_expected = 0;
+    expect_glare_count(glare_expected, "glare_count", "GLARE_COUNT after reset");
+    glare_write_checks(id, "idle");
+    check_status(0, 0, 0, "after writes of ID and GLARE_COUNT");
+
+    // during the first frame the register keeps its value, and writes of
+    // ID and GLARE_COUNT are not refused
+    load_case("small");
+    configure("small");
+    first = start_after_config();
+    fork
+      clean_frame(first, qi, 0, "small", r);
+      begin
+        wait_cycle(first + 4 * longint'(qi));
+        glare_write_checks(id, "during a frame");
+        check_status(0, 0, 1, "after writes of ID and GLARE_COUNT during a frame");
+      end
+    join
+    wait_cycle(engine_idle);
+
+    // small, small again with no write between (the count starts again at
+    // each frame), every position glare (LINE_QUADS x FRAME_LINES, from the
+    // registers) on 3 lines and on 128 (1,024, whose last count carries into
+    // bit 10), no position glare, small again
+    for (int step = 0; step < 6; step++) begin
+      case (step)
+        0, 1:    name = "small";
+        2:       name = "smallglare";
+        3:       name = "tallglare";
+        4:       name = "smallclear";
+        default: name = "small";
+      endcase
+      if (step != 0 && step != 1) begin
+        load_case(name);
+        configure(name);
+      end
+      if (step != 0) begin
+        clean_frame(start_after_config(), qi, 0, name, r);
+        wait_cycle(engine_idle);
+      end
+      expected = case_glare;
+      if (step == 2 || step == 3) begin
+        expected = cfg_line_quads() * cfg_frame_lines();
+        if (case_glare != expected)
+          fail($sformatf("case %s gives GLARE_COUNT %0d, LINE_QUADS x FRAME_LINES is %0d", name, case_glare, expected));
+      end
+      if (step == 4)
+        expected = 0;
+      glare_expected = expected;
+      expect_glare_count(glare_expected, "glare_count", $sformatf("%s, frame %0d: GLARE_COUNT", name, step));
+    end
+    glare_write_checks(id, "after frames");
+    final_status();
+  endtask
+
+  // An error frame of the loaded case at interval t_err. The engine runs
+  // its remaining slots and flush at QI, as in error_scenario; GLARE_COUNT
+  // must then still read the previous frame's count.
+  task automatic glare_error_frame(input string label, input int dev, input int dev_quad, input int late_gap,
+                                   input int t_err, input int required, input int allowed);
+    stream_t r;
+    longint  base;
+    longint  next;
+    int      positions;
+    note($sformatf("scenario %s", label));
+    expect_framing(cfg_frame_lines(), cfg_line_quads());
+    stream_frame(start_after_config(), t_err, 1'b0, dev, dev_quad, late_gap, 0, r);
+    positions = cfg_frame_lines() * case_w;
+    base      = r.detect;
+    if (r.received >= 2)
+      base = max2(base, r.last + t_err);
+    next = base + longint'(positions - r.received + 5 * case_w + 15) * qi + qi + 8;
+    fork
+      wait_beats(next, label);
+      begin
+        wait_cycle(r.detect + 8);
+        ring_idle(STATUS_SETTLE);
+        check_status(required, allowed, BUSY_ANY, label);
+        clear_status();
+      end
+    join
+    engine_idle = next;
+    wait_cycle(next);
+    expect_glare_count(glare_expected, "glare_withheld", {label, ": GLARE_COUNT withheld"});
+  endtask
+
+  // Each error that ends a frame early withholds the frame's count: in row
+  // 1 at THRESHOLD -128 after a frame of small (5), where the frame would
+  // count 9, and at the frame's last quad at small's threshold after a frame
+  // at -128 (24), where it would count 5.
+  task automatic test_glare_errors();
+    stream_t r;
+    int      t_err;
+    int      mid;
+    int      dev;
+    int      quad;
+    int      late_gap;
+    int      required;
+    int      allowed;
+    string   label;
+    bring_up();
+    load_case("small");
+    configure("small");
+    t_err = qi + 12;
+    mid   = case_w + HALO + 1;
+    for (int trial = 0; trial < 12; trial++) begin
+      load_case((trial % 2 == 0) ? "small" : "smallglare");
+      configure(case_name);
+      clean_frame(start_after_config(), qi, 0, case_name, r);
+      wait_cycle(engine_idle);
+      glare_expected = case_glare;
+      expect_glare_count(glare_expected, "glare_count", {case_name, ": GLARE_COUNT before an error frame"});
+      load_case((trial % 2 == 0) ? "smallglare" : "small");
+      configure(case_name);
+      quad     = (trial % 2 == 0) ? mid : in_count - 1;
+      late_gap = 0;
+      allowed  = 0;
+      case (trial / 2)
+        0: begin dev = DEV_OVERRUN; required = ST_OVERRUN; allowed = ST_INTERVAL; label = "overrun"; end
+        1: begin dev = DEV_LATE;    required = ST_INTERVAL; late_gap = t_err + 1; label = "late quad"; end
+        2: begin dev = DEV_EARLY;   required = ST_INTERVAL; label = "early quad"; end
+        3: begin dev = DEV_STOP;    required = ST_INTERVAL; label = "missing quad"; end
+        4: begin
+          dev      = (trial % 2 == 0) ? DEV_TLAST_SET : DEV_TLAST_CLEAR;
+          required = ST_LINE_LENGTH;
+          label    = (trial % 2 == 0) ? "TLAST inside a line" : "TLAST missing";
+        end
+        default: begin dev = DEV_TUSER; required = ST_TUSER_POSITION | ST_SHORT_FRAME; label = "TUSER"; end
+      endcase
+      label = $sformatf("%s at quad %0d of %s", label, quad, case_name);
+      glare_error_frame(label, dev, quad, late_gap, t_err, required, allowed);
+    end
+    final_status();
+  endtask
+
+  // Errors that leave the frame complete leave its count published: a
+  // TUSER in the flush, and a LONG_FRAME quad, each taken in the cycle
+  // before the commit that publishes the count, in it, and after it. The
+  // cases alternate between counts 24 and 5, so a count that was not
+  // published reads the previous one.
+  task automatic test_glare_edges();
+    stream_t r;
+    longint  first;
+    longint  commit_cycle;
+    int      d;
+    bit      tuser;
+    string   label;
+    bring_up();
+    load_case("small");
+    configure("small");
+    clean_frame(start_after_config(), qi, 0, "small", r);
+    wait_cycle(engine_idle);
+    glare_expected = case_glare;
+    need_k_out();
+    for (int trial = 0; trial < 6; trial++) begin
+      d     = trial % 3 - 1;
+      tuser = (trial < 3);
+      load_case((trial % 2 == 0) ? "smallglare" : "small");
+      configure(case_name);
+      label = $sformatf("%s with %s in cycle C%s, C the commit cycle", case_name,
+                        pick(tuser, "TUSER", "a LONG_FRAME quad"), offset_text(d));
+      first = start_after_config();
+      expect_exact_frame(qi);
+      stream_frame(first, qi, 1'b1, DEV_NONE, 0, 0, 0, r);
+      commit_cycle = glare_update_edge(r.last, case_w, qi) - 1;
+      schedule_quad(commit_cycle + d, tuser ? in_mem[0] : extra_quad(5), 1'b0);
+      engine_idle = flush_end(r.last, case_w, qi);
+      wait_beats(engine_idle, label);
+      wait_cycle(engine_idle);
+      ring_idle(STATUS_SETTLE);
+      check_status(tuser ? ST_TUSER_POSITION : ST_LONG_FRAME, tuser ? ST_LONG_FRAME : 0, 0, label);
+      clear_status();
+      glare_expected = case_glare;
+      expect_glare_count(glare_expected, "glare_published", {label, ": GLARE_COUNT published"});
+    end
+    final_status();
+  endtask
+
+  // Reads of GLARE_COUNT whose header byte is sampled at ring_clk edges
+  // R - 4 to R + 4 around the update, with the update less than one clk
+  // period before R, then at R - 2 and R - 1 with the update less than one
+  // period after R - 1. A read returns the old or the new count, the new
+  // one from R - 1 on. In the same frames, reads at edges -4 to +4 around
+  // the first ring_clk edge after BUSY falls in the core return the new
+  // count, and so does a read after STATUS reads BUSY 0.
+  task automatic test_glare_races();
+    stream_t     r;
+    longint      first;
+    longint      edge_r;
+    longint      edge_busy;
+    int          d;
+    bit          late;
+    bit          fresh;
+    int          old_count;
+    logic [31:0] value;
+    logic [31:0] wanted;
+    string       label;
+    bring_up();
+    load_case("small");
+    configure("small");
+    clean_frame(start_after_config(), qi, 0, "small", r);
+    wait_cycle(engine_idle);
+    glare_expected = case_glare;
+    need_k_out();
+    for (int trial = 0; trial < 11; trial++) begin
+      d    = (trial < 9) ? trial - 4 : trial - 11;
+      late = (trial < 9);
+      load_case((trial % 2 == 0) ? "smallglare" : "small");
+      configure(case_name);
+      old_count = glare_expected;
+      aligned_start(start_after_config(), qi, late, first);
+      expect_exact_frame(qi);
+      stream_frame(first, qi, 1'b1, DEV_NONE, 0, 0, 0, r);
+      engine_idle = flush_end(r.last, case_w, qi);
+      edge_r      = glare_ring_edge(glare_update_edge(r.last, case_w, qi));
+      edge_busy   = glare_ring_edge(busy_fall_edge(r.last, case_w, qi));
+      label = $sformatf("%s, update %s a ring_clk edge, read at R%s", case_name,
+                        pick(late, "just before", "just after"), offset_text(d));
+      fork
+        wait_beats(engine_idle, label);
+        begin
+          ring_read_from(ADDR_GLARE_COUNT, edge_r + d, value);
+          fresh  = (d >= -1) ^ (broken("glare_race") && d == -1);
+          wanted = 32'(fresh ? case_glare : old_count);
+          if (value !== wanted)
+            fail($sformatf("%s: GLARE_COUNT reads %0d, expected the %s count %0d", label, value,
+                           pick(fresh, "new", "old"), wanted));
+          ring_read_from(ADDR_GLARE_COUNT, edge_busy + d, value);
+          if (value !== 32'(case_glare))
+            fail($sformatf("%s: read at BUSY's fall%s: GLARE_COUNT reads %0d, expected %0d", label,
+                           offset_text(d), value, case_glare));
+        end
+      join
+      wait_cycle(engine_idle);
+      check_status(0, 0, 0, {label, ": STATUS after the frame"});
+      glare_expected = case_glare;
+      expect_glare_count(glare_expected, "glare_count", {label, ": GLARE_COUNT once BUSY reads 0"});
+    end
+    final_status();
+  endtask
+
+  // rst_n falls during an update: in the clk cycle before the update edge U
+  // and the one after it, and in ring_clk cycles R - 1 to R + 2, while the
+  // toggle crosses and the copy is taken. After the reset GLARE_COUNT reads
+  // 0, and the next frame's count is exact. The last two trials run one
+  // frame more before, so that the update turns the toggle from 0 to 1.
+  task automatic test_glare_reset();
+    stream_t r;
+    longint  first;
+    longint  update;
+    longint  edge_r;
+    real     fall_ns;
+    int      point;
+    string   label;
+    bring_up();
+    load_case("small");
+    configure("small");
+    clean_frame(start_after_config(), qi, 0, "small", r);
+    wait_cycle(engine_idle);
+    glare_expected = case_glare;
+    need_k_out();
+    for (int trial = 0; trial < 8; trial++) begin
+      point = (trial < 6) ? trial : 4 * (trial - 6);
+      load_case("small");
+      configure("small");
+      if (trial >= 6) begin
+        clean_frame(start_after_config(), qi, 0, "small, one frame more", r);
+        wait_cycle(engine_idle);
+      end
+      first = start_after_config();
+      expect_exact_frame(qi);
+      stream_frame(first, qi, 1'b1, DEV_NONE, 0, 0, 0, r);
+      update = glare_update_edge(r.last, case_w, qi);
+      edge_r = glare_ring_edge(update);
+      if (point < 2) begin
+        fall_ns = clk_edge_ns(update - 1 + point) + 0.5 * period_meas_ns;
+        label   = $sformatf("reset trial %0d: rst_n falls in clk cycle U%s", trial, offset_text(point - 1));
+      end else begin
+        fall_ns = ring_edge_ns(edge_r + point - 3) + 0.5 * RING_PERIOD_NS;
+        label   = $sformatf("reset trial %0d: rst_n falls in ring_clk cycle R%s", trial, offset_text(point - 3));
+      end
+      wait_cycle(update - 8);
+      #(fall_ns - $realtime);
+      note(label);
+      reset_pulse(RESET_NS);
+      check_after_reset(label);
+      glare_expected = 0;
+      expect_glare_count(0, "glare_reset", {label, ": GLARE_COUNT after reset"});
+      load_case("smallglare");
+      configure("smallglare");
+      clean_frame(start_after_config(), qi, 0, {label, ": next frame"}, r);
+      wait_cycle(engine_idle);
+      glare_expected = case_glare;
+      expect_glare_count(glare_expected, "glare_count", {label, ": GLARE_COUNT of the next frame"});
+    end
+    final_status();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2322,7 +2808,7 @@
     case (name)
       "workload", "cadence", "slow", "wide", "arith", "ring", "errors", "framing", "reset",
       "twoframe", "powerup", "reset_states", "reset_transfer", "reset_config", "testmode",
-      "cap", "races":
+      "cap", "races", "glare_values", "glare_errors", "glare_edges", "glare_races", "glare_reset":
         return 1'b1;
       default:
         return 1'b0;
@@ -2403,6 +2889,46 @@
     end
   end
 
+  initial begin : run_glare_values
+    wait (test_started);
+    if (test_name == "glare_values") begin
+      test_glare_values();
+      finish_run();
+    end
+  end
+
+  initial begin : run_glare_errors
+    wait (test_started);
+    if (test_name == "glare_errors") begin
+      test_glare_errors();
+      finish_run();
+    end
+  end
+
+  initial begin : run_glare_edges
+    wait (test_started);
+    if (test_name == "glare_edges") begin
+      test_glare_edges();
+      finish_run();
+    end
+  end
+
+  initial begin : run_glare_races
+    wait (test_started);
+    if (test_name == "glare_races") begin
+      test_glare_races();
+      finish_run();
+    end
+  end
+
+  initial begin : run_glare_reset
+    wait (test_started);
+    if (test_name == "glare_reset") begin
+      test_glare_reset();
+      finish_run();
+    end
+  end
+
   initial begin : run_reset_part
     wait (test_started);
     case (test_name)
@@ -2447,6 +2973,7 @@
       $display("FIGURE latency_cycles %0d", latency_max);
       $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
     end
+    expect_glare_count(case_glare, "glare_count", {name, ": GLARE_COUNT after the frame"});
   endtask
 
 endmodule
