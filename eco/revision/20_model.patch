diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -954,6 +954,24 @@
     return "\n".join(lines) + "\n"
 
 
+def register_reads(lanes, writes, result):
+    """The read value of every address once the case's frame has ended.
+
+    The ring file is written in order after a reset, then the frame runs
+    without error: STATUS reads 0 and GLARE_COUNT the frame's count.
+    """
+    registers = tm.RegisterMap(lanes)
+    for address, data in writes:
+        registers.write(address, data)
+    registers.glare_count = tm.glare_count(result.present, result.masks[0])
+    return registers.reads()
+
+
+def read_image(values):
+    """One 32-bit value a line for addresses 0x00 to 0xFF, with no end line."""
+    return "".join(f"{value:08X}\n" for value in values)
+
+
 def framing_text(beats):
     tuser = [index for index, beat in enumerate(beats) if beat.tuser]
     tlast = [index for index, beat in enumerate(beats) if beat.tlast]
@@ -1070,12 +1088,17 @@
     }
     if case.framing_only:
         files["frame.txt"] = framing_text(result.beats)
+    # Register reads only where the frame ends without error, since an
+    # error sets STATUS bits and may withhold the count
+    error_free = tm.frame_complete(result) and case.stream.shape[0] == case.params.frame_lines
     if schedule is not None:
         weights = {n: np.asarray(case.params.weights[n]) for n in range(tm.LAYERS)}
         for lanes in LANES_RANGE:
             words = schedule.weight_words(lanes, weights)
             writes = register_writes(case.params) + weight_writes(words)
             files[f"ring_L{lanes}.hex"] = ring_image(writes)
+            if error_free:
+                files[f"read_L{lanes}.hex"] = read_image(register_reads(lanes, writes, result))
     return files
 
 
diff -ruN a/model/tenaya_model.py b/model/tenaya_model.py
--- a/model/tenaya_model.py
+++ b/model/tenaya_model.py
@@ -29,6 +29,10 @@
 # GLARE_COUNT register (release 1.2): bits 19:0 hold the count
 GLARE_COUNT_BITS = 20
 
+# REVISION register (release 1.3.1): bits 3:0 hold the metal revision
+REVISION = 1
+REVISION_BITS = 4
+
 # Renormalization fixed point
 SCALE_BITS = 12
 SCALE_HALF = 1 << (SCALE_BITS - 1)
@@ -275,3 +279,115 @@
     if not frame_complete(result):
         return previous
     return glare_count(result.present, result.masks[0])
+
+
+# ============================================================================
+# Register map (release 1.3.1)
+# ============================================================================
+
+ADDRESSES = 256
+ADDRESS_ID = 0x00
+ADDRESS_STATUS = 0x01
+ADDRESS_LINE_QUADS = 0x02
+ADDRESS_FRAME_LINES = 0x03
+ADDRESS_THRESHOLD = 0x04
+ADDRESS_SCALE = 0x05
+ADDRESS_WEIGHT_ADDR = 0x10
+ADDRESS_WEIGHT_DATA = 0x11
+ADDRESS_GLARE_COUNT = 0x12
+ADDRESS_REVISION = 0x13
+ADDRESS_BIAS = 0x40
+
+ID_MAGIC = 0x7E4A
+STATUS_ERRORS = 0x7F
+STATUS_BUSY = 0x100
+
+RESET_LINE_QUADS = 64
+RESET_FRAME_LINES = 24
+RESET_THRESHOLD = 127
+RESET_SCALE = 1
+
+
+def quad_interval(lanes):
+    """QI: the cycles of one slot, ceil(333 / LANES) (section 4.1)."""
+    return -(-CHANNELS * TAPS // lanes)
+
+
+def register_names():
+    """Address -> name of every address that the map uses (section 6.3)."""
+    names = {
+        ADDRESS_ID: "ID",
+        ADDRESS_STATUS: "STATUS",
+        ADDRESS_LINE_QUADS: "LINE_QUADS",
+        ADDRESS_FRAME_LINES: "FRAME_LINES",
+        ADDRESS_THRESHOLD: "THRESHOLD",
+        ADDRESS_WEIGHT_ADDR: "WEIGHT_ADDR",
+        ADDRESS_WEIGHT_DATA: "WEIGHT_DATA",
+        ADDRESS_GLARE_COUNT: "GLARE_COUNT",
+        ADDRESS_REVISION: "REVISION",
+    }
+    for n in range(LAYERS):
+        names[ADDRESS_SCALE + n] = f"SCALE_{n}"
+    for c in range(CHANNELS):
+        names[ADDRESS_BIAS + c] = f"BIAS_{c}"
+    return names
+
+
+@dataclasses.dataclass
+class RegisterMap:
+    """The value that a read returns at each address of one node.
+
+    Writes are taken as writes between frames, with the core out of reset.
+    Only registers that read back change. A write of ID, WEIGHT_DATA,
+    GLARE_COUNT, REVISION, a bias or an unused address changes no read
+    value: weight words and biases go to the core and read as 0.
+    """
+    lanes: int
+    status: int = 0
+    line_quads: int = RESET_LINE_QUADS
+    frame_lines: int = RESET_FRAME_LINES
+    threshold: int = RESET_THRESHOLD
+    scale: list = dataclasses.field(default_factory=lambda: [RESET_SCALE] * LAYERS)
+    weight_addr: int = 0
+    glare_count: int = 0
+
+    def read(self, address):
+        if address == ADDRESS_ID:
+            return (ID_MAGIC << 16) | (self.lanes << 8) | quad_interval(self.lanes)
+        if address == ADDRESS_STATUS:
+            return self.status & (STATUS_ERRORS | STATUS_BUSY)
+        if address == ADDRESS_LINE_QUADS:
+            return self.line_quads
+        if address == ADDRESS_FRAME_LINES:
+            return self.frame_lines
+        if address == ADDRESS_THRESHOLD:
+            return self.threshold
+        if ADDRESS_SCALE <= address < ADDRESS_SCALE + LAYERS:
+            return self.scale[address - ADDRESS_SCALE]
+        if address == ADDRESS_WEIGHT_ADDR:
+            return self.weight_addr
+        if address == ADDRESS_GLARE_COUNT:
+            return self.glare_count
+        if address == ADDRESS_REVISION:
+            return REVISION
+        return 0
+
+    def write(self, address, data):
+        if address == ADDRESS_STATUS:
+            self.status &= ~(data & STATUS_ERRORS)
+        elif address == ADDRESS_LINE_QUADS:
+            self.line_quads = data & 0x3FF
+        elif address == ADDRESS_FRAME_LINES:
+            self.frame_lines = data & 0x3FF
+        elif address == ADDRESS_THRESHOLD:
+            self.threshold = data & 0xFF
+        elif ADDRESS_SCALE <= address < ADDRESS_SCALE + LAYERS:
+            # M in bits 15:0, SHIFT in bits 20:16
+            self.scale[address - ADDRESS_SCALE] = data & 0x1FFFFF
+        elif address == ADDRESS_WEIGHT_ADDR:
+            # reads back as written, not as the eighth WEIGHT_DATA write
+            # increments it
+            self.weight_addr = data & 0xFF
+
+    def reads(self):
+        return [self.read(address) for address in range(ADDRESSES)]
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -608,5 +608,104 @@
         self.assertIn("GLARE_COUNT 5, not 0", faults)
 
 
+# ============================================================================
+# Register map (release 1.3.1)
+# ============================================================================
+
+class RegisterMapTest(unittest.TestCase):
+    """Reads of every address: REVISION 1 at 0x13, unused addresses 0."""
+
+    def test_revision_reads_1(self):
+        registers = tm.RegisterMap(10)
+        self.assertEqual(registers.read(0x13), 1)
+        self.assertEqual(tm.REVISION, 1)
+        self.assertLess(tm.REVISION, 1 << tm.REVISION_BITS)
+
+    def test_neighbours_of_revision(self):
+        registers = tm.RegisterMap(10)
+        registers.glare_count = 5
+        self.assertEqual(registers.read(0x11), 0)
+        self.assertEqual(registers.read(0x12), 5)
+        self.assertEqual(registers.read(0x14), 0)
+
+    def test_unused_addresses_read_0(self):
+        registers = tm.RegisterMap(8)
+        used = tm.register_names()
+        unused = [address for address in range(256) if address not in used]
+        self.assertEqual(len(unused), 256 - 9 - tm.LAYERS - tm.CHANNELS)
+        self.assertIn(0x13 + 1, unused)
+        self.assertNotIn(0x13, unused)
+        for address in unused:
+            self.assertEqual(registers.read(address), 0, f"address 0x{address:02X}")
+
+    def test_id_and_reset_values(self):
+        registers = tm.RegisterMap(8)
+        self.assertEqual(registers.read(0x00), 0x7E4A082A)
+        self.assertEqual(tm.RegisterMap(10).read(0x00), 0x7E4A0A22)
+        self.assertEqual(registers.reads()[1:10], [0, 64, 24, 127, 1, 1, 1, 1, 1])
+
+    def test_write_of_revision_changes_nothing(self):
+        registers = tm.RegisterMap(10)
+        before = registers.reads()
+        for data in (0xFFFFFFFF, 0x0000000E, 0):
+            registers.write(0x13, data)
+        self.assertEqual(registers.reads(), before)
+
+    def test_writes_of_read_only_and_unused_addresses_change_nothing(self):
+        registers = tm.RegisterMap(10)
+        registers.glare_count = 24
+        before = registers.reads()
+        for address in [0x00, 0x11, 0x12, 0x13, 0x14, 0x3F, 0x40, 0x64, 0x65, 0xFF]:
+            registers.write(address, 0xFFFFFFFF)
+        self.assertEqual(registers.reads(), before)
+
+    def test_configuration_reads_back_its_bits(self):
+        registers = tm.RegisterMap(10)
+        for address in range(0x02, 0x0A):
+            registers.write(address, 0xFFFFFFFF)
+        registers.write(0x10, 0xFFFFFFFF)
+        self.assertEqual(registers.reads()[2:10], [0x3FF, 0x3FF, 0xFF] + [0x1FFFFF] * 5)
+        self.assertEqual(registers.read(0x10), 0xFF)
+
+    def test_status_write_one_to_clear(self):
+        registers = tm.RegisterMap(10)
+        registers.status = 0x140
+        registers.write(0x01, 0x3F)
+        self.assertEqual(registers.read(0x01), 0x140)
+        registers.write(0x01, 0xFFFFFFFF)
+        self.assertEqual(registers.read(0x01), 0x100)
+
+    def test_read_file_of_a_case(self):
+        case = make_cases.case_small()
+        files = make_cases.case_files(case, make_cases.load_schedule())
+        lines = files["read_L10.hex"].splitlines()
+        self.assertEqual(len(lines), 256)
+        self.assertEqual(lines[0x00], "7E4A0A22")
+        self.assertEqual(lines[0x02], "00000008")
+        self.assertEqual(lines[0x12], "00000005")
+        self.assertEqual(lines[0x13], "00000001")
+        self.assertEqual(lines[0x11], "00000000")
+        self.assertEqual(lines[0x14], "00000000")
+
+    def test_error_cases_have_no_read_file(self):
+        schedule = make_cases.load_schedule()
+        for builder in (make_cases.case_short23, make_cases.case_long25):
+            files = make_cases.case_files(builder(), schedule)
+            self.assertTrue("ring_L10.hex" in files)
+            self.assertFalse("read_L10.hex" in files)
+
+    def test_check_fails_on_modified_read_file(self):
+        quiet = io.StringIO()
+        with tempfile.TemporaryDirectory() as directory, contextlib.redirect_stdout(quiet):
+            arguments = ["--out", directory, "--case", "small"]
+            self.assertEqual(make_cases.main(arguments), 0)
+            path = pathlib.Path(directory) / "small" / "read_L8.hex"
+            lines = path.read_text().splitlines()
+            lines[0x13] = "00000002"
+            path.write_text("\n".join(lines) + "\n")
+            self.assertEqual(make_cases.main(["--check"] + arguments), 1)
+        self.assertIn("small/read_L8.hex differs at line 20", quiet.getvalue())
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -98,7 +98,8 @@
 ========
 
 Every hex file is read with ``$readmemh``: one value a line, upper-case hex
-without prefix, a fixed number of digits, and an end line.
+without prefix, a fixed number of digits, and an end line. The read files
+have a fixed 256 lines instead of an end line.
 
 ============  ======  ===================================================  ==============
 file          digits  value                                                end line
@@ -109,6 +110,8 @@
                       output order                                         zeros
 ring_L<N>     10      {address[7:0], data[31:0]}, one register write a     ``FF00000000``
 .hex                  line, for LANES = N (4 to 10)
+read_L<N>     8       data[31:0] that a read returns, one address a line   none: 256
+.hex                  from 0x00 to 0xFF, for LANES = N (4 to 10)           lines
 ============  ======  ===================================================  ==============
 
 The ring file writes LINE_QUADS, FRAME_LINES, THRESHOLD, SCALE_0 to SCALE_4
@@ -117,6 +120,13 @@
 before the first word and wherever the next word's address is not the
 previous one plus one.
 
+REVISION (release 1.3.1): ``read_L<N>.hex`` holds the model's register
+map (``RegisterMap`` in ``model/tenaya_model.py``) after the case's ring
+file has been written in order from reset and the case's frame has ended.
+STATUS then reads 0, GLARE_COUNT the frame's count, WEIGHT_ADDR the value
+last written, REVISION 1 and every unused address 0. Cases whose frame has
+an error (``short23``, ``long25``) have no such file.
+
 ``case.txt`` gives the case's settings, the share of glare positions, the
 histogram of k for each layer, and for each layer the share of saturated
 outputs and the number of rounding ties of each step and sign. ``frame.txt``
