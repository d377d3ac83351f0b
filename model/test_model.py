# ============================================================================
# test_model.py : unit tests of the reference model and case files
# ============================================================================

import contextlib
import io
import pathlib
import sys
import tempfile
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import make_cases  # noqa: E402
import tenaya_model as tm  # noqa: E402

# Table of section 2.5, typed in
SPEC_S = (0, 36864, 18432, 12288, 9216, 7373, 6144, 5266, 4608, 4096)

# Renormalizations worked by hand: (acc, k, y) with bias 0
HAND_Y = (
    # acc = 4096 gives y = S[k]
    (4096, 1, 36864), (4096, 2, 18432), (4096, 3, 12288),
    (4096, 4, 9216), (4096, 5, 7373), (4096, 6, 6144),
    (4096, 7, 5266), (4096, 8, 4608), (4096, 9, 4096),
    # acc * S = 4096 * n + 2048 rounds up, -4096 * n - 2048 rounds up too
    (1, 2, 5), (-1, 2, -4),
    (1, 6, 2), (-1, 6, -1),
    (2, 4, 5), (-2, 4, -4),
    (4, 8, 5), (-4, 8, -4),
    (1024, 7, 1317), (-1024, 7, -1316),
    (2048, 5, 3687), (-2048, 5, -3686),
    # no tie: 100 * 5266 = 128.56 * 4096
    (100, 7, 129), (-100, 7, -129),
)


def table_mismatches(table):
    """Hand-worked cases that renormalize gets wrong with this S table."""
    wrong = []
    for acc, k, expected in HAND_Y:
        y = int(tm.renormalize_steps(acc, k, 0, 1, 0, False, table).y)
        if y != expected:
            wrong.append((acc, k, y, expected))
    return wrong


# ============================================================================
# Scalar reference, written from the specification
# ============================================================================

def reference_renormalize(acc, k, bias, m, shift, unsigned):
    if k == 0:
        return 0
    y = (acc * SPEC_S[k] + 2048) // 4096 + bias
    if shift > 0:
        u = (y * m + 2 ** (shift - 1)) // 2 ** shift
    else:
        u = y * m
    low, high = (0, 255) if unsigned else (-128, 127)
    return max(low, min(high, u))


def reference_frame(params, quads, first_missing):
    """Position by position, in plain integers."""
    rows = params.frame_lines
    cols = params.line_quads + 8

    def inside(r, c):
        return 0 <= r < rows and 0 <= c < cols

    def present(r, c):
        return inside(r, c) and r * cols + c < first_missing

    def layer(n, sample, valid):
        weights = params.weights[n]
        outputs, inputs = len(weights), len(weights[0][0])
        base = tm.CHANNEL_BASE[n]
        values, counts = {}, {}
        for r in range(rows):
            for c in range(cols):
                k = 0
                acc = [0] * outputs
                for dr in (-1, 0, 1):
                    for dc in (-1, 0, 1):
                        t = 3 * (dr + 1) + (dc + 1)
                        q = (r + dr, c + dc)
                        if not (inside(*q) and valid(*q)):
                            continue
                        k += 1
                        for o in range(outputs):
                            for i in range(inputs):
                                acc[o] += int(weights[o][t][i]) * sample(*q)[i]
                counts[(r, c)] = k
                values[(r, c)] = [
                    reference_renormalize(acc[o], k, int(params.bias[base + o]),
                                          params.m[n], params.shift[n], n == 4)
                    for o in range(outputs)
                ]
        return values, counts

    def quad(r, c):
        return [int(v) for v in quads[r][c]]

    z_h, _ = layer(0, quad, present)

    def mask_h(r, c):
        return present(r, c) and z_h[(r, c)][0] < params.threshold

    values, counts = layer(1, quad, mask_h)
    for n in range(2, 5):
        previous_values, previous_counts = values, counts
        values, counts = layer(n, lambda r, c, v=previous_values: v[(r, c)],
                               lambda r, c, k=previous_counts: k[(r, c)] > 0)

    beats = []
    for r in range(rows):
        for c in range(4, cols - 4):
            tdata = sum(values[(r, c)][o] << (8 * o) for o in range(12))
            beats.append((int(r == 0 and c == 4), int(c == cols - 5), tdata))
    return beats


# ============================================================================
# Parameter sets
# ============================================================================

def zero_params(line_quads=8, frame_lines=3):
    weights = {n: np.zeros((tm.OUT_CHANNELS[n], 9, tm.IN_CHANNELS[n]), dtype=np.int64)
               for n in range(tm.LAYERS)}
    bias = np.zeros(tm.CHANNELS, dtype=np.int64)
    return tm.Params(line_quads, frame_lines, 100, weights, bias, (1,) * 5, (0,) * 5)


def red_detector(params):
    """H passes R of the centre tap: z_h = round(R * 9 / k)."""
    params.weights[0][0, 4, 0] = 1
    return params


def random_params(rng, line_quads, frame_lines):
    weights = {n: rng.integers(-128, 128, (tm.OUT_CHANNELS[n], 9, tm.IN_CHANNELS[n]))
               for n in range(tm.LAYERS)}
    bias = rng.integers(-5000, 5000, tm.CHANNELS)
    extremes = rng.choice(tm.CHANNELS, 4, replace=False)
    bias[extremes] = (tm.INT32_MIN, tm.INT32_MAX, tm.INT32_MIN, tm.INT32_MAX)
    m = tuple(int(v) for v in rng.integers(-32768, 32768, 5))
    shift = tuple(int(v) for v in rng.integers(12, 32, 5))
    threshold = int(rng.integers(-20, 20))
    return tm.Params(line_quads, frame_lines, threshold, weights, bias, m, shift)


# ============================================================================
# Renormalization
# ============================================================================

class STableTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual(tuple(int(v) for v in tm.s_table()), SPEC_S)

    def test_hand_worked_cases(self):
        self.assertEqual(table_mismatches(tm.s_table()), [])

    def test_wrong_table_is_detected(self):
        # Truncating 9 * 4096 / k instead of rounding changes only S[5]
        truncated = [0] + [9 * 4096 // k for k in range(1, 10)]
        wrong = table_mismatches(truncated)
        self.assertTrue(wrong)
        self.assertEqual({k for _, k, _, _ in wrong}, {5})
        with self.assertRaises(AssertionError):
            self.assertEqual(table_mismatches(truncated), [])


class RoundingTest(unittest.TestCase):

    def test_step3_ties(self):
        for acc, k, expected in HAND_Y:
            with self.subTest(acc=acc, k=k):
                y = int(tm.renormalize_steps(acc, k, 0, 1, 0, False).y)
                self.assertEqual(y, expected)

    def test_step4_ties_shift_1(self):
        # y = 3: 3 / 2 = 1.5 gives 2, -1.5 gives -1
        self.assertEqual(tm.renormalize(3, 9, 0, 1, 1, False), 2)
        self.assertEqual(tm.renormalize(-3, 9, 0, 1, 1, False), -1)
        self.assertEqual(tm.renormalize(5, 9, 0, 1, 1, False), 3)
        self.assertEqual(tm.renormalize(-5, 9, 0, 1, 1, False), -2)

    def test_step4_ties_shift_31(self):
        # y * M = 65536 * 16384 = 2^30, half of 2^31
        self.assertEqual(tm.renormalize(0, 9, 65536, 16384, 31, False), 1)
        self.assertEqual(tm.renormalize(0, 9, -65536, 16384, 31, False), 0)
        self.assertEqual(tm.renormalize(0, 9, 3 * 65536, 16384, 31, False), 2)
        self.assertEqual(tm.renormalize(0, 9, -3 * 65536, 16384, 31, False), -1)

    def test_step4_no_tie(self):
        # y * M / 2^4 = 7 * 3 / 16 = 1.3125 and -1.3125
        self.assertEqual(tm.renormalize(7, 9, 0, 3, 4, False), 1)
        self.assertEqual(tm.renormalize(-7, 9, 0, 3, 4, False), -1)

    def test_shift_0_is_exact(self):
        self.assertEqual(tm.renormalize(3, 9, 0, 25, 0, False), 75)
        self.assertEqual(tm.renormalize(3, 9, 0, -42, 0, False), -126)
        self.assertEqual(tm.renormalize(1, 9, 2, -32768, 0, False), -128)


class SaturationTest(unittest.TestCase):

    def test_int8(self):
        cases = ((127, 127), (128, 127), (100000, 127),
                 (-128, -128), (-129, -128), (-100000, -128))
        for y, expected in cases:
            with self.subTest(y=y):
                self.assertEqual(tm.renormalize(0, 9, y, 1, 0, False), expected)

    def test_unsigned(self):
        cases = ((0, 0), (-1, 0), (-100000, 0), (255, 255), (256, 255), (100000, 255))
        for y, expected in cases:
            with self.subTest(y=y):
                self.assertEqual(tm.renormalize(0, 9, y, 1, 0, True), expected)

    def test_int32_bias_with_extreme_scale(self):
        self.assertEqual(tm.renormalize(0, 9, tm.INT32_MAX, -32768, 31, False), -128)
        self.assertEqual(tm.renormalize(0, 9, tm.INT32_MIN, -32768, 31, False), 127)
        self.assertEqual(tm.renormalize(0, 9, tm.INT32_MAX, 32767, 31, True), 255)
        self.assertEqual(tm.renormalize(0, 9, tm.INT32_MIN, 32767, 31, True), 0)

    def test_wide_values_match_reference(self):
        rng = np.random.default_rng(1)
        acc = np.concatenate([rng.integers(-(1 << 22) + 1, 1 << 22, 2000),
                              [(1 << 22) - 1, -(1 << 22) + 1, 0, 1, -1]])
        k = rng.integers(0, 10, acc.size)
        bias = rng.integers(tm.INT32_MIN, tm.INT32_MAX, acc.size, endpoint=True)
        bias[:4] = (tm.INT32_MIN, tm.INT32_MAX, tm.INT32_MIN, tm.INT32_MAX)
        for m, shift in ((-32768, 31), (32767, 31), (-32768, 0), (32767, 0), (1234, 17)):
            for unsigned in (False, True):
                z = tm.renormalize(acc, k, bias, m, shift, unsigned)
                expected = [reference_renormalize(int(a), int(kk), int(b), m, shift, unsigned)
                            for a, kk, b in zip(acc, k, bias)]
                self.assertEqual(z.tolist(), expected)


class ZeroTapsTest(unittest.TestCase):

    def test_k0_is_zero_whatever_the_bias(self):
        for bias in (tm.INT32_MIN, -1, 0, 1, tm.INT32_MAX):
            for unsigned in (False, True):
                with self.subTest(bias=bias, unsigned=unsigned):
                    self.assertEqual(tm.renormalize(12345, 0, bias, 32767, 0, unsigned), 0)
                    self.assertEqual(tm.renormalize(0, 0, bias, -32768, 31, unsigned), 0)


# ============================================================================
# Layers, worked by hand on one 3x3 window
# ============================================================================

class HandWorkedLayerTest(unittest.TestCase):

    def test_head(self):
        weights = np.zeros((1, 9, 4), dtype=np.int64)
        weights[0, 4] = (1, 1, 1, 1)
        weights[0, 0] = (2, 0, 0, 0)
        x = np.zeros((3, 3, 4), dtype=np.int64)
        x[1, 1] = (10, 20, 30, 40)
        x[0, 0] = (50, 0, 0, 0)
        acc, k = tm.window_sum(x, np.ones((3, 3), dtype=bool), weights)
        z = tm.renormalize(acc, k[:, :, None], -72, 1, 1, False)

        # Centre: acc = 100 + 2 * 50 = 200, y = 128, u = 129 >> 1 = 64
        self.assertEqual((int(acc[1, 1, 0]), int(k[1, 1]), int(z[1, 1, 0])), (200, 9, 64))

        # Corner: acc = 50, k = 4, 50 * 9216 = 112.5 * 4096 gives 113, y = 41, u = 21
        self.assertEqual((int(acc[0, 0, 0]), int(k[0, 0]), int(z[0, 0, 0])), (50, 4, 21))

    def test_l1(self):
        x = np.zeros((3, 3, 4), dtype=np.int64)
        x[:, :, 0] = ((100, 100, 100), (10, 20, 30), (40, 50, 60))
        valid = np.array(((False,) * 3, (True,) * 3, (True,) * 3))
        weights = np.zeros((8, 9, 4), dtype=np.int64)
        weights[0, :, 0] = 1
        weights[1, :, 0] = -1
        weights[2, 8, 0] = 2
        bias = np.array((5, 5, -100, 0, 0, 0, 0, 0))
        acc, k = tm.window_sum(x, valid, weights)
        z = tm.renormalize(acc, k[:, :, None], bias, 3, 2, False)

        # Top row is glare: k = 6 and acc = 210
        self.assertEqual(int(k[1, 1]), 6)
        self.assertEqual(acc[1, 1, :3].tolist(), [210, -210, 120])

        # 210 * 6144 / 4096 = 315, y = 320, u = 962 >> 2 = 240, saturates
        # y = -310, u = -928 >> 2 = -232, saturates
        # 120 * 1.5 = 180, y = 80, u = 242 >> 2 = 60
        self.assertEqual(z[1, 1].tolist(), [127, -128, 60, 0, 0, 0, 0, 0])

    def test_l2_l3(self):
        x = np.zeros((3, 3, 8), dtype=np.int64)
        x[:, :, 0] = ((-128, 5, -3), (7, 10, -1), (4, 2, 127))
        x[:, :, 7] = 99
        valid = np.ones((3, 3), dtype=bool)
        valid[0, 0] = False
        valid[2, 2] = False
        weights = np.zeros((8, 9, 8), dtype=np.int64)
        weights[0, :, 0] = 2
        weights[1, 4, 7] = 1
        bias = np.array((-2, 0, 0, 0, 0, 0, 0, 0))
        acc, k = tm.window_sum(x, valid, weights)
        z = tm.renormalize(acc, k[:, :, None], bias, -1, 0, False)

        # Corner taps invalid: k = 7, acc = 2 * 24 = 48
        self.assertEqual(int(k[1, 1]), 7)
        self.assertEqual(acc[1, 1, :2].tolist(), [48, 99])

        # 48 * 5266 + 2048 = 254816 = 62.2 * 4096, y = 60, u = -60
        # 99 * 5266 + 2048 = 523382 = 127.8 * 4096, y = 127, u = -127
        self.assertEqual(z[1, 1, :2].tolist(), [-60, -127])

    def test_l4(self):
        x = np.zeros((3, 3, 8), dtype=np.int64)
        x[:, :, 7] = np.arange(1, 10).reshape(3, 3)
        weights = np.zeros((12, 9, 8), dtype=np.int64)
        weights[8, :, 7] = -3
        weights[9, :, 7] = 3
        weights[10, :, 7] = -1
        weights[11, :, 7] = 1
        bias = np.zeros(12, dtype=np.int64)
        bias[8:] = 100
        acc, k = tm.window_sum(x, np.ones((3, 3), dtype=bool), weights)
        z = tm.renormalize(acc, k[:, :, None], bias, 5, 2, True)

        # acc = -135, 135, -45, 45; y = -35, 235, 55, 145
        # u = -173 >> 2 = -44, 1177 >> 2 = 294, 277 >> 2 = 69, 727 >> 2 = 181
        self.assertEqual(acc[1, 1, 8:].tolist(), [-135, 135, -45, 45])
        self.assertEqual(z[1, 1, 8:].tolist(), [0, 255, 69, 181])

        # Channel o in tdata[8o+7:8o]
        pixels = np.zeros((1, 9, 12), dtype=np.int64)
        pixels[0, 4] = z[1, 1]
        beats = tm.output_beats(pixels)
        self.assertEqual(len(beats), 1)
        self.assertEqual((beats[0].tuser, beats[0].tlast), (1, 1))
        self.assertEqual(beats[0].tdata, (181 << 88) | (69 << 80) | (255 << 72))


# ============================================================================
# Frames
# ============================================================================

class ThresholdTest(unittest.TestCase):

    def run_centre(self, red, bias, threshold):
        params = red_detector(zero_params())
        params.bias[0] = bias
        params.threshold = threshold
        quads = np.zeros((3, 16, 4), dtype=np.int64)
        quads[1, 8, 0] = red
        result = tm.run_frame(params, quads)
        return int(result.z[0][1, 8, 0]), bool(result.masks[0][1, 8])

    def test_at_threshold_is_glare(self):
        self.assertEqual(self.run_centre(64, 0, 64), (64, False))
        self.assertEqual(self.run_centre(64, 0, 65), (64, True))

    def test_signed_comparison(self):
        self.assertEqual(self.run_centre(64, -69, -4), (-5, True))
        self.assertEqual(self.run_centre(64, -69, -5), (-5, False))
        self.assertEqual(self.run_centre(0, 0, -128), (0, False))


class FrameCornerTest(unittest.TestCase):

    def setUp(self):
        params = red_detector(zero_params())
        quads = np.zeros((3, 16, 4), dtype=np.int64)
        quads[0:2, 0:2, 0] = 200
        quads[2, 15, 0] = 200
        self.result = tm.run_frame(params, quads)

    def test_head_taps_outside_frame(self):
        k = self.result.k[0]
        self.assertEqual([int(k[r, c]) for r, c in ((0, 0), (0, 15), (2, 0), (2, 15))],
                         [4, 4, 4, 4])
        self.assertEqual(int(k[0, 7]), 6)
        self.assertEqual(int(k[1, 0]), 6)
        self.assertTrue((k[1, 1:15] == 9).all())

    def test_glare_mask(self):
        expected = np.ones((3, 16), dtype=bool)
        expected[0:2, 0:2] = False
        expected[2, 15] = False
        self.assertTrue(np.array_equal(self.result.masks[0], expected))

    def test_mask_1_at_corners(self):
        k1 = self.result.k[1]
        self.assertEqual(int(k1[0, 0]), 0)
        self.assertFalse(self.result.masks[1][0, 0])
        self.assertEqual(self.result.z[1][0, 0].tolist(), [0] * 8)
        self.assertEqual(int(k1[0, 1]), 2)
        self.assertEqual(int(k1[1, 0]), 2)
        self.assertEqual(int(k1[1, 1]), 5)
        self.assertEqual(int(k1[2, 15]), 3)
        self.assertEqual(int(k1[0, 15]), 4)
        self.assertTrue(self.result.masks[1][2, 15])

    def test_mask_2_at_corner(self):
        self.assertEqual(int(self.result.k[2][0, 0]), 3)
        self.assertTrue(self.result.masks[2][0, 0])


class PresenceTest(unittest.TestCase):

    def setUp(self):
        params = red_detector(zero_params())
        quads = np.ones((3, 16, 4), dtype=np.int64)
        self.cut = 16 + 5
        self.result = tm.run_frame(params, quads, first_missing=self.cut)

    def test_present_positions(self):
        raster = np.arange(48).reshape(3, 16)
        self.assertTrue(np.array_equal(self.result.present, raster < self.cut))

    def test_head_counts_at_cut(self):
        k = self.result.k[0]
        self.assertEqual([int(k[r, c]) for r, c in ((1, 4), (1, 5), (2, 4), (2, 6))],
                         [5, 4, 2, 0])
        self.assertEqual(int(self.result.z[0][2, 6, 0]), 0)

    def test_missing_positions_are_not_valid(self):
        self.assertFalse(self.result.masks[0][1, 5:].any())
        self.assertFalse(self.result.masks[0][2].any())
        self.assertTrue(self.result.masks[0][1, :5].all())

    def test_mask_1_reaches_missing_positions(self):
        self.assertTrue(self.result.masks[1][1, 5])
        self.assertTrue(self.result.masks[1][2, 4])
        self.assertFalse(self.result.masks[1][2, 7])

    def test_output_keeps_its_framing(self):
        beats = self.result.beats
        self.assertEqual(len(beats), 3 * 8)
        self.assertEqual([i for i, beat in enumerate(beats) if beat.tlast], [7, 15, 23])
        self.assertEqual([i for i, beat in enumerate(beats) if beat.tuser], [0])


class ReferenceFrameTest(unittest.TestCase):

    def test_random_frames(self):
        rng = np.random.default_rng(5)
        for trial in range(6):
            params = random_params(rng, 8, 4)
            quads = rng.integers(0, 256, (4, 16, 4))
            cut = None if trial % 2 == 0 else int(rng.integers(0, 64))
            with self.subTest(trial=trial, cut=cut):
                result = tm.run_frame(params, quads, cut)
                expected = reference_frame(params, quads, 64 if cut is None else cut)
                self.assertEqual([tuple(beat) for beat in result.beats], expected)


# ============================================================================
# Case files
# ============================================================================

class CaseFileTest(unittest.TestCase):

    def test_input_lines(self):
        stream = np.zeros((2, 16, 4), dtype=np.int64)
        stream[0, 0] = (0x11, 0x22, 0x33, 0x44)
        lines = make_cases.input_image(stream).splitlines()
        self.assertEqual(len(lines), 33)
        self.assertEqual(lines[0], "244332211")
        self.assertEqual(lines[15], "100000000")
        self.assertEqual(lines[16], "000000000")
        self.assertEqual(lines[-1], "F00000000")

    def test_output_lines(self):
        beats = [tm.Beat(1, 0, 0xAB), tm.Beat(0, 1, 1 << 95)]
        lines = make_cases.output_image(beats).splitlines()
        self.assertEqual(lines, ["2" + "0" * 22 + "AB", "18" + "0" * 23, "F" + "0" * 24])

    def test_weight_address_only_on_gaps(self):
        words = {0: 1, 1: 2, 64: 3}
        writes = make_cases.weight_writes(words)
        addresses = [data for address, data in writes if address == make_cases.REG_WEIGHT_ADDR]
        self.assertEqual(addresses, [0, 64])
        self.assertEqual(len(writes), 2 + 3 * 8)
        self.assertEqual(writes[1], (make_cases.REG_WEIGHT_DATA, 1))

    def test_scale_and_bias_registers(self):
        params = zero_params()
        params.m = (-32768, 1, 1, 1, 32767)
        params.shift = (31, 0, 0, 0, 5)
        params.bias[36] = -1
        params.threshold = -128
        writes = dict(make_cases.register_writes(params))
        self.assertEqual(writes[0x04], 0x80)
        self.assertEqual(writes[0x05], 0x1F8000)
        self.assertEqual(writes[0x09], 0x057FFF)
        self.assertEqual(writes[0x40 + 36], 0xFFFFFFFF)

    def test_arith_keeps_its_promises(self):
        case = make_cases.case_arith()
        result = tm.run_frame(case.params, case.model_quads())
        stats = make_cases.layer_statistics(case.params, result)
        self.assertEqual(make_cases.coverage_faults(case, result, stats), [])

    def test_broken_promise_is_reported(self):
        case = make_cases.case_small()
        case.promises = ("every_k", "edges")
        result = tm.run_frame(case.params, case.model_quads())
        stats = make_cases.layer_statistics(case.params, result)
        faults = make_cases.coverage_faults(case, result, stats)
        self.assertIn("L1 lacks k [0, 1, 2, 9]", faults)
        self.assertIn("M lacks -32768 or 32767", faults)

    def test_check_fails_on_modified_file(self):
        quiet = io.StringIO()
        with tempfile.TemporaryDirectory() as directory, contextlib.redirect_stdout(quiet):
            arguments = ["--out", directory, "--case", "small"]
            self.assertEqual(make_cases.main(arguments), 0)
            self.assertEqual(make_cases.main(["--check"] + arguments), 0)

            path = pathlib.Path(directory) / "small" / "out.hex"
            lines = path.read_text().splitlines()
            lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
            path.write_text("\n".join(lines) + "\n")
            self.assertEqual(make_cases.main(["--check"] + arguments), 1)
        self.assertIn("small/out.hex differs at line 4", quiet.getvalue())


if __name__ == "__main__":
    unittest.main()
