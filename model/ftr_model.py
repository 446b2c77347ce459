#!/usr/bin/env python3
"""Bit-exact reference model of the Wenatchee-FTR reconstructor."""

import argparse
import dataclasses
import sys

import numpy as np

# Scaling constants (mirrored as localparams in rtl/common/ftr_pkg.sv)
SHIFT_ROW_FWD = (2, 1, 1, 1, 1, 1)
SHIFT_COL_FWD = (1, 1, 1, 0, 1, 1)
SHIFT_COL_INV = (0, 0, 0, 0, 1, 0)
SHIFT_ROW_INV = (0, 0, 0, 0, 1, 0)
FILTER_SHIFT_FIRST = 15
FILTER_SHIFT_LATER = FILTER_SHIFT_FIRST - 2
EDGE_SHIFT = 3
WEIGHT_POINT = 11
PHASE_POINT = -5

N = 64
STAGE_SPANS_DIF = (32, 16, 8, 4, 2, 1)
STAGE_SPANS_DIT = (1, 2, 4, 8, 16, 32)
BITREV = np.array([int(f"{q:06b}"[::-1], 2) for q in range(N)])
NEGATE = (N - np.arange(N)) % N


@dataclasses.dataclass(frozen=True)
class Scaling:
    row_fwd: tuple = SHIFT_ROW_FWD
    col_fwd: tuple = SHIFT_COL_FWD
    col_inv: tuple = SHIFT_COL_INV
    row_inv: tuple = SHIFT_ROW_INV
    filter_first: int = FILTER_SHIFT_FIRST
    filter_later: int = FILTER_SHIFT_LATER
    edge: int = EDGE_SHIFT
    weight_point: int = WEIGHT_POINT
    phase_point: int = PHASE_POINT

    def round_trip_log2(self):
        # 13 = 12 for the unnormalized inverse (4096) + 1 because Xs and Ys carry twice Sx and Sy
        forward = sum(self.row_fwd) + sum(self.col_fwd)
        inverse = sum(self.col_inv) + sum(self.row_inv)
        return 13 + self.weight_point - forward - self.filter_first - inverse


DEFAULT = Scaling()


class Stats:
    """Saturation counts and peak magnitudes, per rounding point."""

    def __init__(self):
        self.saturated = {}
        self.peak = {}

    def note(self, name, value, result):
        count = int(np.count_nonzero(value != result))
        self.saturated[name] = self.saturated.get(name, 0) + count
        peak = int(np.max(np.abs(value))) if value.size else 0
        self.peak[name] = max(self.peak.get(name, 0), peak)

    def total(self):
        return sum(self.saturated.values())


# Rounding and saturation

def sat16(v):
    return np.clip(v, -32768, 32767)


def ssat16(v):
    return np.clip(v, -32767, 32767)


def rnd(v, n):
    if n == 0:
        return v
    return (v + (1 << (n - 1))) >> n


def rnds(v, n):
    if n == 0:
        return v
    return np.sign(v) * ((np.abs(v) + (1 << (n - 1))) >> n)


def _checked(stats, name, value, saturate=sat16):
    result = saturate(value)
    if stats is not None:
        stats.note(name, value, result)
    return result


# Twiddles

def twiddle_table():
    k = np.arange(32)
    cos = np.minimum(32767, np.floor(32768 * np.cos(2 * np.pi * k / N) + 0.5)).astype(np.int64)
    sin = np.minimum(32767, np.floor(32768 * np.sin(2 * np.pi * k / N) + 0.5)).astype(np.int64)
    return cos, sin


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()


# Butterfly stages along the last axis

def _split(values, span):
    shape = values.shape[:-1] + (N // (2 * span), 2, span)
    blocks = values.reshape(shape)
    return blocks[..., 0, :], blocks[..., 1, :]


def _join(first, second, shape):
    return np.stack((first, second), axis=-2).reshape(shape)


def dif_stage(re, im, span, shift, stats=None, name="dif"):
    ar, br = _split(re, span)
    ai, bi = _split(im, span)
    k = np.arange(span) * (32 // span)
    c, s = TWIDDLE_COS[k], TWIDDLE_SIN[k]

    sum_r = _checked(stats, name, rnd(ar + br, shift))
    sum_i = _checked(stats, name, rnd(ai + bi, shift))

    dr, di = ar - br, ai - bi
    pr = dr * c + di * s
    pi = di * c - dr * s
    diff_r = _checked(stats, name, rnd(pr, 15 + shift))
    diff_i = _checked(stats, name, rnd(pi, 15 + shift))

    return _join(sum_r, diff_r, re.shape), _join(sum_i, diff_i, im.shape)


def dit_stage(re, im, span, shift, stats=None, name="dit"):
    ar, br = _split(re, span)
    ai, bi = _split(im, span)
    k = np.arange(span) * (32 // span)
    c, s = TWIDDLE_COS[k], TWIDDLE_SIN[k]

    pr = br * c - bi * s
    pi = br * s + bi * c
    top_r = _checked(stats, name, rnd((ar << 15) + pr, 15 + shift))
    top_i = _checked(stats, name, rnd((ai << 15) + pi, 15 + shift))
    bottom_r = _checked(stats, name, rnd((ar << 15) - pr, 15 + shift))
    bottom_i = _checked(stats, name, rnd((ai << 15) - pi, 15 + shift))

    return _join(top_r, bottom_r, re.shape), _join(top_i, bottom_i, im.shape)


# Passes (axis 1 = x for row passes, axis 0 = y for column passes)

def _pass(re, im, axis, spans, schedule, stage, stats, name):
    re = np.moveaxis(re, axis, -1)
    im = np.moveaxis(im, axis, -1)
    for span, shift in zip(spans, schedule):
        re, im = stage(re, im, span, shift, stats, name)
    return np.moveaxis(re, -1, axis), np.moveaxis(im, -1, axis)


def row_fwd(re, im, scaling=DEFAULT, stats=None):
    return _pass(re, im, 1, STAGE_SPANS_DIF, scaling.row_fwd, dif_stage, stats, "row_fwd")


def col_fwd(re, im, scaling=DEFAULT, stats=None):
    return _pass(re, im, 0, STAGE_SPANS_DIF, scaling.col_fwd, dif_stage, stats, "col_fwd")


def col_inv(re, im, scaling=DEFAULT, stats=None):
    return _pass(re, im, 0, STAGE_SPANS_DIT, scaling.col_inv, dit_stage, stats, "col_inv")


def row_inv(re, im, scaling=DEFAULT, stats=None):
    return _pass(re, im, 1, STAGE_SPANS_DIT, scaling.row_inv, dit_stage, stats, "row_inv")


def to_natural(values):
    return values[np.ix_(BITREV, BITREV)]


# bit reversal is its own inverse
to_stored = to_natural


# Weights (entry e = |kx|*32 + |ky|, columns Wx re, Wx im, Wy re, Wy im)

def hudgin_inverse_weights():
    a = np.arange(32)[:, None]
    b = np.arange(32)[None, :]
    gx = np.exp(2j * np.pi * a / N) - 1
    gy = np.exp(2j * np.pi * b / N) - 1
    power = np.abs(gx) ** 2 + np.abs(gy) ** 2
    power[0, 0] = 1.0
    wx = np.conj(gx) / power * np.ones_like(power)
    wy = np.conj(gy) / power * np.ones_like(power)
    wx[0, 0] = 0
    wy[0, 0] = 0
    return wx.reshape(-1), wy.reshape(-1)


def quantize_weights(wx, wy, point=WEIGHT_POINT):
    scale = float(1 << point)
    parts = [wx.real, wx.imag, wy.real, wy.imag]
    quantized = [np.clip(np.sign(p) * np.floor(np.abs(p) * scale + 0.5), -32767, 32767) for p in parts]
    return np.stack(quantized, axis=1).astype(np.int64)


def project_weights():
    return quantize_weights(*hudgin_inverse_weights())


def weight_grid(weights):
    """Wx and Wy for every frequency, integer parts indexed [ky, kx], from the stored quadrant."""
    k = np.arange(N)
    fold = np.minimum(k, N - k)
    kx = np.broadcast_to(k[None, :], (N, N))
    ky = np.broadcast_to(k[:, None], (N, N))
    nyquist = (kx == 32) | (ky == 32)
    entry = np.where(nyquist, 0, fold[None, :] * 32 + fold[:, None])
    wxr = weights[entry, 0]
    wxi = np.where(kx > 32, -weights[entry, 1], weights[entry, 1])
    wyr = weights[entry, 2]
    wyi = np.where(ky > 32, -weights[entry, 3], weights[entry, 3])
    return tuple(np.where(nyquist, 0, part) for part in (wxr, wxi, wyr, wyi))


def expand_weights(weights):
    wxr, wxi, wyr, wyi = weight_grid(weights)
    return wxr + 1j * wxi, wyr + 1j * wyi


# Filter on the stored-order spectrum

def filter_pass(re, im, weights, p0=None, scaling=DEFAULT, stats=None):
    """Returns the stored-order spectrum P and the P0 store (natural order)."""
    zr, zi = to_natural(re), to_natural(im)
    mr, mi = zr[np.ix_(NEGATE, NEGATE)], zi[np.ix_(NEGATE, NEGATE)]

    xs_r, xs_i = zr + mr, zi - mi
    d_r, d_i = zr - mr, zi + mi
    ys_r, ys_i = d_i, -d_r

    wxr, wxi, wyr, wyi = weight_grid(weights)
    qr = wxr * xs_r - wxi * xs_i + wyr * ys_r - wyi * ys_i
    qi = wxr * xs_i + wxi * xs_r + wyr * ys_i + wyi * ys_r

    if p0 is None:
        pr = _checked(stats, "filter", rnds(qr, scaling.filter_first), ssat16)
        pi = _checked(stats, "filter", rnds(qi, scaling.filter_first), ssat16)
    else:
        pr = _checked(stats, "filter", p0[0] + rnds(qr, scaling.filter_later), ssat16)
        pi = _checked(stats, "filter", p0[1] + rnds(qi, scaling.filter_later), ssat16)

    if p0 is None:
        p0 = (pr, pi)
    return (to_stored(pr), to_stored(pi)), p0


# Slope masking and edge update

def load_slopes(slopes, mask):
    inside = mask.astype(bool)
    return np.where(inside, slopes[0], 0), np.where(inside, slopes[1], 0)


def edge_update(phase, mask, scaling=DEFAULT, stats=None):
    dx = np.roll(phase, -1, axis=1) - phase
    dy = np.roll(phase, -1, axis=0) - phase
    if scaling.edge >= 0:
        fx, fy = dx << scaling.edge, dy << scaling.edge
    else:
        fx, fy = rnd(dx, -scaling.edge), rnd(dy, -scaling.edge)
    outside = ~mask.astype(bool)
    fx = np.where(outside, fx, 0)
    fy = np.where(outside, fy, 0)
    return _checked(stats, "edge", fx), _checked(stats, "edge", fy)


# Frame

def iteration(re, im, weights, p0, scaling=DEFAULT, stats=None):
    re, im = row_fwd(re, im, scaling, stats)
    re, im = col_fwd(re, im, scaling, stats)
    (re, im), p0 = filter_pass(re, im, weights, p0, scaling, stats)
    re, im = col_inv(re, im, scaling, stats)
    re, im = row_inv(re, im, scaling, stats)
    return re, im, p0


def frame(slopes, weights, mask, iterations, scaling=DEFAULT, stats=None, history=None):
    """slopes: int array (2, 64, 64) of (sx, sy); weights: (1024, 4); mask: (64, 64) of 0/1.
    Returns the int16 phase map after the last iteration."""
    slopes = np.asarray(slopes, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    re, im = load_slopes(slopes, mask)
    re, im, p0 = iteration(re, im, weights, None, scaling, stats)
    if history is not None:
        history.append(re.copy())
    for _ in range(iterations - 1):
        re, im = edge_update(re, mask, scaling, stats)
        re, im, _ = iteration(re, im, weights, p0, scaling, stats)
        if history is not None:
            history.append(re.copy())
    return re.astype(np.int16)


# Double-precision boundary method

def gradient(phi):
    return np.roll(phi, -1, axis=1) - phi, np.roll(phi, -1, axis=0) - phi


def _reconstruct(sx, sy, wx, wy):
    return np.real(np.fft.ifft2(wx * np.fft.fft2(sx) + wy * np.fft.fft2(sy)))


def float_weights(weights, point=WEIGHT_POINT):
    wx, wy = expand_weights(np.asarray(weights, dtype=np.int64))
    return wx / float(1 << point), wy / float(1 << point)


def textbook(slopes, wx, wy, mask, iterations):
    """z = M s + (1-M) G phi; returns the phase after each iteration, in slope units."""
    inside = mask.astype(bool)
    sx = np.where(inside, slopes[0], 0).astype(float)
    sy = np.where(inside, slopes[1], 0).astype(float)
    phases = [_reconstruct(sx, sy, wx, wy)]
    for _ in range(iterations - 1):
        gx, gy = gradient(phases[-1])
        zx = np.where(inside, sx, gx)
        zy = np.where(inside, sy, gy)
        phases.append(_reconstruct(zx, zy, wx, wy))
    return phases


def textbook_p0(slopes, wx, wy, mask, iterations):
    """Same iteration written as the hardware runs it: P0 kept, fill slopes only after iteration 1."""
    inside = mask.astype(bool)
    sx = np.where(inside, slopes[0], 0).astype(float)
    sy = np.where(inside, slopes[1], 0).astype(float)
    p0 = wx * np.fft.fft2(sx) + wy * np.fft.fft2(sy)
    phases = [np.real(np.fft.ifft2(p0))]
    for _ in range(iterations - 1):
        gx, gy = gradient(phases[-1])
        fx = np.where(inside, 0.0, gx) / 4
        fy = np.where(inside, 0.0, gy) / 4
        spectrum = p0 + 4 * (wx * np.fft.fft2(fx) + wy * np.fft.fft2(fy))
        phases.append(np.real(np.fft.ifft2(spectrum)))
    return phases


# Inputs

def circular_pupil(diameter=60.0, obstruction=0.0, centre=(31.5, 31.5)):
    y, x = np.mgrid[0:N, 0:N]
    radius2 = (y - centre[0]) ** 2 + (x - centre[1]) ** 2
    inside = (radius2 <= (diameter / 2) ** 2) & (radius2 >= (obstruction / 2) ** 2)
    return inside.astype(np.int64)


def strip_mask(columns=60):
    return np.broadcast_to((np.arange(N) < columns)[None, :], (N, N)).astype(np.int64)


def random_slopes(seed, limit=32768):
    return np.random.default_rng(seed).integers(-limit, limit, size=(2, N, N))


def phase_slopes(phi, peak=32767):
    """Hudgin slopes of a phase map, scaled so that the largest component is peak."""
    gx, gy = gradient(phi)
    scale = peak / max(np.abs(gx).max(), np.abs(gy).max())
    return np.rint(np.stack((gx, gy)) * scale).astype(np.int64)


def mode_slopes(kx, ky, phase=0.0, peak=32767):
    y, x = np.mgrid[0:N, 0:N]
    return phase_slopes(np.cos(2 * np.pi * (kx * x + ky * y) / N + phase), peak)


def tilt_slopes(sx, sy):
    return np.stack((np.full((N, N), sx), np.full((N, N), sy))).astype(np.int64)


def extremes():
    """Named full-scale inputs for the overflow analysis, all run for four iterations."""
    pupil = circular_pupil()
    everywhere = np.ones((N, N), dtype=np.int64)
    strip = strip_mask()
    for seed in range(3):
        yield f"random seed {seed}, pupil", random_slopes(seed), pupil
        yield f"random seed {seed}, no mask", random_slopes(seed), everywhere
    for kx, ky in ((1, 0), (0, 1), (1, 1), (1, 63), (2, 0), (0, 2), (2, 1), (1, 2)):
        for phase in (0.0, np.pi / 4, np.pi / 2):
            for mask_name, mask in (("pupil", pupil), ("no mask", everywhere)):
                yield f"mode ({kx},{ky}) at {phase:.2f}, {mask_name}", mode_slopes(kx, ky, phase), mask
    yield "strip tilt +x", np.where(strip == 1, tilt_slopes(32767, 0), 0), strip
    yield "strip tilt -x", np.where(strip == 1, tilt_slopes(-32768, 0), 0), strip
    yield "strip tilt +y", np.where(strip.T == 1, tilt_slopes(0, 32767), 0), strip.T.copy()
    for sx, sy in ((32767, 0), (0, -32768), (32767, 32767), (32767, -32768)):
        yield f"pupil tilt ({sx},{sy})", tilt_slopes(sx, sy), pupil


def analyse(scaling=DEFAULT, weights=None, iterations=4):
    weights = project_weights() if weights is None else weights
    wx, wy = float_weights(weights, scaling.weight_point)
    rows = []
    for name, slopes, mask in extremes():
        stats = Stats()
        phase = frame(slopes, weights, mask, iterations, scaling, stats)
        reference = textbook(slopes, wx, wy, mask, iterations)[-1]
        rows.append((name, stats, compare(phase, reference, mask, scaling)))
    return rows


# Comparison with the double-precision iteration

def compare(phase, reference, mask, scaling=DEFAULT):
    """Errors of a fixed-point phase map against a phase in slope units."""
    unit = 2.0 ** (-scaling.phase_point)
    error = phase.astype(float) * unit - reference
    inside = mask.astype(bool)
    return {
        "max_lsb": float(np.max(np.abs(error)) / unit),
        "max_lsb_inside": float(np.max(np.abs(error[inside])) / unit),
        "rms_lsb_inside": float(np.sqrt(np.mean(error[inside] ** 2)) / unit),
        "relative_rms_inside": float(np.sqrt(np.mean(error[inside] ** 2) / np.mean(reference[inside] ** 2))),
    }


# Constants report

def constants_text(scaling=DEFAULT):
    def schedule(values):
        return "{" + ",".join(str(v) for v in values) + "}"

    lines = [
        f"SHIFT_ROW_FWD      = {schedule(scaling.row_fwd)}",
        f"SHIFT_COL_FWD      = {schedule(scaling.col_fwd)}",
        f"SHIFT_COL_INV      = {schedule(scaling.col_inv)}",
        f"SHIFT_ROW_INV      = {schedule(scaling.row_inv)}",
        f"FILTER_SHIFT_FIRST = {scaling.filter_first}",
        f"FILTER_SHIFT_LATER = {scaling.filter_later}",
        f"EDGE_SHIFT         = {scaling.edge}",
        f"WEIGHT_POINT       = {scaling.weight_point}   (weight = word / 2^{scaling.weight_point})",
        f"PHASE_POINT        = {scaling.phase_point}   (phase in slope units = word * 2^{-scaling.phase_point})",
        f"round trip         = 2^{scaling.round_trip_log2()} (phase word per slope unit)",
    ]
    return "\n".join(lines)


def analysis_text(scaling=DEFAULT):
    points = ("row_fwd", "col_fwd", "filter", "col_inv", "row_inv", "edge")
    header = f"{'extreme (4 iterations)':34s} {'saturated':>9s} " + " ".join(f"{p:>8s}" for p in points)
    lines = [header + "   max err  rms err  rel rms", " " * 45 + "peak magnitude at each rounding point" + " " * 13 + "(phase LSB, inside)"]
    for name, stats, errors in analyse(scaling):
        peaks = " ".join(f"{stats.peak.get(p, 0):8d}" for p in points)
        lines.append(f"{name:34s} {stats.total():9d} {peaks}  {errors['max_lsb_inside']:8.1f} {errors['rms_lsb_inside']:8.1f} {errors['relative_rms_inside']:8.4f}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constants", action="store_true", help="print the scaling constants")
    parser.add_argument("--analysis", action="store_true", help="saturation and error at the full-scale extremes")
    args = parser.parse_args(argv)
    if args.constants:
        print(constants_text())
    if args.analysis:
        print(analysis_text())
    if not (args.constants or args.analysis):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
