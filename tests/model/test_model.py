"""Self-test of the reference model."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fmbconv_model as model  # noqa: E402
import gen_cases  # noqa: E402


def single_pixel_layer():
    rng = np.random.default_rng(7)
    taps = rng.integers(-128, 128, (model.TAPS, 1, 8))
    taps[4, 0, :] = 1
    project = np.array([[1, -1, 2, -2, 3, -3, 4, -4]])
    features = np.arange(1, 9).reshape(1, 1, 8)
    expand = [model.ExpandParams(bias=4, mult=3, shift=2, act=0, act_max=0, act_mul=0)]
    projects = [model.ProjectParams(bias=0, mult=1, shift=1) for _ in range(8)]
    return model.Layer(1, 1, 8, 1, 8, 1, taps, project, expand, projects, features)


def test_single_pixel_by_hand():
    # Only the centre tap sees the pixel: acc = 1 + 2 + ... + 8 = 36,
    # a = (36 + 4) * 3 = 120, (120 + 2) >> 2 = 30.
    # p = 30 * wp, halved with rounding half up, plus the input pixel.
    layer = single_pixel_layer()
    layer.check()
    assert model.expand_sums(layer)[0, 0, 0] == 36
    assert model.expanded_values(layer)[0, 0, 0] == 30
    expected = [16, -13, 33, -26, 50, -39, 67, -52]
    assert model.outputs(layer)[0, 0].tolist() == expected
    assert model.beats(model.outputs(layer)) == [model.pack_bytes(expected)]
    assert model.beats(model.outputs(layer))[0] == 0xCC43D932E621F310


@pytest.mark.parametrize("acc, shift, expected", [
    (3, 1, 2), (-3, 1, -1), (5, 1, 3), (-5, 1, -2),
    (6, 2, 2), (-6, 2, -1), (-2, 2, 0), (-10, 2, -2),
])
def test_rounding_is_half_up(acc, shift, expected):
    assert model.requantize(acc, 0, 1, shift) == expected


@pytest.mark.parametrize("acc, expected", [
    (127, 127), (128, 127), (1 << 30, 127),
    (-128, -128), (-129, -128), (-(1 << 30), -128),
])
def test_saturation(acc, expected):
    assert model.requantize(acc, 0, 1, 0) == expected


def test_shift_zero_has_no_rounding():
    assert model.requantize(5, 2, 3, 0) == 21
    assert model.requantize(-5, 2, 3, 0) == -9


def test_wide_intermediates():
    # acc + bias needs 25 bits here; a 24-bit sum would wrap negative.
    assert model.requantize(4_000_000, (1 << 23) - 1, 1, 17) == 95
    assert model.requantize(-4_000_000, -(1 << 23), 1, 17) == -95
    assert model.requantize(4_718_592, 0, 65535, 63) == 0
    assert model.requantize(-4_718_592, 0, 65535, 38) == -1


@pytest.mark.parametrize("q, expected", [
    (-128, 0), (-49, 0), (-48, 0), (-47, 0), (-24, -6),
    (0, 0), (47, 47), (48, 48), (49, 49), (127, 127),
])
def test_hard_swish_clamp_points(q, expected):
    # act_max 96 stands for 6.0, so q + 48 clamps at 0 below q = -48 and at 96 above q = 48.
    assert model.activate(q, 2, 96, 43) == expected


def test_hard_swish_limits():
    assert model.activate(127, 2, 255, 255) == 127
    assert model.activate(-128, 2, 255, 255) == 0
    assert model.activate(-126, 2, 255, 255) == -8
    assert model.activate(-100, 2, 255, 255) == -128
    assert model.activate(5, 2, 0, 255) == 0


def test_relu_and_none():
    assert model.activate(60, 1, 50, 0) == 50
    assert model.activate(-5, 1, 50, 0) == 0
    assert model.activate(127, 1, 200, 0) == 127
    assert model.activate(33, 1, 0, 0) == 0
    assert model.activate(-77, 0, 10, 10) == -77
    assert model.activate(-77, 3, 10, 10) == -77


@pytest.mark.parametrize("shape, columns, expected", [
    ((32, 128, 32), 4, (16, 32)),
    ((32, 4, 32), 4, (32, 1)),
    ((8, 8, 8), 4, (4, 2)),
    ((8, 128, 32), 4, (16, 32)),
    ((32, 128, 32), 5, (16, 26)),
])
def test_schedule(shape, columns, expected):
    assert model.schedule(*shape, columns) == expected


def test_expand_against_loops():
    rng = np.random.default_rng(3)
    height, width, cin, cexp = 3, 5, 8, 3
    features = rng.integers(-128, 128, (height, width, cin))
    taps = rng.integers(-128, 128, (model.TAPS, cexp, cin))
    layer = model.Layer(width, height, cin, cexp, 8, 0, taps, np.zeros((cexp, 8), dtype=int),
                        [], [], features)
    acc = model.expand_sums(layer)
    for y in range(height):
        for x in range(width):
            for e in range(cexp):
                total = 0
                for ky in range(3):
                    for kx in range(3):
                        row, column = y + ky - 1, x + kx - 1
                        if 0 <= row < height and 0 <= column < width:
                            for ci in range(cin):
                                total += features[row, column, ci] * taps[3 * ky + kx, e, ci]
                assert acc[y, x, e] == total


def test_weight_image_layout():
    rng = np.random.default_rng(11)
    taps = rng.integers(-128, 128, (model.TAPS, 5, 24))
    project = rng.integers(-128, 128, (5, 24))
    expand = [model.ExpandParams(-5, 300, 9, 2, 96, 43) for _ in range(5)]
    projects = [model.ProjectParams(-(1 << 23), 65535, 63) for _ in range(24)]
    features = np.zeros((1, 1, 24), dtype=int)
    layer = model.Layer(1, 1, 24, 5, 24, 1, taps, project, expand, projects, features)
    words = dict(model.weight_words(layer, lambda bits: (1 << bits) - 1))

    # tap 5, expanded channel 3, input channel 17: word 2e + 1 of bank 5, byte 1
    assert (words[5 * 256 + 7] >> 8) & 0xFF == taps[5, 3, 17] & 0xFF
    # input channels past Cin carry the filler
    assert (words[5 * 256 + 7] >> 64) & 0xFF == 0xFF
    # expanded channel 2 to output channel 20: word 0x900 + 5, byte 4
    assert (words[0x905] >> 32) & 0xFF == project[2, 20] & 0xFF
    assert words[0xA04] & ((1 << 64) - 1) == (
        (-5 & 0xFFFFFF) | (300 << 24) | (9 << 40) | (2 << 46) | (96 << 48) | (43 << 56))
    assert words[0xA80 + 23] & ((1 << 46) - 1) == 0x3FFFF800000 | (63 << 40)

    rebuilt = model.layer_from_image(model.memory_image(words.items()), 1, 1, 24, 5, 24, 1, features)
    assert np.array_equal(rebuilt.tap_weights, taps)
    assert np.array_equal(rebuilt.project_weights, project)
    assert rebuilt.expand_params == expand
    assert rebuilt.project_params == projects


def test_legal_shapes():
    assert model.shape_is_legal(128, 65535, 32, 128, 32, 1)
    assert model.shape_is_legal(1, 1, 8, 1, 16, 0)
    assert not model.shape_is_legal(0, 1, 8, 1, 8, 0)
    assert not model.shape_is_legal(129, 1, 8, 1, 8, 0)
    assert not model.shape_is_legal(8, 0, 8, 1, 8, 0)
    assert not model.shape_is_legal(8, 1, 12, 1, 8, 0)
    assert not model.shape_is_legal(8, 1, 8, 0, 8, 0)
    assert not model.shape_is_legal(8, 1, 8, 129, 8, 0)
    assert not model.shape_is_legal(8, 1, 8, 4, 40, 0)
    assert not model.shape_is_legal(8, 1, 8, 4, 16, 1)


def test_bounds_case_is_current(tmp_path):
    gen_cases.write_bounds(tmp_path)
    committed = Path(__file__).resolve().parents[1] / "cases" / "bounds"
    for name in ("layer.hex", "shapes.hex", "wload.hex", "feat.hex", "out.hex"):
        assert (tmp_path / "bounds" / name).read_text() == (committed / name).read_text(), name
    words = [int(line, 16) for line in (committed / "shapes.hex").read_text().split("\n")[2:] if line]
    for index in range(words[0]):
        shape = words[1 + 11 * index:7 + 11 * index]
        legal, t4, g4 = words[7 + 11 * index:10 + 11 * index]
        assert legal == model.shape_is_legal(*shape)
        if legal:
            assert (t4, g4) == model.schedule(*shape[2:5], 4)


@pytest.mark.parametrize("name", sorted(gen_cases.CHAINS))
def test_chain_case_is_current(tmp_path, name):
    gen_cases.write_chain(name, tmp_path)
    committed = Path(__file__).resolve().parents[1] / "cases" / name
    for file in ("layer.hex", "chain.hex", "wload.hex", "late.hex", "feat.hex", "out.hex"):
        assert (tmp_path / name / file).read_text() == (committed / file).read_text(), file
    words = [int(line, 16) for line in (committed / "chain.hex").read_text().split("\n")[2:] if line]
    late = [int(line, 16) for line in (committed / "late.hex").read_text().split("\n")[2:] if line]
    assert words[0] == len(gen_cases.CHAINS[name]["layers"])
    assert sum(words[7 + 11 * index] for index in range(words[0])) == len(late)
    for index in range(words[0]):
        shape = words[1 + 11 * index:7 + 11 * index]
        t4, g4, t5, g5 = words[8 + 11 * index:12 + 11 * index]
        assert (t4, g4) == model.schedule(*shape[2:5], 4)
        assert (t5, g5) == model.schedule(*shape[2:5], 5)
    # Only expand parameters are written between two layers.
    assert all(model.EXPAND_PARAM_BASE <= word >> 128 < model.PROJECT_PARAM_BASE for word in late)
