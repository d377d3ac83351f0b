# ============================================================================
# tenaya_model.py : bit-exact reference model of the network
# ============================================================================

import dataclasses
import typing

import numpy as np

# Network shape
LAYER_NAMES = ("H", "L1", "L2", "L3", "L4")
LAYERS = 5
TAPS = 9
HALO = 4
IN_CHANNELS = (4, 4, 8, 8, 8)
OUT_CHANNELS = (1, 8, 8, 8, 12)
CHANNEL_BASE = (0, 1, 9, 17, 25)
CHANNELS = 37
UNSIGNED_OUTPUT = (False, False, False, False, True)

# Value ranges
INT8_MIN, INT8_MAX = -128, 127
INT16_MIN, INT16_MAX = -32768, 32767
INT32_MIN, INT32_MAX = -(1 << 31), (1 << 31) - 1
SHIFT_MAX = 31
LINE_QUADS_RANGE = (8, 960)
FRAME_LINES_RANGE = (3, 1023)

# Renormalization fixed point
SCALE_BITS = 12
SCALE_HALF = 1 << (SCALE_BITS - 1)

# Tap t sits at row offset t // 3 - 1 and column offset t % 3 - 1
TAP_OFFSETS = tuple((t // 3 - 1, t % 3 - 1) for t in range(TAPS))


def s_table():
    """S[k] = round(9 * 4096 / k) for k = 1..9; entry 0 is unused (z = 0)."""
    table = [0]
    for k in range(1, TAPS + 1):
        numerator = 2 * TAPS * (1 << SCALE_BITS) + k
        table.append(numerator // (2 * k))
    return np.array(table, dtype=np.int64)


class Steps(typing.NamedTuple):
    product: np.ndarray
    y: np.ndarray
    weighted: np.ndarray
    u: np.ndarray
    z: np.ndarray


def renormalize_steps(acc, k, bias, m, shift, unsigned, table=None):
    """Every intermediate of the renormalization, as arrays."""
    if table is None:
        table = s_table()
    table = np.asarray(table, dtype=np.int64)
    acc = np.asarray(acc, dtype=np.int64)
    k = np.asarray(k, dtype=np.int64)
    bias = np.asarray(bias, dtype=np.int64)

    # Scale by 9/k, round half up
    product = acc * table[k]
    y = ((product + SCALE_HALF) >> SCALE_BITS) + bias

    # Layer multiplier and shift, round half up
    weighted = y * np.int64(m)
    if shift > 0:
        u = (weighted + (np.int64(1) << (shift - 1))) >> shift
    else:
        u = weighted

    # Saturate, then force k = 0 to zero
    if unsigned:
        z = np.clip(u, 0, 255)
    else:
        z = np.clip(u, INT8_MIN, INT8_MAX)
    z = np.where(k == 0, 0, z)
    return Steps(product, y, weighted, u, z)


def renormalize(acc, k, bias, m, shift, unsigned, table=None):
    """z of section 2.4 steps 2 to 5; scalars give an int."""
    z = renormalize_steps(acc, k, bias, m, shift, unsigned, table).z
    if z.ndim == 0:
        return int(z)
    return z


def window_sum(x, valid, weights):
    """acc[r][c][o] and k[r][c] of one 3x3 layer over the whole frame."""
    rows, cols, inputs = x.shape
    weights = np.asarray(weights, dtype=np.int64)

    # Zero invalid taps, then pad one position of invalid border
    gated = np.where(valid[:, :, None], x, 0).astype(np.int64)
    padded = np.zeros((rows + 2, cols + 2, inputs), dtype=np.int64)
    padded[1:-1, 1:-1] = gated
    padded_valid = np.zeros((rows + 2, cols + 2), dtype=np.int64)
    padded_valid[1:-1, 1:-1] = valid

    acc = np.zeros((rows, cols, weights.shape[0]), dtype=np.int64)
    k = np.zeros((rows, cols), dtype=np.int64)
    for t, (dr, dc) in enumerate(TAP_OFFSETS):
        top = 1 + dr
        left = 1 + dc
        window = padded[top:top + rows, left:left + cols]
        acc += window @ weights[:, t, :].T
        k += padded_valid[top:top + rows, left:left + cols]
    return acc, k


@dataclasses.dataclass
class Params:
    line_quads: int
    frame_lines: int
    threshold: int
    weights: dict
    bias: np.ndarray
    m: tuple
    shift: tuple

    @property
    def width(self):
        return self.line_quads + 2 * HALO

    def layer_bias(self, n):
        base = CHANNEL_BASE[n]
        return np.asarray(self.bias[base:base + OUT_CHANNELS[n]], dtype=np.int64)

    def validate(self):
        low, high = LINE_QUADS_RANGE
        if not (low <= self.line_quads <= high and self.line_quads % 8 == 0):
            raise ValueError(f"LINE_QUADS {self.line_quads} out of range")
        low, high = FRAME_LINES_RANGE
        if not low <= self.frame_lines <= high:
            raise ValueError(f"FRAME_LINES {self.frame_lines} out of range")
        if not INT8_MIN <= self.threshold <= INT8_MAX:
            raise ValueError(f"THRESHOLD {self.threshold} is not INT8")
        for n in range(LAYERS):
            shape = (OUT_CHANNELS[n], TAPS, IN_CHANNELS[n])
            w = np.asarray(self.weights[n])
            if w.shape != shape:
                raise ValueError(f"layer {n} weights {w.shape}, expected {shape}")
            if w.min() < INT8_MIN or w.max() > INT8_MAX:
                raise ValueError(f"layer {n} weights are not INT8")
            if not INT16_MIN <= self.m[n] <= INT16_MAX:
                raise ValueError(f"M[{n}] {self.m[n]} is not INT16")
            if not 0 <= self.shift[n] <= SHIFT_MAX:
                raise ValueError(f"SHIFT[{n}] {self.shift[n]} out of range")
        bias = np.asarray(self.bias)
        if bias.shape != (CHANNELS,):
            raise ValueError(f"bias shape {bias.shape}, expected ({CHANNELS},)")
        if bias.min() < INT32_MIN or bias.max() > INT32_MAX:
            raise ValueError("bias is not INT32")


class Beat(typing.NamedTuple):
    tuser: int
    tlast: int
    tdata: int


@dataclasses.dataclass
class FrameResult:
    beats: list
    present: np.ndarray
    valid: list
    acc: list
    k: list
    z: list
    masks: list


def presence(frame_lines, width, first_missing=None):
    """present[r][c]: inside the frame and raster index below the cut."""
    total = frame_lines * width
    if first_missing is None:
        first_missing = total
    raster = np.arange(total).reshape(frame_lines, width)
    return raster < first_missing


def run_layer(params, n, x, valid, table=None):
    """acc, k and z of layer n over the frame."""
    acc, k = window_sum(x, valid, params.weights[n])
    z = renormalize(acc, k[:, :, None], params.layer_bias(n), params.m[n],
                    params.shift[n], UNSIGNED_OUTPUT[n], table)
    return acc, k, z


def output_beats(pixels):
    """One 96-bit beat per active position, raster order."""
    rows, cols, channels = pixels.shape
    beats = []
    for r in range(rows):
        for c in range(HALO, cols - HALO):
            tdata = 0
            for o in range(channels):
                tdata |= int(pixels[r, c, o]) << (8 * o)
            tuser = int(r == 0 and c == HALO)
            tlast = int(c == cols - HALO - 1)
            beats.append(Beat(tuser, tlast, tdata))
    return beats


def run_frame(params, quads, first_missing=None, table=None):
    """Run one frame; quads[r][c][i] holds R, Gr, Gb, B of position (r, c)."""
    params.validate()
    rows = params.frame_lines
    cols = params.width
    quads = np.asarray(quads, dtype=np.int64)
    if quads.shape != (rows, cols, 4):
        raise ValueError(f"quads shape {quads.shape}, expected {(rows, cols, 4)}")
    present = presence(rows, cols, first_missing)

    # Head and glare mask
    acc_h, k_h, z_h = run_layer(params, 0, quads, present, table)
    mask_h = present & (z_h[:, :, 0] < params.threshold)

    # L1 reads the quads through the glare mask
    acc_1, k_1, z_1 = run_layer(params, 1, quads, mask_h, table)
    valids = [present, mask_h]
    accs = [acc_h, acc_1]
    ks = [k_h, k_1]
    zs = [z_h, z_1]
    masks = [mask_h]

    # L2 to L4, each through the previous layer's mask
    for n in range(2, LAYERS):
        layer_mask = ks[-1] > 0
        masks.append(layer_mask)
        acc, k, z = run_layer(params, n, zs[-1], layer_mask, table)
        valids.append(layer_mask)
        accs.append(acc)
        ks.append(k)
        zs.append(z)

    beats = output_beats(zs[-1])
    return FrameResult(beats, present, valids, accs, ks, zs, masks)
