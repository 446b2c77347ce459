import pathlib
import sys
import time

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ftr_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = gen_cases.cases()
PHASE_UNIT = 2.0 ** (-model.PHASE_POINT)


def vector(values):
    re = np.zeros(64, dtype=np.int64)
    im = np.zeros(64, dtype=np.int64)
    for index, (real, imag) in values.items():
        re[index], im[index] = real, imag
    return re, im


# Rounding and twiddles

def test_rounding():
    assert model.rnd(np.int64(3), 1) == 2
    assert model.rnd(np.int64(-3), 1) == -1
    assert model.rnd(np.int64(-5), 2) == -1
    assert model.rnds(np.int64(-3), 1) == -2
    assert model.rnds(np.int64(3), 1) == 2
    assert model.rnds(np.int64(-6), 2) == -2
    assert model.ssat16(np.int64(-40000)) == -32767
    assert model.sat16(np.int64(-40000)) == -32768


def test_twiddle_table():
    cos, sin = model.TWIDDLE_COS, model.TWIDDLE_SIN
    assert (cos[0], sin[0]) == (32767, 0)
    assert (cos[8], sin[8]) == (23170, 23170)
    assert (cos[16], sin[16]) == (0, 32767)
    assert (cos[1], sin[1]) == (32610, 3212)
    assert (cos[31], sin[31]) == (-32610, 3212)
    assert np.all(np.abs(cos + 1j * sin - 32768 * np.exp(2j * np.pi * np.arange(32) / 64)) <= 1.0)


def test_scaling_constants():
    schedules = model.SHIFT_ROW_FWD + model.SHIFT_COL_FWD + model.SHIFT_COL_INV + model.SHIFT_ROW_INV
    assert len(schedules) == 24 and set(schedules) <= {0, 1, 2}
    assert model.FILTER_SHIFT_LATER == model.FILTER_SHIFT_FIRST - 2
    assert model.DEFAULT.round_trip_log2() == model.PHASE_POINT
    # fill slopes at a quarter of the measured slopes' units
    assert model.EDGE_SHIFT == -model.PHASE_POINT - 2
    assert np.max(np.abs(model.project_weights())) <= 32767
    assert np.max(np.abs(model.hudgin_inverse_weights()[0])) * 2 ** (model.WEIGHT_POINT + 1) > 32767


# Butterfly examples

def test_dif_butterfly_examples():
    re, im = vector({0: (3, 0), 32: (1, 0), 1: (100, -7), 33: (-100, 7), 8: (32767, 32767), 40: (-32768, -32768)})
    stats = model.Stats()
    out_re, out_im = model.dif_stage(re, im, 32, 1, stats)
    assert (out_re[0], out_im[0]) == (2, 0)
    assert (out_re[32], out_im[32]) == (1, 0)
    # d = (200, -14) rotated by w_1 = (32610, -3212), then (p + 2^15) >> 16
    assert (out_re[33], out_im[33]) == (99, -17)
    assert (out_re[1], out_im[1]) == (0, 0)
    # d = (65535, 65535) at 45 degrees is 92680 in the real part: saturates
    assert (out_re[40], out_im[40]) == (32767, 0)
    assert stats.saturated["dif"] == 1


def test_dit_butterfly_examples():
    re, im = vector({0: (5, 1), 1: (2, -3), 2: (-32768, 0), 3: (-32768, 0)})
    stats = model.Stats()
    out_re, out_im = model.dit_stage(re, im, 1, 0, stats)
    # twiddle k = 0 is (32767, 0): b * 32767 / 32768 rounds back to b here
    assert (out_re[0], out_im[0]) == (7, -2)
    assert (out_re[1], out_im[1]) == (3, 4)
    # twiddle 0 is one LSB short of unity, so a - b leaves -1
    assert (out_re[2], out_re[3]) == (-32768, -1)
    assert stats.saturated["dit"] == 1
    # 5 + 2 * 32767 / 32768 is just under 7, so the halved sum rounds to 3
    out_re, out_im = model.dit_stage(re, im, 1, 1, None)
    assert (out_re[0], out_im[0], out_re[1], out_im[1]) == (3, -1, 2, 2)


# Transforms against numpy

def test_forward_and_inverse_scaling():
    rng = np.random.default_rng(7)
    re = rng.integers(-20000, 20000, size=(64, 64))
    im = rng.integers(-20000, 20000, size=(64, 64))
    forward_shift = sum(model.SHIFT_ROW_FWD) + sum(model.SHIFT_COL_FWD)
    z_re, z_im = model.col_fwd(*model.row_fwd(re, im))
    spectrum = model.to_natural(z_re) + 1j * model.to_natural(z_im)
    expected = np.fft.fft2(re + 1j * im) / 2.0 ** forward_shift
    # bins near ky = 0 collect the half-up rounding bias of the sum paths
    assert np.max(np.abs(spectrum - expected)) < 8.0
    assert np.sqrt(np.mean(np.abs(spectrum - expected) ** 2)) < 1.5

    inverse_shift = sum(model.SHIFT_COL_INV) + sum(model.SHIFT_ROW_INV)
    p_re = rng.integers(-300, 300, size=(64, 64))
    p_im = rng.integers(-300, 300, size=(64, 64))
    out_re, out_im = model.row_inv(*model.col_inv(model.to_stored(p_re), model.to_stored(p_im)))
    expected = np.fft.ifft2(p_re + 1j * p_im) * 4096 / 2.0 ** inverse_shift
    error = np.abs(out_re + 1j * out_im - expected)
    assert np.max(error) < 20.0
    assert np.sqrt(np.mean(error ** 2)) < 5.0


# Weights and filter symmetry

def test_weight_quadrant_reproduces_full_filter():
    k = np.arange(64)
    gx = np.exp(2j * np.pi * k[None, :] / 64) - 1
    gy = np.exp(2j * np.pi * k[:, None] / 64) - 1
    power = np.abs(gx) ** 2 + np.abs(gy) ** 2
    power[0, 0] = 1.0
    wx = np.conj(gx) / power * np.ones((64, 64))
    wy = np.conj(gy) / power * np.ones((64, 64))
    dead = (k[None, :] == 32) | (k[:, None] == 32) | ((k[None, :] == 0) & (k[:, None] == 0))
    wx[dead] = 0
    wy[dead] = 0
    full = model.quantize_weights(wx.reshape(-1), wy.reshape(-1))
    expanded_x, expanded_y = model.expand_weights(model.project_weights())
    assert np.array_equal(expanded_x.real.reshape(-1), full[:, 0])
    assert np.array_equal(expanded_x.imag.reshape(-1), full[:, 1])
    assert np.array_equal(expanded_y.real.reshape(-1), full[:, 2])
    assert np.array_equal(expanded_y.imag.reshape(-1), full[:, 3])


@pytest.mark.parametrize("name", ["workload", "update_b", "overload"])
def test_filter_output_is_hermitian(name):
    slopes, weights, mask, _ = CASES[name]
    re, im = model.load_slopes(slopes, mask)
    re, im = model.col_fwd(*model.row_fwd(re, im))
    _, p0 = model.filter_pass(re, im, weights)
    negate = np.ix_(model.NEGATE, model.NEGATE)
    assert np.array_equal(p0[0][negate], p0[0])
    assert np.array_equal(p0[1][negate], -p0[1])


def test_filter_rounding_is_symmetric():
    # one bin k = (kx 3, ky 5) with Z = j 2^14 and a unit Wx: Q sits exactly on the half
    weights = np.zeros((1024, 4), dtype=np.int64)
    weights[3 * 32 + 5, 0] = 1
    z_re = np.zeros((64, 64), dtype=np.int64)
    z_im = np.zeros((64, 64), dtype=np.int64)
    z_im[5, 3] = 1 << 14
    _, (p_re, p_im) = model.filter_pass(model.to_stored(z_re), model.to_stored(z_im), weights)
    assert (p_re[5, 3], p_im[5, 3]) == (0, 1)
    assert (p_re[59, 61], p_im[59, 61]) == (0, -1)
    assert np.count_nonzero(p_im) == 2


# Boundary method in double precision

@pytest.mark.parametrize("name", ["frame", "tilt", "ramp", "update_b"])
def test_p0_form_equals_textbook(name):
    slopes, weights, mask, _ = CASES[name]
    wx, wy = model.float_weights(weights)
    textbook = model.textbook(slopes, wx, wy, mask, 4)
    p0_form = model.textbook_p0(slopes, wx, wy, mask, 4)
    for reference, candidate in zip(textbook, p0_form):
        assert np.max(np.abs(candidate - reference)) <= 1e-9 * np.max(np.abs(reference))


# Fixed point against double precision

ERROR_RMS_PER_ITERATION = 10.0
ERROR_MAX_PER_ITERATION = 40.0


@pytest.mark.parametrize("name", [name for name in CASES if name != "overload"])
def test_error_bound(name):
    slopes, weights, mask, iterations = CASES[name]
    phase = model.frame(slopes, weights, mask, iterations)
    wx, wy = model.float_weights(weights)
    reference = model.textbook(slopes, wx, wy, mask, iterations)[-1]
    errors = model.compare(phase, reference, mask)
    assert errors["rms_lsb_inside"] <= ERROR_RMS_PER_ITERATION * iterations
    assert errors["max_lsb_inside"] <= ERROR_MAX_PER_ITERATION * iterations


def test_full_scale_tilt_slope():
    slopes, weights, mask, iterations = CASES["tilt"]
    phase = model.frame(slopes, weights, mask, iterations).astype(float) * PHASE_UNIT
    wx, wy = model.float_weights(weights)
    reference = model.textbook(slopes, wx, wy, mask, iterations)[-1]
    inside = slice(0, 59)
    textbook_slope = np.mean(np.diff(reference, axis=1)[:, inside]) / 32767
    model_slope = np.mean(np.diff(phase, axis=1)[:, inside]) / 32767
    assert abs(textbook_slope - 0.2275) < 0.0005
    assert abs(model_slope - textbook_slope) < 0.005


def test_no_saturation_at_extremes():
    for name, stats, errors in model.analyse():
        assert stats.total() == 0, (name, stats.saturated)
        assert errors["rms_lsb_inside"] <= ERROR_RMS_PER_ITERATION * 4, name
        assert errors["max_lsb_inside"] <= ERROR_MAX_PER_ITERATION * 4, name


def test_overload_reaches_the_saturation_points():
    slopes, weights, mask, iterations = CASES["overload"]
    stats = model.Stats()
    history = []
    model.frame(slopes, weights, mask, iterations, stats=stats, history=history)
    for point in ("col_fwd", "filter", "col_inv", "row_inv", "edge"):
        assert stats.saturated[point] > 0, point
    steps = max(np.abs(np.roll(phase.astype(np.int64), -1, axis) - phase).max() for phase in history for axis in (0, 1))
    assert steps > 32767


def test_frame_time():
    slopes, weights, mask, iterations = CASES["frame"]
    start = time.perf_counter()
    model.frame(slopes, weights, mask, iterations)
    assert time.perf_counter() - start < 1.0


# Committed cases

def test_committed_cases_match_generator(tmp_path):
    gen_cases.write_cases(tmp_path)
    committed = ROOT / "tests" / "cases"
    for name in CASES:
        for file_name in ("config.hex", "weights.hex", "mask.hex", "slopes.hex", "phase.hex"):
            expected = (tmp_path / name / file_name).read_text()
            assert (committed / name / file_name).read_text() == expected, f"{name}/{file_name}"


def test_case_file_layout():
    lengths = {"config.hex": (1, 1), "weights.hex": (1024, 16), "mask.hex": (256, 4), "slopes.hex": (4096, 8), "phase.hex": (4096, 4)}
    for name in CASES:
        for file_name, (count, width) in lengths.items():
            lines = (ROOT / "tests" / "cases" / name / file_name).read_text().splitlines()
            assert lines[0].startswith("// generated by model/gen_cases.py")
            assert len(lines) == count + 1
            assert all(len(line) == width and int(line, 16) >= 0 for line in lines[1:])
