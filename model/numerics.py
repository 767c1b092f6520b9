import math

import numpy as np

TRANSFORM_WIDTH = 14
POINTS = 32
UNITY = 16384

SCALE_ROW_FORWARD = (0, 0, 0, 0, 0)
SCALE_COLUMN_FORWARD = (1, 1, 1, 1, 0)
SCALE_COLUMN_INVERSE = (1, 1, 0, 0, 0)
SCALE_ROW_INVERSE = (1, 1, 0, 0, 0)


def round_half_up(value):
    return int(math.floor(value + 0.5))


def bitrev5(index):
    return int(f"{index:05b}"[::-1], 2)


TWIDDLE = [(round_half_up(UNITY * math.cos(2 * math.pi * e / 32)),
            round_half_up(UNITY * math.sin(2 * math.pi * e / 32))) for e in range(32)]

RAMP_COARSE = [(round_half_up(UNITY * math.cos(2 * math.pi * a / 256)),
                -round_half_up(UNITY * math.sin(2 * math.pi * a / 256))) for a in range(64)]
RAMP_FINE = [(round_half_up(UNITY * math.cos(2 * math.pi * b / 8192)),
              -round_half_up(UNITY * math.sin(2 * math.pi * b / 8192))) for b in range(32)]

POSITION = np.arange(POINTS)
BITREV = np.array([bitrev5(p) for p in range(POINTS)])


class RangeError(ArithmeticError):
    pass


class Probe:
    """Largest magnitude of any real or imaginary part, per pass and stage."""

    def __init__(self):
        self.peak = {}

    def record(self, name, re, im):
        if re.size:
            value = int(max(np.max(np.abs(re)), np.max(np.abs(im))))
            if value > self.peak.get(name, 0):
                self.peak[name] = value


class Engine:
    """Arithmetic of one pass, integer (bit-accurate) or exact (float, no rounding)."""

    def __init__(self, width=TRANSFORM_WIDTH, exact=False, probe=None, label=""):
        self.width = width
        self.exact = exact
        self.probe = probe
        self.label = label

    def check(self, name, re, im, bits=None):
        if self.probe is not None:
            self.probe.record(f"{self.label} {name}", re, im)
        if self.exact:
            return
        bits = self.width if bits is None else bits
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
        if (re.min(initial=0) < low or re.max(initial=0) > high
                or im.min(initial=0) < low or im.max(initial=0) > high):
            raise RangeError(f"{self.label} {name}: value outside the {bits}-bit range")

    def halve(self, value):
        if self.exact:
            return value * 0.5
        return (value + 1) >> 1

    def multiply(self, ar, ai, wr, wi):
        if self.exact:
            return ar * wr - ai * wi, ar * wi + ai * wr
        return (ar * wr - ai * wi + 8192) >> 14, (ar * wi + ai * wr + 8192) >> 14

    def butterfly(self, name, re, im, span, scale, rotate_input=None, rotate_difference=None):
        first = POSITION[(POSITION & span) == 0]
        second = first + span
        ar, ai = re[..., first], im[..., first]
        br, bi = re[..., second], im[..., second]

        # -j on the second input of the selected blocks
        if rotate_input is not None:
            select = (first & rotate_input) != 0
            br, bi = np.where(select, bi, br), np.where(select, -br, bi)
            self.check(f"{name} rotate", br, bi)

        sum_re, sum_im = ar + br, ai + bi
        diff_re, diff_im = ar - br, ai - bi

        # +j on the difference of the selected blocks
        if rotate_difference is not None:
            select = (first & rotate_difference) != 0
            diff_re, diff_im = np.where(select, -diff_im, diff_re), np.where(select, diff_re, diff_im)

        out_re = np.empty_like(re)
        out_im = np.empty_like(im)
        if scale:
            self.check(f"{name} sum", np.concatenate([sum_re, diff_re], -1),
                       np.concatenate([sum_im, diff_im], -1), self.width + 1)
            sum_re, sum_im = self.halve(sum_re), self.halve(sum_im)
            diff_re, diff_im = self.halve(diff_re), self.halve(diff_im)
        out_re[..., first], out_im[..., first] = sum_re, sum_im
        out_re[..., second], out_im[..., second] = diff_re, diff_im
        self.check(name, out_re, out_im)
        return out_re, out_im

    def twiddle(self, name, re, im, exponent, conjugate):
        if self.exact:
            angle = 2 * math.pi * exponent / 32
            wr, wi = np.cos(angle), (np.sin(angle) if conjugate else -np.sin(angle))
        else:
            wr = np.array([TWIDDLE[e][0] for e in exponent], dtype=np.int64)
            wi = np.array([TWIDDLE[e][1] if conjugate else -TWIDDLE[e][1] for e in exponent],
                          dtype=np.int64)
        out_re, out_im = self.multiply(re, im, wr, wi)
        self.check(name, out_re, out_im)
        return out_re, out_im


def _bit(position, index):
    return (position >> index) & 1


EXPONENT_1 = (POSITION & 7) * (_bit(POSITION, 4) + 2 * _bit(POSITION, 3))
EXPONENT_2 = 4 * _bit(POSITION, 0) * (_bit(POSITION, 2) + 2 * _bit(POSITION, 1))


def forward_arrays(re, im, scale, engine):
    engine.check("input", re, im)
    re, im = engine.butterfly("F1", re, im, 16, scale[0])
    re, im = engine.butterfly("F2", re, im, 8, scale[1], rotate_input=16)
    re, im = engine.twiddle("T1", re, im, EXPONENT_1, conjugate=False)
    re, im = engine.butterfly("F3", re, im, 4, scale[2])
    re, im = engine.butterfly("F4", re, im, 2, scale[3], rotate_input=4)
    re, im = engine.twiddle("T2", re, im, EXPONENT_2, conjugate=False)
    re, im = engine.butterfly("F5", re, im, 1, scale[4])
    return re, im


def inverse_arrays(re, im, scale, engine):
    engine.check("input", re, im)
    re, im = engine.butterfly("I1", re, im, 1, scale[0])
    re, im = engine.twiddle("U2", re, im, EXPONENT_2, conjugate=True)
    re, im = engine.butterfly("I2", re, im, 2, scale[1], rotate_difference=4)
    re, im = engine.butterfly("I3", re, im, 4, scale[2])
    re, im = engine.twiddle("U1", re, im, EXPONENT_1, conjugate=True)
    re, im = engine.butterfly("I4", re, im, 8, scale[3], rotate_difference=16)
    re, im = engine.butterfly("I5", re, im, 16, scale[4])
    return re, im


def _split(frame, exact):
    dtype = np.float64 if exact else np.int64
    re = np.array([sample[0] for sample in frame], dtype=dtype)
    im = np.array([sample[1] for sample in frame], dtype=dtype)
    return re, im


def _join(re, im):
    return [(x.item(), y.item()) for x, y in zip(re, im)]


def forward(frame, scale, width=TRANSFORM_WIDTH, exact=False, probe=None):
    re, im = _split(frame, exact)
    return _join(*forward_arrays(re, im, scale, Engine(width, exact, probe, "forward")))


def inverse(frame, scale, width=TRANSFORM_WIDTH, exact=False, probe=None):
    re, im = _split(frame, exact)
    return _join(*inverse_arrays(re, im, scale, Engine(width, exact, probe, "inverse")))


def _complex_round(ar, ai, br, bi):
    return (ar * br - ai * bi + 8192) >> 14, (ar * bi + ai * br + 8192) >> 14


def phasor(phase):
    phase &= 8191
    quadrant, coarse, fine = phase >> 11, (phase >> 5) & 63, phase & 31
    mr, mi = _complex_round(*RAMP_COARSE[coarse], *RAMP_FINE[fine])
    return [(mr, mi), (mi, -mr), (-mr, -mi), (-mi, mr)][quadrant]


def signed_frequency(index):
    return index - 32 if index > 16 else index


def radial_index(u, v):
    ku, kv = signed_frequency(u), signed_frequency(v)
    return min(15, math.isqrt(ku * ku + kv * kv))


def saturate_gain(value):
    return min(value, 32768)


def ramp_factor(u, v, dx, dy, gain=None):
    ku = 0 if u == 16 else u
    kv = 0 if v == 16 else signed_frequency(v)
    ur, ui = phasor(ku * dx + kv * dy)

    cx = phasor(16 * dx)[0]
    cy = phasor(16 * dy)[0]
    if u == 16 and v == 16:
        scale = (cx * cy + 8192) >> 14
    elif u == 16:
        scale = cx
    elif v == 16:
        scale = cy
    else:
        scale = UNITY

    if gain is not None:
        scale = (scale * gain[radial_index(u, v)] + 16384) >> 15
    return (ur * scale + 8192) >> 14, (ui * scale + 8192) >> 14


def ramp_table(dx, dy, gain=None):
    """Factor of every column-pass sample, [u][p] with p the output position (v = bitrev5(p))."""
    re = np.zeros((17, POINTS), dtype=np.int64)
    im = np.zeros((17, POINTS), dtype=np.int64)
    for u in range(17):
        for p in range(POINTS):
            re[u, p], im[u, p] = ramp_factor(u, bitrev5(p), dx, dy, gain)
    return re, im


def exact_ramp_table(dx, dy, gain=None):
    """Ideal factor in double precision, same layout as ramp_table."""
    factor = np.zeros((17, POINTS), dtype=np.complex128)
    for u in range(17):
        for p in range(POINTS):
            v = bitrev5(p)
            fx = math.cos(math.pi * dx / 256) if u == 16 else np.exp(-2j * math.pi * u * dx / 8192)
            fy = (math.cos(math.pi * dy / 256) if v == 16
                  else np.exp(-2j * math.pi * signed_frequency(v) * dy / 8192))
            value = fx * fy
            if gain is not None:
                value *= gain[radial_index(u, v)] / 32768
            factor[u, p] = value
    return factor


def transform_tile(tile, dx, dy, gains=None, width=TRANSFORM_WIDTH, passes=False, probe=None):
    """Bit-accurate transform of one 32x32 tile of 8-bit pixels, offsets in 1/256 pixel."""
    if not 14 <= width <= 16:
        raise ValueError("TRANSFORM_WIDTH must be 14 to 16")
    pixels = np.asarray(tile, dtype=np.int64)
    if pixels.shape != (32, 32) or pixels.min() < 0 or pixels.max() > 255:
        raise ValueError("a tile is 32x32 pixels of 8 bits")
    if gains is not None:
        gains = [saturate_gain(g) for g in gains]

    # forward row pass
    engine = Engine(width, probe=probe, label="forward row")
    re = (pixels - 128) << (width - 14)
    im = np.zeros_like(re)
    re, im = forward_arrays(re, im, SCALE_ROW_FORWARD, engine)
    stored = BITREV[:17]
    bank1_re, bank1_im = re[:, stored], im[:, stored]

    # forward column pass
    engine = Engine(width, probe=probe, label="forward column")
    column_re, column_im = forward_arrays(bank1_re.T.copy(), bank1_im.T.copy(),
                                          SCALE_COLUMN_FORWARD, engine)

    # phase ramp
    engine = Engine(width, probe=probe, label="phase ramp")
    factor_re, factor_im = ramp_table(dx, dy, gains)
    ramp_re, ramp_im = engine.multiply(column_re, column_im, factor_re, factor_im)
    engine.check("output", ramp_re, ramp_im)

    # inverse column pass
    engine = Engine(width, probe=probe, label="inverse column")
    back_re, back_im = inverse_arrays(ramp_re, ramp_im, SCALE_COLUMN_INVERSE, engine)
    bank2_re, bank2_im = back_re.T.copy(), back_im.T.copy()

    # inverse row pass, upper bins as conjugates
    engine = Engine(width, probe=probe, label="inverse row")
    bins = BITREV
    mirrored = np.where(bins <= 16, bins, 32 - bins)
    row_re = bank2_re[:, mirrored]
    row_im = np.where(bins <= 16, bank2_im[:, mirrored], -bank2_im[:, mirrored])
    engine.check("conjugate", row_re, row_im)
    out_re, out_im = inverse_arrays(row_re, row_im, SCALE_ROW_INVERSE, engine)

    # stitcher conversion
    output = np.clip((out_re << (16 - width)) + 2048, 0, 4095)
    result = output.tolist()
    if not passes:
        return result
    return result, {
        "bank1": (bank1_re, bank1_im),
        "column": (column_re, column_im),
        "ramp": (ramp_re, ramp_im),
        "bank2": (bank2_re, bank2_im),
        "real": out_re,
    }
