diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -518,6 +518,49 @@
                 promises=("differs_from_small",))
 
 
+def case_smallglare():
+    """small with THRESHOLD -128: every position is glare (release 1.2)."""
+    small = case_small()
+    params = dataclasses.replace(small.params, threshold=tm.INT8_MIN)
+    purpose = [
+        "small with THRESHOLD -128, so that every position is glare: GLARE_COUNT",
+        "reads LINE_QUADS x FRAME_LINES = 24, L1 to L4 have k = 0 everywhere",
+        "and every output byte is 0. Only THRESHOLD differs from small, so the",
+        "testbench switches between the two with one register write.",
+    ]
+    return Case("smallglare", small.seed, params, small.stream, purpose,
+                promises=("all_zero", "glare_all"))
+
+
+def case_smallclear():
+    """small with M 0 at H: no position is glare (release 1.2)."""
+    small = case_small()
+    m = (0,) + tuple(small.params.m[1:])
+    params = dataclasses.replace(small.params, m=m)
+    purpose = [
+        "small with M 0 at H (SCALE_0), so that z_h is 0 at every position,",
+        f"below THRESHOLD {params.threshold}: no position is glare and GLARE_COUNT",
+        "reads 0. Only SCALE_0 differs from small.",
+    ]
+    return Case("smallclear", small.seed, params, small.stream, purpose,
+                promises=("glare_free",))
+
+
+def case_tallglare():
+    """small's network on 128 lines at THRESHOLD -128: GLARE_COUNT 1,024 (release 1.2)."""
+    seed = 128
+    rng = np.random.default_rng(seed)
+    params = dataclasses.replace(case_small().params, frame_lines=128, threshold=tm.INT8_MIN)
+    quads = rng.integers(0, 256, (params.frame_lines, params.width, 4))
+    purpose = [
+        "small's network on 128 lines at THRESHOLD -128: every position is",
+        "glare and the count reaches 8 x 128 = 1,024 at the frame's last active",
+        "position, whose count carries into bit 10. Only FRAME_LINES and",
+        "THRESHOLD differ from small.",
+    ]
+    return Case("tallglare", seed, params, quads, purpose, promises=("all_zero", "glare_all"))
+
+
 def spread_scale(y, low, high):
     """Bias, M and SHIFT that map the 2nd to 98th percentile of y onto low..high."""
     bottom = np.percentile(y, 2)
@@ -593,6 +636,9 @@
     case_resetcfg,
     case_smallbias,
     case_carry,
+    case_smallglare,
+    case_smallclear,
+    case_tallglare,
 )
 
 
@@ -654,6 +700,8 @@
               "step-4 ties of both signs at every layer with SHIFT above 0"),
     "all_zero": "every output byte 0",
     "differs_from_small": "the output differs from small's in byte 0 of some beats",
+    "glare_all": "GLARE_COUNT equal to LINE_QUADS x FRAME_LINES",
+    "glare_free": "GLARE_COUNT 0",
     "split_carry": ("at LANES 10, the sums that pickup pipe 0 adds reach a stuck "
                     "propagate term at bit 20 of levels 1 and 4 of the adder, and "
                     "some split sum carries across bit 20"),
@@ -715,6 +763,14 @@
     if "all_zero" in case.promises:
         if any(beat.tdata for beat in result.beats):
             faults.append("an output byte is not 0")
+    if "glare_all" in case.promises:
+        count = tm.glare_count(result.present, result.masks[0])
+        if count != case.params.line_quads * case.params.frame_lines:
+            faults.append(f"GLARE_COUNT {count}, not LINE_QUADS x FRAME_LINES")
+    if "glare_free" in case.promises:
+        count = tm.glare_count(result.present, result.masks[0])
+        if count != 0:
+            faults.append(f"GLARE_COUNT {count}, not 0")
     if "differs_from_small" in case.promises:
         small = case_small()
         reference = tm.run_frame(small.params, small.model_quads()).beats
@@ -924,6 +980,7 @@
         "M             " + " ".join(f"{value:7d}" for value in params.m),
         "SHIFT         " + " ".join(f"{value:7d}" for value in params.shift),
         f"output beats  {len(result.beats)}",
+        glare_count_line(result),
         "",
     ]
     lines += case.purpose
@@ -975,6 +1032,20 @@
     return "\n".join(lines) + "\n"
 
 
+def glare_count_line(result):
+    """The GLARE_COUNT that the register reads after the case's frame.
+
+    The testbench reads the number from this line. An error that ends a
+    frame early withholds its count, so the register keeps the previous
+    frame's value; the line then gives no number in that place.
+    """
+    count = tm.glare_count(result.present, result.masks[0])
+    if tm.frame_complete(result):
+        return f"GLARE_COUNT   {count}"
+    return (f"GLARE_COUNT   withheld: the frame ends early "
+            f"({count} glare positions before the cut)")
+
+
 def load_schedule():
     if not SCHEDULE_PATH.exists():
         return None
diff -ruN a/model/tenaya_model.py b/model/tenaya_model.py
--- a/model/tenaya_model.py
+++ b/model/tenaya_model.py
@@ -26,6 +26,9 @@
 LINE_QUADS_RANGE = (8, 960)
 FRAME_LINES_RANGE = (3, 1023)
 
+# GLARE_COUNT register (release 1.2): bits 19:0 hold the count
+GLARE_COUNT_BITS = 20
+
 # Renormalization fixed point
 SCALE_BITS = 12
 SCALE_HALF = 1 << (SCALE_BITS - 1)
@@ -239,3 +242,36 @@
 
     beats = output_beats(zs[-1])
     return FrameResult(beats, present, valids, accs, ks, zs, masks)
+
+
+# ============================================================================
+# Glare count (release 1.2)
+# ============================================================================
+
+def glare_count(present, mask_h):
+    """GLARE_COUNT of a frame: present active positions that H marks as glare.
+
+    Active positions are columns HALO to W - HALO - 1 (section 2.6). A
+    present position is glare when mask_h is 0 there, that is when
+    z_h >= THRESHOLD (section 2.3).
+    """
+    present = np.asarray(present, dtype=bool)
+    mask_h = np.asarray(mask_h, dtype=bool)
+    active = slice(HALO, present.shape[1] - HALO)
+    return int((present[:, active] & ~mask_h[:, active]).sum())
+
+
+def frame_complete(result):
+    """True when every position of the frame was received.
+
+    An error that ends the frame early leaves positions not present, the
+    last one included even where the error comes at the frame's last quad.
+    """
+    return bool(result.present.all())
+
+
+def glare_register(previous, result):
+    """GLARE_COUNT after a frame: its count, or previous when an error ended it early."""
+    if not frame_complete(result):
+        return previous
+    return glare_count(result.present, result.masks[0])
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -530,5 +530,83 @@
         self.assertIn("small/out.hex differs at line 4", quiet.getvalue())
 
 
+# ============================================================================
+# Glare count (release 1.2)
+# ============================================================================
+
+class GlareCountTest(unittest.TestCase):
+    """GLARE_COUNT: present active positions with z_h >= THRESHOLD."""
+
+    def frame(self, threshold, first_missing=None, red=None):
+        params = red_detector(zero_params(8, 3))
+        params.threshold = threshold
+        quads = np.zeros((3, 16, 4), dtype=np.int64)
+        if red is not None:
+            for r, c in red:
+                quads[r, c, 0] = 100
+        return tm.run_frame(params, quads, first_missing)
+
+    def test_glare_free_frame_counts_0(self):
+        # z_h is 0 everywhere, below THRESHOLD 1
+        result = self.frame(1)
+        self.assertEqual(tm.glare_register(7, result), 0)
+
+    def test_all_glare_frame_counts_every_active_position(self):
+        result = self.frame(-128)
+        self.assertEqual(tm.glare_register(7, result), 8 * 3)
+
+    def test_halo_is_excluded(self):
+        # glare in the halo columns 0 to 3 and 12 to 15, then at the first
+        # and last active columns 4 and 11
+        halo = [(r, c) for r in range(3) for c in (0, 3, 12, 15)]
+        self.assertEqual(tm.glare_register(7, self.frame(50, red=halo)), 0)
+        edges = [(0, 4), (2, 11)]
+        self.assertEqual(tm.glare_register(7, self.frame(50, red=halo + edges)), 2)
+
+    def test_glare_at_threshold_counts(self):
+        # z_h = 100 at the marked position: glare at THRESHOLD 100, not at 101
+        red = [(1, 6)]
+        self.assertEqual(tm.glare_register(7, self.frame(100, red=red)), 1)
+        self.assertEqual(tm.glare_register(7, self.frame(101, red=red)), 0)
+
+    def test_early_error_withholds(self):
+        # cut in row 1: 9 active positions were received, all of them glare
+        result = self.frame(-128, first_missing=16 + 5)
+        self.assertEqual(tm.glare_count(result.present, result.masks[0]), 9)
+        self.assertFalse(tm.frame_complete(result))
+        self.assertEqual(tm.glare_register(7, result), 7)
+
+    def test_error_at_the_last_quad_withholds(self):
+        # every active position was received, but the frame ended early
+        result = self.frame(-128, first_missing=3 * 16 - 1)
+        self.assertEqual(tm.glare_count(result.present, result.masks[0]), 24)
+        self.assertEqual(tm.glare_register(7, result), 7)
+
+    def test_largest_count_fits_the_register(self):
+        rows, cols = 1023, 960 + 2 * tm.HALO
+        present = np.ones((rows, cols), dtype=bool)
+        mask_h = np.zeros((rows, cols), dtype=bool)
+        count = tm.glare_count(present, mask_h)
+        self.assertEqual(count, 982_080)
+        self.assertLess(count, 1 << tm.GLARE_COUNT_BITS)
+
+    def test_case_text_gives_the_count(self):
+        case = make_cases.case_smallglare()
+        result = tm.run_frame(case.params, case.model_quads())
+        self.assertEqual(make_cases.glare_count_line(result), "GLARE_COUNT   24")
+        case = make_cases.case_short23()
+        result = tm.run_frame(case.params, case.model_quads(), case.first_missing)
+        self.assertTrue(make_cases.glare_count_line(result).startswith("GLARE_COUNT   withheld"))
+
+    def test_broken_glare_promise_is_reported(self):
+        case = make_cases.case_small()
+        case.promises = ("glare_all", "glare_free")
+        result = tm.run_frame(case.params, case.model_quads())
+        stats = make_cases.layer_statistics(case.params, result)
+        faults = make_cases.coverage_faults(case, result, stats)
+        self.assertIn("GLARE_COUNT 5, not LINE_QUADS x FRAME_LINES", faults)
+        self.assertIn("GLARE_COUNT 5, not 0", faults)
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -49,6 +49,13 @@
 carry         8           6            split sums of the pickup's adder with both
                                        parts above 2^17 and carries out of their low
                                        bits, and sums that carry across bit 20
+smallglare    8           3            small at THRESHOLD -128: every position glare,
+                                       GLARE_COUNT 24 (release 1.2)
+smallclear    8           3            small with M 0 at H: no position glare,
+                                       GLARE_COUNT 0 (release 1.2)
+tallglare     8           128          small's network at THRESHOLD -128: GLARE_COUNT
+                                       1,024, whose last count carries into bit 10
+                                       (release 1.2)
 ============  ==========  ===========  ==============================================
 
 The workload run's FIGURE lines (*Tenaya-NPU top testbench*, section 3.1)
@@ -70,6 +77,17 @@
 testbench switches between them and small without a weight reload. The
 generator checks that ``smallbias`` differs from small in its output.
 
+GLARE_COUNT (release 1.2): ``case.txt`` gives, in the line that starts
+with ``GLARE_COUNT``, the number of present active positions (columns 4 to
+``W - 5``) that the model marks as glare (``mask_h = 0``). The testbench
+reads this number. A case whose frame ends early on an error
+(``short23``) gives ``withheld`` there instead: the register keeps the
+previous frame's count. ``smallglare`` and ``smallclear`` differ from small
+in one register each, so the testbench switches between the three without a
+weight reload; ``tallglare`` differs from small in FRAME_LINES and
+THRESHOLD. The generator checks that ``smallglare`` and ``tallglare`` count
+LINE_QUADS x FRAME_LINES and ``smallclear`` 0.
+
 ``carry`` is checked against the adder bit by bit: ``case.txt`` gives, for
 each pickup pipe at LANES 10, the number of split sums, those that carry
 across bit 20, and those that a propagate term held at 1 at bit 20 of
