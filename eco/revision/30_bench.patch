diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -141,6 +141,57 @@
 (``+glare_violation``). The sign-off bench does not list it, since it looks
 inside the design.
 
+1.2 REVISION (release 1.3.1)
+----------------------------
+
+Release 1.3.1's copy, ``build/eco/revision/src``, applies the patches of
+release 1.2 and then those of ``eco/revision``. ``CASE_DIR`` names that
+copy's cases, and its build folder is ``build/eco/revision/tb`` unless
+``TB_BUILD`` names another. REVISION, address 0x13, reads 1 in bits 3:0
+(block specification, sections 6.3 and 6.6).
+
+Expected reads come from the model's register map. ``read_L<LANES>.hex``
+of a case holds the value of every address from 0x00 to 0xFF after the
+case's ring file and frame (``tests/cases/README.rst``). Sign-off's gate
+simulation runs only the twelve runs of ``design.json``, so twoframe reads
+0x11, 0x12, 0x13 and 0x14 after ``second`` and compares them with
+``second``'s file. The run below is not in ``design.json``. Release 1.3.1's
+sign-off configuration lists it as an ``[[extra_bench]]``, and
+``tb/run.sh`` runs it after the runs of section 1.1:
+
+==============  ===========================  ===========================================================
+run             plusargs                     content
+==============  ===========================  ===========================================================
+revision_sweep  ``+test=revision_sweep``     case ``small``: REVISION read during the frame, before and
+                                             after writes of 0xFFFFFFFF, 0xE and 0 to 0x13 (done bit set,
+                                             no WRITE_REFUSED); every address 0x00 to 0xFF against the
+                                             model after the frame, and again after the same writes;
+                                             three resets: a read of REVISION, a write of ID and a write
+                                             of REVISION at the first ring_clk edge that the node takes
+==============  ===========================  ===========================================================
+
+After ``rst_n`` rises, the node takes a packet whose header byte is sampled
+at ring_clk edge ``r + 2``, for the first edge ``r`` after the rise. The
+core's release reaches ``core_ready_ring`` one edge later, so the node still
+sees the core in reset when it takes that packet. The read there must
+return 1. The done bit of the write of REVISION there must equal that of
+the write of ID there (*Tenaya-NPU interface*, section 4.2, item 4).
+ID, STATUS, the configuration registers, GLARE_COUNT and REVISION are
+read after each reset.
+
+``tb/run.sh faults`` makes each fault below in a copy of the RTL, builds
+the bench on it in ``fault_NAME`` of the build folder, and runs twoframe and
+revision_sweep. Every one of these runs must end in ``BENCH FAIL``, and the
+script shows each run's first errors:
+
+===========  =====================================================
+fault        change in ``npu_ring_node.v``
+===========  =====================================================
+decode_0x17  REVISION decoded at 0x17 in place of 0x13
+decode_0x12  REVISION decoded at 0x12, behind GLARE_COUNT's item
+bit_1        bit 1 set in place of bit 0 (revision 2)
+===========  =====================================================
+
 2. Checks in every run
 ======================
 
@@ -365,8 +416,10 @@
 ``reset_config``, ``cap``, ``testmode``, ``status_race``,
 ``threshold_race``, ``line_quads_race``, ``bias_race``, ``weight_address``
 and ``carry``, and for GLARE_COUNT ``glare_count``, ``glare_write``,
-``glare_withheld``, ``glare_published``, ``glare_race`` and ``glare_reset``.
-``tb/run.sh breaks`` runs each once.
+``glare_withheld``, ``glare_published``, ``glare_race`` and ``glare_reset``,
+and for REVISION ``model_reads`` (in twoframe and revision_sweep),
+``revision_write`` and ``revision_reset``. ``tb/run.sh breaks`` runs each
+once.
 
 4. Timing taken from the specification
 ======================================
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -7,11 +7,13 @@
 #   COPY/tb/run.sh NAME      one run (a name of the lists below, or powerup)
 #   COPY/tb/run.sh breaks    each check once with its expectation inverted;
 #                            each of these runs must end in BENCH FAIL
+#   COPY/tb/run.sh faults    each fault of the list below made in a copy of
+#                            the RTL; each of its runs must end in BENCH FAIL
 #
-# This is the bench of a functional ECO's patched copy COPY (for GLARE_COUNT,
-# release 1.2: build/eco/glare_count/src). Run it from the project's root:
-# the copy's design.json and the bench's CASE_DIR name paths from there, as
-# sign-off reads them.
+# This is the bench of a functional ECO's patched copy COPY (for REVISION,
+# release 1.3.1: build/eco/revision/src, on GLARE_COUNT's patches of release
+# 1.2). Run it from the project's root: the copy's design.json and the
+# bench's CASE_DIR name paths from there, as sign-off reads them.
 #
 # A run that fails and is listed in tb/misses is reported as MISS and does
 # not fail the script; a listed run that passes does, so that the list is
@@ -33,6 +35,9 @@
 # GLARE_COUNT (release 1.2): the runs of the ECO's sign-off configuration,
 # in its [[extra_bench]]
 glare_runs="glare_values glare_errors glare_edges glare_races glare_reset"
+# REVISION (release 1.3.1): the address sweep, in the [[extra_bench]] of
+# release 1.3.1's sign-off configuration
+revision_runs="revision_sweep"
 own_runs="powerup"
 powerup_seeds="1 2 3 4 5 6 7 8 9 10"
 
@@ -61,8 +66,23 @@
 glare_edges   +break=glare_published
 glare_races   +break=glare_race
 glare_reset   +break=glare_reset
+twoframe        +break=model_reads
+revision_sweep  +break=model_reads
+revision_sweep  +break=revision_write
+revision_sweep  +break=revision_reset
 "
 
+# faults made by hand in the ring node, for tb/run.sh faults: name, then a
+# sed expression on rtl/npu_ring_node.v. Each fault must make every run of
+# fault_runs end in BENCH FAIL: twoframe reads 0x11 to 0x14 in sign-off's
+# gate simulation, and revision_sweep reads every address.
+faults="
+decode_0x17  s/ADDRESS_REVISION    = 8'h13;/ADDRESS_REVISION    = 8'h17;/
+decode_0x12  s/ADDRESS_REVISION    = 8'h13;/ADDRESS_REVISION    = 8'h12;/
+bit_1        s/METAL_REVISION = 4'd1;/METAL_REVISION = 4'd2;/
+"
+fault_runs="twoframe revision_sweep"
+
 # design files and include folders, from the copy's design.json
 design="$copy/design.json"
 if [ -z "${RTL_FILES:-}" ]; then
@@ -75,6 +95,52 @@
     exit 1
   fi
 done
+
+# Each fault: the RTL with npu_ring_node.v copied and changed, built in a
+# folder of its own by this script, whose must_fail mode runs fault_runs.
+# A sed expression that changes nothing fails the fault.
+if [ "${1:-}" = faults ]; then
+  failed=0
+  while read -r name expression; do
+    [ -n "$name" ] || continue
+    fault_dir="$build/fault_$name"
+    rm -rf "$fault_dir"
+    mkdir -p "$fault_dir/rtl"
+    node=""
+    fault_files=""
+    for f in $RTL_FILES; do
+      case "$f" in
+        */npu_ring_node.v)
+          node=$f
+          fault_files="$fault_files $fault_dir/rtl/npu_ring_node.v" ;;
+        *)
+          fault_files="$fault_files $f" ;;
+      esac
+    done
+    if [ -z "$node" ]; then
+      echo "fault $name: the design files hold no npu_ring_node.v"
+      failed=$((failed + 1))
+      continue
+    fi
+    sed "$expression" "$node" > "$fault_dir/rtl/npu_ring_node.v"
+    if cmp -s "$node" "$fault_dir/rtl/npu_ring_node.v"; then
+      echo "fault $name: '$expression' changes nothing in $node"
+      failed=$((failed + 1))
+      continue
+    fi
+    echo "fault $name: $(diff "$node" "$fault_dir/rtl/npu_ring_node.v" | grep '^>' | sed 's/^> *//')"
+    RTL_FILES="$fault_files" RTL_INC="${RTL_INC:-}" TB_BUILD="$fault_dir" \
+      sh "$0" must_fail $fault_runs || failed=$((failed + 1))
+  done <<EOF
+$faults
+EOF
+  echo "faults: $failed failed"
+  if [ "$failed" -ne 0 ]; then
+    exit 1
+  fi
+  exit 0
+fi
+
 models=""
 for m in "$copy"/tb/models/*.v; do
   [ -f "$m" ] && models="$models $m"
@@ -148,11 +214,19 @@
 misses=0
 case "${1:-}" in
   "")
-    for r in $runs $glare_runs $own_runs; do
+    for r in $runs $glare_runs $revision_runs $own_runs; do
       run_named "$r"
     done
     # the bench must reject a wrong expected beat
     run_one corrupt "BENCH FAIL" "+test=arith" "+corrupt_expected" ;;
+  must_fail)
+    # the runs named after must_fail, on a design with a fault; each must
+    # end in BENCH FAIL, and its first errors are shown
+    shift
+    for r in "$@"; do
+      run_one "$r" "BENCH FAIL" "+test=$r"
+      grep -m 3 '^ERROR' "$build/$r.log"
+    done ;;
   breaks)
     # a here-document, not a pipe, so that the counts stay in this shell
     while read -r r plusarg; do
diff -ruN a/tb/tenaya_npu_tb.sv b/tb/tenaya_npu_tb.sv
--- a/tb/tenaya_npu_tb.sv
+++ b/tb/tenaya_npu_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [7:0] ADDR_WEIGHT_DATA = 8'h11;
   localparam logic [7:0] ADDR_BIAS        = 8'h40;
   localparam logic [7:0] ADDR_GLARE_COUNT = 8'h12;
+  localparam logic [7:0] ADDR_REVISION    = 8'h13;
   localparam int         NUM_SCALES       = 5;
   localparam int         NUM_BIASES       = 37;
   localparam logic [15:0] ID_MAGIC        = 16'h7E4A;
@@ -68,9 +69,9 @@
   localparam int    QUAD_MEM  = 8192;
   localparam int    BEAT_MEM  = 8192;
   localparam int    RING_MEM  = 4096;
-  // the cases of the ECO's patched copy, which the copy's
+  // the cases of the patched copy of release 1.3.1, which the copy's
   // model/make_cases.py writes; the bench runs from the project's root
-  localparam string CASE_DIR  = "build/eco/glare_count/src/tests/cases";
+  localparam string CASE_DIR  = "build/eco/revision/src/tests/cases";
   localparam logic [35:0] QUAD_END = 36'hF_0000_0000;
   localparam logic [99:0] BEAT_END = {4'hF, 96'h0};
   localparam logic [39:0] RING_END = 40'hFF_0000_0000;
@@ -1672,6 +1673,12 @@
     expect_glare_count(glare_first, "glare_count", "twoframe: GLARE_COUNT after workload");
     wait_beats(engine_idle, "second");
     expect_glare_count(case_glare, "glare_count", "twoframe: GLARE_COUNT after second");
+
+    // REVISION (release 1.3.1) and its neighbours against the model, in a
+    // run that sign-off's gate simulation runs
+    load_model_reads("second");
+    expect_model_reads(ADDR_WEIGHT_DATA, ADDR_REVISION + 8'h01, "model_reads", "twoframe after second");
+
     wait_cycle(schedule_end + longint'(5 * case_w + 16) * qi);
     ring_idle(STATUS_SETTLE);
     check_status(ST_TUSER_POSITION, ST_LONG_FRAME, 0, "TUSER one T early");
@@ -2771,6 +2778,179 @@
   endtask
 
   // ==========================================================================
+  // REVISION (release 1.3.1)
+  // ==========================================================================
+
+  // REVISION, address 0x13, read only: the metal revision in bits 3:0, 1 in
+  // release 1.3.1 (block specification, sections 6.3 and 6.6). Expected
+  // reads come from the model's register map: read_L<LANES>.hex of a case
+  // holds the value of every address after the case's ring file and frame.
+  logic [31:0] model_reads [256];
+
+  task automatic load_model_reads(input string name);
+    string       path;
+    string       line;
+    int          fd;
+    int          count;
+    logic [31:0] value;
+    path = $sformatf("%s/%s/read_L%0d.hex", CASE_DIR, name, lanes);
+    if (!file_exists(path))
+      abort_run($sformatf("test data %s is missing", path));
+    fd    = $fopen(path, "r");
+    count = 0;
+    while (!$feof(fd)) begin
+      line = "";
+      void'($fgets(line, fd));
+      if (line.len() == 0)
+        continue;
+      if ($sscanf(line, "%h", value) != 1)
+        abort_run($sformatf("%s: line %0d is not a hex value", path, count + 1));
+      if (count < 256)
+        model_reads[count] = value;
+      count++;
+    end
+    $fclose(fd);
+    if (count != 256)
+      abort_run($sformatf("%s holds %0d values, not one for each of the 256 addresses", path, count));
+  endtask
+
+  // Reads of the addresses first to last against the model. check names
+  // the +break check: the expected REVISION is then off in bit 0.
+  task automatic expect_model_reads(input logic [7:0] first, input logic [7:0] last, input string check,
+                                    input string label);
+    logic [31:0] value;
+    logic [31:0] wanted;
+    int          errors_before;
+    errors_before = error_count;
+    for (int a = int'(first); a <= int'(last); a++) begin
+      wanted = model_reads[a];
+      if (broken(check) && 8'(a) == ADDR_REVISION)
+        wanted = wanted ^ 32'h1;
+      ring_read(8'(a), value);
+      if (value !== wanted)
+        fail($sformatf("%s: register 0x%02h reads 0x%08h, the model gives 0x%08h", label, a, value, wanted));
+    end
+    note($sformatf("%s: registers 0x%02h to 0x%02h read, %0d differ from the model", label, first, last,
+                   error_count - errors_before));
+  endtask
+
+  // Writes of all ones, of bits 3:1 and of zero to REVISION. Each is
+  // carried out as a write of an unused address: the reply has the done
+  // bit set, and nothing changes or is refused.
+  task automatic revision_writes();
+    logic [7:0]  bytes [8];
+    logic [31:0] data;
+    int          packet;
+    for (int i = 0; i < 3; i++) begin
+      case (i)
+        0:       data = 32'hFFFF_FFFF;
+        1:       data = 32'h0000_000E;
+        default: data = 32'h0000_0000;
+      endcase
+      packet_bytes(HDR_WRITE, ADDR_REVISION, data, bytes);
+      ring_send(bytes, 6, broken("revision_write") ? 0 : 1, 1'b0, 1'b0, 1'b0, packet);
+      ring_wait_reply(packet);
+    end
+    ring_idle(STATUS_SETTLE);
+  endtask
+
+  // A write whose header byte is sampled at ring_clk edge header_edge, with
+  // any done bit; done returns the one that the reply carries.
+  task automatic ring_write_from(input logic [7:0] address, input longint header_edge, output bit done);
+    logic [7:0] bytes [8];
+    int         id;
+    done = 1'b0;
+    if (rcycle >= header_edge) begin
+      fail($sformatf("write of 0x%02h for ring_clk edge %0d asked for at edge %0d", address, header_edge, rcycle));
+      return;
+    end
+    while (rcycle < header_edge)
+      @(negedge ring_clk);
+    packet_bytes(HDR_WRITE, address, 32'hFFFF_FFFF, bytes);
+    ring_send(bytes, 6, DONE_ANY, 1'b0, 1'b0, 1'b1, id);
+    if (pkt_last_rcycle[id % PKT_SLOTS] != header_edge + 5)
+      fail($sformatf("write of 0x%02h: header sampled at edge %0d, not %0d", address,
+                     pkt_last_rcycle[id % PKT_SLOTS] - 5, header_edge));
+    ring_wait_reply(id);
+    done = pkt_out_header[id % PKT_SLOTS][6];
+  endtask
+
+  // After rst_n rises, the ring domain leaves reset at the second ring_clk
+  // edge and the node takes a packet whose header byte is sampled at the
+  // third, edge r + 2 for the first edge r after the rise. core_ready_ring
+  // rises only after edge r + 3 (block specification, section 9.1), so
+  // that packet is taken while the node still sees the core in reset. A
+  // read of REVISION there must read 1, and a write of REVISION there must
+  // get the done bit that a write of ID gets in the same place.
+  task automatic revision_reset_checks();
+    logic [31:0] value;
+    logic [31:0] wanted;
+    longint      rise_edge;
+    bit          done [3];
+    string       label;
+    for (int trial = 0; trial < 3; trial++) begin
+      label = $sformatf("REVISION reset trial %0d", trial);
+      reset_pulse(RESET_NS);
+      rise_edge = ring_edge_after_ns($realtime);
+      case (trial)
+        0: begin
+          ring_read_from(ADDR_REVISION, rise_edge + 2, value);
+          wanted = model_reads[ADDR_REVISION];
+          if (broken("revision_reset"))
+            wanted = wanted ^ 32'h1;
+          if (value !== wanted)
+            fail($sformatf("%s: REVISION read at the first ring_clk edge that the node takes reads 0x%08h, expected 0x%08h",
+                           label, value, wanted));
+        end
+        1:       ring_write_from(ADDR_ID, rise_edge + 2, done[1]);
+        default: ring_write_from(ADDR_REVISION, rise_edge + 2, done[2]);
+      endcase
+      check_after_reset(label);
+      expect_register(ADDR_GLARE_COUNT, 32'h0, {label, ": GLARE_COUNT after reset"});
+      expect_register(ADDR_REVISION, model_reads[ADDR_REVISION], {label, ": REVISION after reset"});
+    end
+    note($sformatf("writes at the first ring_clk edge that the node takes: ID done %0d, REVISION done %0d",
+                   done[1], done[2]));
+    if ((done[1] != done[2]) != broken("revision_write"))
+      fail($sformatf("a write of REVISION at the first edge after reset has the done bit %0d, a write of ID %0d",
+                     done[2], done[1]));
+  endtask
+
+  // The full address sweep: REVISION while a frame runs and against writes
+  // during it, every address 0x00 to 0xFF against the model after the
+  // frame and again after writes of REVISION, then reads and writes at the
+  // first edge after a reset
+  task automatic test_revision_sweep();
+    stream_t r;
+    longint  first;
+    bring_up();
+    load_case("small");
+    configure("small");
+    load_model_reads("small");
+
+    first = start_after_config();
+    fork
+      clean_frame(first, qi, 0, "small", r);
+      begin
+        wait_cycle(first + longint'(in_count / 3) * qi);
+        check_status(0, 0, 1, "REVISION: before reads during a frame");
+        expect_model_reads(ADDR_REVISION, ADDR_REVISION, "model_reads", "during a frame");
+        revision_writes();
+        expect_model_reads(ADDR_REVISION, ADDR_REVISION, "model_reads", "during a frame, after writes of REVISION");
+        check_status(0, 0, 1, "REVISION: after its writes during a frame");
+      end
+    join
+    wait_cycle(engine_idle);
+
+    expect_model_reads(8'h00, 8'hFF, "model_reads", "sweep after small");
+    revision_writes();
+    expect_model_reads(8'h00, 8'hFF, "model_reads", "sweep after writes of REVISION");
+
+    revision_reset_checks();
+    final_status();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2808,7 +2988,8 @@
     case (name)
       "workload", "cadence", "slow", "wide", "arith", "ring", "errors", "framing", "reset",
       "twoframe", "powerup", "reset_states", "reset_transfer", "reset_config", "testmode",
-      "cap", "races", "glare_values", "glare_errors", "glare_edges", "glare_races", "glare_reset":
+      "cap", "races", "glare_values", "glare_errors", "glare_edges", "glare_races", "glare_reset",
+      "revision_sweep":
         return 1'b1;
       default:
         return 1'b0;
@@ -2928,6 +3109,14 @@
       finish_run();
     end
   end
+
+  initial begin : run_revision_sweep
+    wait (test_started);
+    if (test_name == "revision_sweep") begin
+      test_revision_sweep();
+      finish_run();
+    end
+  end
 
   initial begin : run_reset_part
     wait (test_started);
