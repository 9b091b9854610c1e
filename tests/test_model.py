# ============================================================================
# test_model.py : checks of the quantizer reference model
# ============================================================================

import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import mxq_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
GOOD_CASES = sorted(path for path in CASES.glob("*.txt") if not path.name.startswith("wrong_"))
WRONG_CASES = sorted(CASES.glob("wrong_*.txt"))
ONE = 0x3F80


# ----------------------------------------------------------------------------
# Hand-worked cases
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("path", GOOD_CASES, ids=lambda path: path.name)
def test_case_file(path):
    outcomes = model.check_case_file(path)
    failed = [f"line {number} {name}: expected {expected}, got {result}"
              for number, name, expected, result, passed in outcomes if not passed]
    assert not failed, "\n".join(failed)


def test_every_kind_has_cases():
    kinds = set()
    for path in GOOD_CASES:
        for line in path.read_text().splitlines():
            words = line.split("#", 1)[0].split()
            if words:
                kinds.add((words[0], words[2] if words[0] in ("element", "scale") else ""))
    for fmt in model.FORMAT_BY_NAME:
        assert ("element", fmt) in kinds
    assert any(kind == "lfsr" for kind, _ in kinds)
    assert any(kind == "pack" for kind, _ in kinds)


def test_wrong_case_is_rejected():
    assert WRONG_CASES
    for path in WRONG_CASES:
        outcomes = model.check_case_file(path)
        assert any(not passed for *_, passed in outcomes)


def test_command_line_fails_on_wrong_case():
    script = ROOT / "model" / "mxq_model.py"
    good = subprocess.run([sys.executable, script, "check", *GOOD_CASES],
                          capture_output=True, text=True)
    assert good.returncode == 0, good.stdout + good.stderr
    wrong = subprocess.run([sys.executable, script, "check", *WRONG_CASES],
                           capture_output=True, text=True)
    assert wrong.returncode == 1
    assert "FAIL" in wrong.stdout


def test_empty_case_file_is_an_error(tmp_path):
    path = tmp_path / "empty.txt"
    path.write_text("# nothing\n")
    with pytest.raises(ValueError):
        model.check_case_file(path)


# ----------------------------------------------------------------------------
# Element rounding against exact arithmetic
# ----------------------------------------------------------------------------


def bf16_value(value):
    sign, exponent, mantissa = model.decode_bf16(value)
    if exponent == 0:
        magnitude = Fraction(0)
    else:
        magnitude = Fraction(0x80 | mantissa, 128) * Fraction(2) ** (exponent - 127)
    return -magnitude if sign else magnitude


def code_value(code, fmt):
    magnitude = code & ((1 << (fmt.width - 1)) - 1)
    exponent = magnitude >> fmt.mantissa
    mantissa = magnitude & ((1 << fmt.mantissa) - 1)
    if exponent == 0:
        result = Fraction(mantissa, 1 << fmt.mantissa) * Fraction(2) ** (1 - fmt.bias)
    else:
        result = Fraction((1 << fmt.mantissa) + mantissa, 1 << fmt.mantissa) \
            * Fraction(2) ** (exponent - fmt.bias)
    return -result if code >> (fmt.width - 1) else result


def nearest_even(target, fmt):
    best = None
    for magnitude in range(fmt.max_code + 1):
        value = code_value(magnitude, fmt)
        distance = abs(abs(target) - value)
        key = (distance, magnitude & 1)
        if best is None or key < best[0]:
            best = (key, magnitude)
    return best[1]


def random_case(generator, fmt):
    scale = generator.randrange(0, 255 - fmt.emax)
    exponent = generator.randrange(max(1, scale + fmt.emax - 30), scale + fmt.emax + 1)
    value = generator.randrange(2) << 15 | exponent << 7 | generator.randrange(128)
    return value, scale


@pytest.mark.parametrize("name", list(model.FORMAT_BY_NAME))
def test_nearest_even_matches_exact_rounding(name):
    fmt = model.FORMAT_BY_NAME[name]
    generator = random.Random(fmt.code)
    for _ in range(3000):
        value, scale = random_case(generator, fmt)
        target = bf16_value(value) / Fraction(2) ** (scale - 127)
        code = model.quantize(value, scale, fmt)
        sign = value >> 15
        assert code >> (fmt.width - 1) == sign
        assert code & ((1 << (fmt.width - 1)) - 1) == nearest_even(target, fmt), hex(value)


@pytest.mark.parametrize("name", list(model.FORMAT_BY_NAME))
def test_stochastic_brackets_the_value(name):
    fmt = model.FORMAT_BY_NAME[name]
    generator = random.Random(100 + fmt.code)
    for _ in range(2000):
        value, scale = random_case(generator, fmt)
        target = abs(bf16_value(value)) / Fraction(2) ** (scale - 127)
        low = model.quantize(value & 0x7FFF, scale, fmt, True, 0)
        code = model.quantize(value & 0x7FFF, scale, fmt, True, generator.randrange(1 << 16))
        assert code_value(low, fmt) <= target or low == fmt.max_code
        assert low <= code <= min(low + 1, fmt.max_code)


# ----------------------------------------------------------------------------
# Slice streams
# ----------------------------------------------------------------------------


def tile_beats(values):
    """Beats of one tile whose element (row, column) is values(row, column)."""
    beats = []
    for beat in range(model.TILE_BEATS):
        share = [values(*model.tile_position(beat, element)) for element in range(8)]
        beats.append(("data", share))
    return beats


def config(fmt="E4M3", **options):
    return ("config", model.encode_config(fmt, **options))


def ramp(row, column):
    return 0x3F80 + ((row * 7 + column * 3) % 128) | (row % 3 == 0) << 15


# ----------------------------------------------------------------------------
# Tile order and field order
# ----------------------------------------------------------------------------


def test_tile_order_covers_the_tile():
    seen = {model.tile_position(beat, element) for beat in range(128) for element in range(8)}
    assert len(seen) == 1024
    assert model.tile_position(0, 5) == (1, 1)
    assert model.tile_position(9, 2) == (2, 6)


def test_read_order_of_lanes():
    assert model.lane_position(9, 5, 0) == (3, 5)
    assert model.lane_position(9, 5, 1) == (5, 3)


def test_bank_map_and_address_code():
    placed = {}
    for word_row in range(16):
        for word_column in range(16):
            key = (model.bank_of(word_row, word_column), model.bank_address(word_row, word_column))
            assert key not in placed
            placed[key] = (word_row, word_column)
    for bank in range(4):
        assert sum(1 for key in placed if key[0] == bank) == 64


def test_reads_never_conflict():
    diagonal = 0
    for step in range(128):
        row_words, column_words = model.read_words(step)
        words = set(row_words + column_words)
        banks = [model.bank_of(*word) for word in words]
        assert len(set(banks)) == len(banks)
        diagonal += len(words) < 4
        for word_row, word_column in row_words:
            assert model.bank_address(word_row, word_column) == \
                model.bank_address(word_column, word_row)
    assert diagonal == 16


def test_beat_writes_two_banks():
    for beat in range(128):
        word_row, j = beat // 8, beat % 8
        assert model.bank_of(word_row, 2 * j) != model.bank_of(word_row, 2 * j + 1)


E4M3_ROW_START = [None, (0, 0), (1, 0), (0, 1), (1, 1), (0, 2), (1, 2), (0, 3),
                  (1, 3), (2, 0), (3, 0), (2, 1), (3, 1), (2, 2), (3, 2), (2, 3)]
E3M2_ROW_START = [None, None, (0, 0), (1, 0), None, (0, 1), (1, 1), (0, 2),
                  (1, 2), None, (2, 0), (3, 0), None, (2, 1), (3, 1), (2, 2)]
E2M1_ROW_START = [None, None, None, (0, 0), (1, 0), None, None, (0, 1),
                  (1, 1), None, None, (2, 0), (3, 0), None, None, (2, 1)]


@pytest.mark.parametrize("name, expected", [
    ("E4M3", E4M3_ROW_START), ("E5M2", E4M3_ROW_START), ("E3M2", E3M2_ROW_START),
    ("E2M3", E3M2_ROW_START), ("E2M1", E2M1_ROW_START)])
def test_first_sixteen_steps(name, expected):
    result = model.run_slice([config(name)] + tile_beats(ramp))
    for axis in ("row", "column"):
        by_step = {item.step: (item.block, item.index) for item in result[axis] if item.step < 16}
        assert [by_step.get(step) for step in range(16)] == expected


@pytest.mark.parametrize("name", list(model.FORMAT_BY_NAME))
def test_one_field_per_advance(name):
    fmt = model.FORMAT_BY_NAME[name]
    beats = [config(name)] + tile_beats(ramp) + tile_beats(ramp)
    result = model.run_slice(beats)
    per_block = fmt.width * 32 // 64
    for axis in ("row", "column"):
        fields = result[axis]
        assert len(fields) == 2 * 32 * per_block
        slots = [128 * item.tile + item.step for item in fields]
        assert slots == sorted(slots)
        assert len(set(slots)) == len(slots)
        assert fields[-1].step == 128 and fields[-1].block == 31


def test_field_bits_and_scale_follow_the_block():
    result = model.run_slice([config("E3M2")] + tile_beats(ramp))
    for item in result["column"]:
        values = [ramp(row, item.block) for row in range(32)]
        scale = model.block_scale(values, model.FORMAT_BY_NAME["E3M2"])
        codes = [model.quantize(value, scale, model.FORMAT_BY_NAME["E3M2"]) for value in values]
        assert item.scale == scale
        assert item.bits == model.pack_block(codes, model.FORMAT_BY_NAME["E3M2"])[item.index]


def test_disabled_axis_emits_nothing():
    result = model.run_slice([config("E2M1", column=False)] + tile_beats(ramp))
    assert result["column"] == []
    assert len(result["row"]) == 64


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------


def test_reset_configuration_is_e4m3_nearest_even():
    reset = model.run_slice(tile_beats(ramp))
    explicit = model.run_slice([config("E4M3")] + tile_beats(ramp))
    assert reset == explicit


def test_configuration_in_mid_tile_waits_for_the_next_tile():
    beats = tile_beats(ramp)
    stream = beats[:40] + [config("E2M1")] + beats[40:] + beats
    result = model.run_slice(stream)
    first = [item for item in result["row"] if item.tile == 0]
    second = [item for item in result["row"] if item.tile == 1]
    assert len(first) == 32 * 4
    assert len(second) == 32 * 2


def test_last_configuration_wins():
    stream = [config("E2M1"), config("E3M2")] + tile_beats(ramp)
    assert model.run_slice(stream) == model.run_slice([config("E3M2")] + tile_beats(ramp))


def test_reserved_format_is_dropped():
    for code in (5, 6, 7):
        assert model.decode_config(code) is None
        stream = [config("E2M3"), ("config", code | 0x38)] + tile_beats(ramp)
        assert model.run_slice(stream) == model.run_slice([config("E2M3")] + tile_beats(ramp))


def test_configuration_word_fields():
    word = model.encode_config("E5M2", stochastic=True, row=False, column=True, seed=0xCAFEF00D)
    assert word == 0xCAFEF00D_00000029
    decoded = model.decode_config(word | 0xFFFFFFC0)
    assert decoded == model.Config(model.FORMATS[1], True, False, True, 0xCAFEF00D)


# ----------------------------------------------------------------------------
# LFSR seeding
# ----------------------------------------------------------------------------


def noisy(row, column):
    return 0x3F80 | ((row * 37 + column * 11) % 127)


def stochastic_config(seed, **options):
    return config("E2M1", stochastic=True, seed=seed, **options)


def test_tiles_of_one_configuration_continue_the_sequence():
    one = model.run_slice([stochastic_config(5)] + tile_beats(noisy))
    two = model.run_slice([stochastic_config(5)] + tile_beats(noisy) + tile_beats(noisy))
    first = [item.bits for item in two["row"] if item.tile == 0]
    second = [item.bits for item in two["row"] if item.tile == 1]
    assert first == [item.bits for item in one["row"]]
    assert first != second


def test_new_configuration_beat_reloads():
    stream = [stochastic_config(5)] + tile_beats(noisy) + [stochastic_config(5)] + tile_beats(noisy)
    result = model.run_slice(stream)
    first = [item.bits for item in result["row"] if item.tile == 0]
    second = [item.bits for item in result["row"] if item.tile == 1]
    assert first == second


def test_configuration_beat_in_mid_tile_reloads_the_next_tile_only():
    beats = tile_beats(noisy)
    stream = [stochastic_config(9)] + beats[:64] + [stochastic_config(9)] + beats[64:] + beats
    result = model.run_slice(stream)
    first = [item.bits for item in result["column"] if item.tile == 0]
    second = [item.bits for item in result["column"] if item.tile == 1]
    assert first == second


def test_each_lane_steps_once_per_stochastic_element():
    slice_model = model.Slice()
    slice_model.configure(model.encode_config("E3M2", stochastic=True, column=False, seed=77))
    for _, share in tile_beats(noisy):
        slice_model.data(share)
    for index in range(16):
        state = model.lfsr_load(77, index)
        steps = 128 if index < 8 else 0
        for _ in range(steps):
            state = model.lfsr_next(state)
        assert slice_model.states[index] == state


def test_nearest_even_tile_loads_but_does_not_step():
    slice_model = model.Slice()
    slice_model.configure(model.encode_config("E4M3", seed=3))
    for _, share in tile_beats(noisy):
        slice_model.data(share)
    assert slice_model.states == [model.lfsr_load(3, index) for index in range(16)]


def test_stochastic_result_uses_the_lane_sequence():
    slice_model = model.run_slice([stochastic_config(0x1234, column=False)] + tile_beats(noisy))
    fmt = model.FORMAT_BY_NAME["E2M1"]
    values = [noisy(0, column) for column in range(32)]
    scale = model.block_scale(values, fmt)
    codes = []
    for column in range(32):
        lane = column % 4
        random_bits = model.lfsr_outputs(0x1234, lane, column // 4 + 1)[-1]
        codes.append(model.quantize(values[column], scale, fmt, True, random_bits))
    expected = model.pack_block(codes, fmt)
    block0 = [item.bits for item in slice_model["row"] if item.tile == 0 and item.block == 0]
    assert block0 == expected


# ----------------------------------------------------------------------------
# Top-level merge and command line
# ----------------------------------------------------------------------------


def test_merge_masks_slices_with_fields():
    fp8 = model.run_slice([config("E4M3")] + tile_beats(ramp))["row"]
    fp4 = model.run_slice([config("E2M1")] + tile_beats(ramp))["row"]
    merged = model.merge_slices([fp8, fp4] + [[]] * 6)
    masks = {slot: mask for slot, mask, _, _ in merged}
    assert masks[(0, 1)] == 0b01
    assert masks[(0, 3)] == 0b11
    assert masks[(1, 0)] == 0b11
    assert len(merged) == 128


def test_slice_share_and_config_word():
    data = 0
    for element in range(64):
        data |= (0x1000 + element) << (16 * element)
    assert model.slice_share(data, 2) == [0x1000 + 16 + element for element in range(8)]
    assert model.slice_config_word(data, 1) == (data >> 128) & ((1 << 64) - 1)


def test_stream_command(tmp_path):
    lines = [f"config {model.encode_config('E2M1'):016X}"]
    for _, share in tile_beats(ramp):
        lines.append("data " + " ".join(f"{value:04X}" for value in share))
    path = tmp_path / "stream.txt"
    path.write_text("\n".join(lines) + "\n")
    script = ROOT / "model" / "mxq_model.py"
    result = subprocess.run([sys.executable, script, "stream", path],
                            capture_output=True, text=True, check=True)
    output = result.stdout.splitlines()
    assert output[0] == "tiles 1"
    assert len(output) == 1 + 2 * 64
