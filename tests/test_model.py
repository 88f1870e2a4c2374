import filecmp
import random
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import hengelo_bf_model as model  # noqa: E402
import make_cases  # noqa: E402


def word(real, imag):
    return model.join_word(real, imag)


# ARITHMETIC
def test_band_input_rounding():
    half = word(16384, 0)
    assert model.band_input(word(1, 0), half) == (1, 0)
    assert model.band_input(word(-1, 0), half) == (0, 0)
    assert model.band_input(word(-3, 0), half) == (-1, 0)
    assert model.band_input(word(0, 5), half) == (0, 3)
    assert model.band_input(word(-32768, 0), word(-32768, 0)) == (32767, 0)
    assert model.band_input(word(-32768, -32768), word(-32768, 32767)) == (32767, 1)
    assert model.band_input(word(100, 200), word(0, 32767)) == (-200, 100)


def test_beam_scale():
    assert model.beam_scale(3, 1) == (2, False)
    assert model.beam_scale(-3, 1) == (-1, False)
    assert model.beam_scale(-5, 0) == (-5, False)
    assert model.beam_scale(-(1 << 31), 16) == (-32768, False)
    assert model.beam_scale((32767 << 16) + (1 << 15), 16) == (32767, True)
    assert model.beam_scale((32767 << 16) + (1 << 15) - 1, 16) == (32767, False)
    assert model.beam_scale(-(1 << 38), 31) == (-128, False)
    assert model.beam_scale(40000, 0) == (32767, True)


def test_detection():
    assert model.detect(3, 4, 0) == (25, False)
    assert model.detect(3, 4, 1) == (13, False)
    assert model.detect(3, -4, 2) == (6, False)
    assert model.detect(255, 0, 0) == (65025, False)
    assert model.detect(256, 0, 0) == (65535, True)
    assert model.detect(-32768, -32768, 0) == (65535, True)
    assert model.detect(-32768, -32768, 16) == (32768, False)


def test_weight_index():
    assert model.weight_index([7] * 9) == 0
    assert model.weight_index([0] * 8 + [1000]) == 15
    assert model.weight_index([1] * 8 + [2]) == 9
    assert model.weight_index([65535] * 8 + [65534]) == 0


def test_compound_pixel():
    assert model.compound_pixel([1, 2, 0, 0], [1, 1, 0, 0]) == 2
    assert model.compound_pixel([1, 0, 0, 0], [1, 2, 0, 0]) == 0
    assert model.compound_pixel([2, 1, 0, 0], [1, 2, 0, 0]) == 1
    assert model.compound_pixel([9, 9, 9, 9], [0, 0, 0, 0]) == 0
    assert model.compound_pixel([65535] * 4, [255] * 4) == 65535


# CONVOLUTION
def test_convolution_index_order():
    kernel = [(index, -index) for index in range(model.TAPS)]
    for element in (0, 17, 63):
        elements = [(0, 0)] * model.ELEMENTS
        elements[element] = (1, 0)
        beams = model.convolve(elements, kernel)
        assert beams == [(k - element + 63, -(k - element + 63)) for k in range(model.BEAMS)]


def test_karatsuba_matches_direct():
    generator = random.Random(5)
    extremes = (-32768, 32767)
    for lanes in model.LEGAL_LANES:
        for trial in range(2):
            if trial == 0:
                elements = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(64)]
                kernel = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(159)]
            else:
                elements = [(-32768, -32768)] * 64
                kernel = [(generator.choice(extremes), generator.choice(extremes)) for _ in range(159)]
            assert model.convolve_karatsuba(elements, kernel, lanes) == model.convolve_direct(elements, kernel)


# COMPOUNDER
def test_edge_clamp_and_replay():
    generator = random.Random(9)
    lines = [[[generator.randint(0, 3000) for _ in range(96)] for _ in range(3)] for _ in range(4)]
    weights = [[generator.randint(0, 255) for _ in range(16)] for _ in range(4)]
    for row, rows in ((0, (0, 0, 1)), (1, (0, 1, 2)), (2, (1, 2, 2))):
        pixels = model.compound_row(lines, row, weights)
        for k in (0, 50, 95):
            columns = (max(k - 1, 0), k, min(k + 1, 95))
            indices = [model.weight_index([lines[band][line][beam] for line in rows for beam in columns])
                       for band in range(4)]
            expected = model.compound_pixel([lines[band][row][k] for band in range(4)],
                                            [weights[band][indices[band]] for band in range(4)])
            assert pixels[k] == expected

    single = [[band_lines[0]] for band_lines in lines]
    repeated = [[band_lines[0]] * 3 for band_lines in lines]
    assert model.compound_row(single, 0, weights) == model.compound_row(repeated, 1, weights)


def flat_tables():
    unit = word(32767, 0)
    kernel = [word(0, 0)] * model.KERNEL_WORDS
    kernel[63] = word(16384, 0)
    return [model.BandTables(shading=[[unit] * 64, [unit] * 64], kernel=list(kernel), beam_shift=15, det_shift=0)
            for _ in range(4)]


def test_element_order_and_rows():
    samples = [0] * model.SAMPLES_PER_BIN
    samples[4 * 5 + 2] = word(200, 0)
    weights = [[1] * 16 for _ in range(4)]
    result = model.run(flat_tables(), weights, [model.Ping(1, 0, samples)])
    beams = result.beams[0]
    assert [sum(values) for values in beams[:2] + beams[3:]] == [0, 0, 0]
    assert beams[2][5] == 100 * 100
    assert result.pixels[5] == (2 * 100 * 100 + 4) // 8

    bins = [0] * (3 * model.SAMPLES_PER_BIN)
    two = bins[:2 * model.SAMPLES_PER_BIN]
    pings = [model.Ping(3, 0, bins), model.Ping(0, 1, two), model.Ping(2, 0, two)]
    assert len(model.run(flat_tables(), weights, pings).pixels) == 96 * (3 + 1 + 2)


# DROPPED RANGE BINS
def random_bins(generator, count):
    return [word(generator.randint(-3000, 3000), generator.randint(-3000, 3000))
            for _ in range(count * model.SAMPLES_PER_BIN)]


def bins_of(samples, indices):
    size = model.SAMPLES_PER_BIN
    return [value for index in indices for value in samples[index * size:(index + 1) * size]]


def test_dropped_bins_are_left_out():
    generator = random.Random(14)
    weights = [[generator.randint(0, 255) for _ in range(16)] for _ in range(4)]
    samples = random_bins(generator, 4)
    dropped = model.run(flat_tables(), weights, [model.Ping(4, 0, samples, {1})])
    shorter = model.run(flat_tables(), weights, [model.Ping(3, 0, bins_of(samples, (0, 2, 3)))])
    assert dropped.pixels == shorter.pixels
    assert dropped.beams == shorter.beams
    assert len(dropped.pixels) == 96 * 3


def test_dropped_first_bin_starts_the_ping():
    generator = random.Random(15)
    weights = [[generator.randint(0, 255) for _ in range(16)] for _ in range(4)]
    samples = random_bins(generator, 3)
    dropped = model.run(flat_tables(), weights, [model.Ping(3, 1, samples, {0})])
    later = model.run(flat_tables(), weights, [model.Ping(2, 1, bins_of(samples, (1, 2)))])
    assert dropped.pixels == later.pixels
    assert len(dropped.pixels) == 96 * 2


def test_dropped_last_bin_ends_without_replay():
    generator = random.Random(16)
    weights = [[generator.randint(0, 255) for _ in range(16)] for _ in range(4)]
    samples = random_bins(generator, 3)
    dropped = model.run(flat_tables(), weights, [model.Ping(3, 0, samples, {2})])
    stopped = model.run(flat_tables(), weights, [model.Ping(3, 0, bins_of(samples, (0, 1)))])
    assert not model.Ping(3, 0, samples, {2}).complete
    assert dropped.pixels == stopped.pixels
    assert len(dropped.pixels) == 96


def test_single_kept_bin():
    generator = random.Random(17)
    weights = [[generator.randint(0, 255) for _ in range(16)] for _ in range(4)]
    samples = random_bins(generator, 2)
    first_dropped = model.run(flat_tables(), weights, [model.Ping(2, 0, samples, {0})])
    single = model.run(flat_tables(), weights, [model.Ping(1, 0, bins_of(samples, (1,)))])
    assert first_dropped.pixels == single.pixels
    assert len(first_dropped.pixels) == 96
    assert model.run(flat_tables(), weights, [model.Ping(2, 0, samples, {1})]).pixels == []


def test_fully_dropped_ping_and_overflow():
    loud = word(32767, 32767)
    weights = [[1] * 16 for _ in range(4)]
    samples = [loud] * model.SAMPLES_PER_BIN + [0] * model.SAMPLES_PER_BIN
    tables = flat_tables()
    result = model.run(tables, weights, [model.Ping(2, 0, samples, {0, 1}), model.Ping(1, 0, samples[256:])])
    assert result.overflow == [0, 0, 0, 0]
    assert len(result.beams) == 1
    assert len(result.pixels) == 96
    assert model.run(flat_tables(), weights, [model.Ping(2, 0, samples, {1})]).overflow == [1, 1, 1, 1]


# VECTORS
def test_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        for name in make_cases.CASES:
            make_cases.write_case(name, Path(folder) / name)
            stored = ROOT / "tests" / "cases" / name
            files = sorted(path.name for path in (Path(folder) / name).iterdir())
            match, mismatch, errors = filecmp.cmpfiles(Path(folder) / name, stored, files, shallow=False)
            assert not mismatch and not errors, f"{name}: stale {mismatch + errors}"


def test_cases_describe_themselves():
    for name in make_cases.CASES:
        folder = ROOT / "tests" / "cases" / name
        params = model.read_hex(folder / "params.hex")
        pings, samples, pixels, beams = params[:4]
        assert len(model.read_hex(folder / "samples.hex")) == samples
        assert len(model.read_hex(folder / "pixels.hex")) == pixels
        assert len(model.read_hex(folder / "beams.hex")) == beams
        assert len(params) == 16 + 3 * pings
        assert beams == samples // 256 * 4 * 96


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{failed} failed")
    sys.exit(1 if failed else 0)
