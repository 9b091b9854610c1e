#!/usr/bin/env python3
# ============================================================================
# mxq_model.py : bit-exact reference model of the quantizer
# ============================================================================

import sys
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Formats and constants
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Format:
    name: str
    code: int
    width: int
    mantissa: int
    bias: int
    emax: int
    max_code: int


FORMATS = {
    0: Format("E4M3", 0, 8, 3, 7, 8, 0x7E),
    1: Format("E5M2", 1, 8, 2, 15, 15, 0x7B),
    2: Format("E3M2", 2, 6, 2, 3, 4, 0x1F),
    3: Format("E2M3", 3, 6, 3, 1, 2, 0x1F),
    4: Format("E2M1", 4, 4, 1, 1, 2, 0x07),
}
FORMAT_BY_NAME = {item.name: item for item in FORMATS.values()}

NAN_SCALE = 0xFF
BLOCK = 32
LANES = 8
TILE_BEATS = 128
TILE_STEPS = 128
FIELD_BITS = 64
MASK32 = 0xFFFFFFFF
LFSR_TAPS = 0x80200003
LANE_CONSTANT = 0x9E3779B9

# ----------------------------------------------------------------------------
# Element quantization
# ----------------------------------------------------------------------------


def decode_bf16(value):
    sign = (value >> 15) & 1
    exponent = (value >> 7) & 0xFF
    mantissa = value & 0x7F
    return sign, exponent, mantissa


def block_scale(elements, fmt):
    largest = max(decode_bf16(value)[1] for value in elements)
    if largest == 255:
        return NAN_SCALE
    if largest >= fmt.emax:
        return largest - fmt.emax
    return 0


def quantize(value, scale, fmt, stochastic=False, random=0):
    if scale == NAN_SCALE:
        return 0
    sign, exponent, mantissa = decode_bf16(value)
    sign_bit = sign << (fmt.width - 1)
    if exponent == 0:
        return sign_bit

    biased = exponent - scale + fmt.bias
    if exponent == 255 or biased > fmt.emax + fmt.bias:
        raise ValueError(f"element {value:04X} lies above its block scale {scale:02X}")
    significand = 0x80 | mantissa
    shift = (7 - fmt.mantissa) + max(0, 1 - biased)

    if stochastic:
        aligned = (significand << 16) >> shift
        rounded = (aligned + random) >> 16
    else:
        kept = significand >> shift
        guard = (significand >> (shift - 1)) & 1 if shift - 1 < 8 else 0
        sticky = 1 if significand & ((1 << (shift - 1)) - 1) else 0
        rounded = kept + (guard & (sticky | (kept & 1)))

    magnitude = ((max(biased, 1) - 1) << fmt.mantissa) + rounded
    magnitude = min(magnitude, fmt.max_code)
    return sign_bit | magnitude


# ----------------------------------------------------------------------------
# Lane LFSR
# ----------------------------------------------------------------------------


def lfsr_shift(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def lfsr_next(state):
    for _ in range(16):
        state = lfsr_shift(state)
    return state


def lfsr_load(seed, lane_index):
    value = (seed ^ ((lane_index + 1) * LANE_CONSTANT)) & MASK32
    return value if value else 1


def lfsr_outputs(seed, lane_index, count):
    state = lfsr_load(seed, lane_index)
    outputs = []
    for _ in range(count):
        outputs.append(state & 0xFFFF)
        state = lfsr_next(state)
    return outputs


# ----------------------------------------------------------------------------
# Configuration word
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Config:
    fmt: Format
    stochastic: bool
    row: bool
    column: bool
    seed: int


RESET_CONFIG = Config(FORMATS[0], False, True, True, 0)


def decode_config(word):
    code = word & 0x7
    if code not in FORMATS:
        return None
    return Config(
        fmt=FORMATS[code],
        stochastic=bool(word >> 3 & 1),
        row=bool(word >> 4 & 1),
        column=bool(word >> 5 & 1),
        seed=(word >> 32) & MASK32,
    )


def encode_config(fmt, stochastic=False, row=True, column=True, seed=0):
    code = FORMAT_BY_NAME[fmt].code if isinstance(fmt, str) else fmt
    return (code
            | int(stochastic) << 3
            | int(row) << 4
            | int(column) << 5
            | (seed & MASK32) << 32)


# ----------------------------------------------------------------------------
# Block packing and field order
# ----------------------------------------------------------------------------


def pack_block(codes, fmt):
    string = 0
    for index, code in enumerate(codes):
        string |= (code & ((1 << fmt.width) - 1)) << (fmt.width * index)
    count = BLOCK * fmt.width // FIELD_BITS
    return [(string >> (FIELD_BITS * index)) & ((1 << FIELD_BITS) - 1)
            for index in range(count)]


def completion_step(field_index, fmt):
    # first j whose four elements (4j..4j+3) fill the field
    step = 0
    while 4 * fmt.width * (step + 1) < FIELD_BITS * (field_index + 1):
        step += 1
    return step


def field_schedule(fmt):
    """(step within the block pair, block parity, field) in emission order."""
    count = BLOCK * fmt.width // FIELD_BITS
    slots = []
    for index in range(count):
        done = completion_step(index, fmt)
        slots.append((done, 0, index))
        slots.append((done + 1, 1, index))
    return sorted(slots)


# ----------------------------------------------------------------------------
# Tile order and read order
# ----------------------------------------------------------------------------


def tile_position(beat, element):
    word_row = beat // 8
    j = beat % 8
    return 2 * word_row + element // 4, 4 * j + element % 4


def bank_of(word_row, word_column):
    if word_row > word_column:
        upper = 1
    elif word_row < word_column:
        upper = 0
    else:
        upper = word_row % 2
    return (word_row + word_column) % 2 + 2 * upper


def bank_address(word_row, word_column, buffer=0):
    if (word_row + word_column) % 2:
        even, odd = sorted((word_row, word_column), key=lambda index: index % 2)
        pair = (even >> 1) << 3 | odd >> 1
    else:
        low, high = min(word_row, word_column), max(word_row, word_column)
        if word_row % 2 == 0:
            pair = (low >> 1) << 3 | high >> 1
        else:
            pair = (high >> 1) << 3 | low >> 1
    return buffer << 6 | pair


def read_words(step):
    """Words (R, C) of the row reader and of the column reader at a read step."""
    a = step // 8
    j = step % 8
    return [(a, 2 * j), (a, 2 * j + 1)], [(2 * j, a), (2 * j + 1, a)]


def lane_position(step, lane, axis):
    """Tile (row, column) that a lane of an axis takes at a read step."""
    a = step // 8
    j = step % 8
    line = 2 * a + lane // 4
    other = 4 * j + lane % 4
    return (line, other) if axis == 0 else (other, line)


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Field:
    tile: int
    step: int
    block: int
    index: int
    bits: int
    scale: int


class Slice:
    def __init__(self):
        self.pending = RESET_CONFIG
        self.reload = True
        self.states = [0] * (2 * LANES)
        self.tile_config = None
        self.tile_reload = False
        self.beats = []
        self.tiles = 0
        self.fields = ([], [])

    def configure(self, word):
        config = decode_config(word)
        if config is None:
            return
        self.pending = config
        self.reload = True

    def data(self, elements):
        if len(elements) != LANES:
            raise ValueError("a slice share holds 8 elements")
        if not self.beats:
            self.tile_config = self.pending
            self.tile_reload = self.reload
            self.reload = False
        self.beats.append(list(elements))
        if len(self.beats) == TILE_BEATS:
            self._read_tile()
            self.beats = []
            self.tiles += 1

    def _read_tile(self):
        config = self.tile_config
        fmt = config.fmt

        # tile from the beats
        tile = [[0] * BLOCK for _ in range(BLOCK)]
        for beat, elements in enumerate(self.beats):
            for element, value in enumerate(elements):
                row, column = tile_position(beat, element)
                tile[row][column] = value

        # block scales
        row_scales = [block_scale(tile[row], fmt) for row in range(BLOCK)]
        column_scales = [block_scale([tile[row][column] for row in range(BLOCK)], fmt)
                         for column in range(BLOCK)]
        scales = (row_scales, column_scales)

        # seed load with step 0
        if self.tile_reload:
            self.states = [lfsr_load(config.seed, index) for index in range(2 * LANES)]

        # lanes, step by step
        enables = (config.row, config.column)
        codes = ([[0] * BLOCK for _ in range(BLOCK)], [[0] * BLOCK for _ in range(BLOCK)])
        for step in range(TILE_STEPS):
            for axis in (0, 1):
                if not enables[axis]:
                    continue
                for lane in range(LANES):
                    row, column = lane_position(step, lane, axis)
                    block, position = (row, column) if axis == 0 else (column, row)
                    random = 0
                    if config.stochastic:
                        index = LANES * axis + lane
                        random = self.states[index] & 0xFFFF
                        self.states[index] = lfsr_next(self.states[index])
                    codes[axis][block][position] = quantize(
                        tile[row][column], scales[axis][block], fmt,
                        config.stochastic, random)

        # fields in emission order
        schedule = field_schedule(fmt)
        for axis in (0, 1):
            if not enables[axis]:
                continue
            packed = [pack_block(codes[axis][block], fmt) for block in range(BLOCK)]
            for pair in range(BLOCK // 2):
                for offset, parity, index in schedule:
                    block = 2 * pair + parity
                    self.fields[axis].append(Field(
                        tile=self.tiles,
                        step=8 * pair + offset,
                        block=block,
                        index=index,
                        bits=packed[block][index],
                        scale=scales[axis][block]))


def run_slice(beats):
    """Beats are ('config', word) or ('data', [8 BF16]) for one slice."""
    model = Slice()
    for kind, payload in beats:
        if kind == "config":
            model.configure(payload)
        elif kind == "data":
            model.data(payload)
        else:
            raise ValueError(f"unknown beat kind {kind}")
    return {"row": model.fields[0], "column": model.fields[1], "tiles": model.tiles}


# ----------------------------------------------------------------------------
# Top-level functions
# ----------------------------------------------------------------------------


def slice_share(beat_data, slice_index):
    return [(beat_data >> (16 * (8 * slice_index + element))) & 0xFFFF
            for element in range(LANES)]


def slice_config_word(beat_data, slice_index):
    return (beat_data >> (128 * slice_index)) & ((1 << 64) - 1)


def merge_slices(per_slice_fields):
    """Group one axis of eight slices into output beats with their masks."""
    beats = {}
    for slice_index, fields in enumerate(per_slice_fields):
        for item in fields:
            # step 128 of tile n shares the advance after step 127 with step 0 of tile n+1
            slot = (item.tile, item.step) if item.step < TILE_STEPS else (item.tile + 1, 0)
            beats.setdefault(slot, {})[slice_index] = item
    merged = []
    for slot in sorted(beats):
        entry = beats[slot]
        mask = 0
        data = 0
        scale = 0
        for slice_index, item in entry.items():
            mask |= 1 << slice_index
            data |= item.bits << (64 * slice_index)
            scale |= item.scale << (8 * slice_index)
        merged.append((slot, mask, data, scale))
    return merged


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def _hex(text):
    return int(text, 16)


def evaluate_case(words):
    kind = words[0]
    if kind == "element":
        fmt = FORMAT_BY_NAME[words[2]]
        stochastic = words[3] == "sr"
        value, scale = _hex(words[4]), _hex(words[5])
        random = 0 if words[6] == "-" else _hex(words[6])
        return [quantize(value, scale, fmt, stochastic, random)]
    if kind == "scale":
        fmt = FORMAT_BY_NAME[words[2]]
        elements = [_hex(item) for item in words[3:]]
        elements += [0] * (BLOCK - len(elements))
        return [block_scale(elements, fmt)]
    if kind == "lfsr":
        return lfsr_outputs(_hex(words[2]), int(words[3]), 3)
    if kind == "pack":
        fmt = FORMAT_BY_NAME[words[2]]
        codes = [_hex(item) for item in words[3:]]
        if len(codes) != BLOCK:
            raise ValueError("a pack case lists 32 codes")
        return pack_block(codes, fmt)
    raise ValueError(f"unknown case kind {kind}")


def check_case_file(path):
    """Return (line number, name, expected, result, passed) for each case."""
    outcomes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if ":" not in text:
                raise ValueError(f"{path}:{number}: no ':' before the expected values")
            left, right = text.split(":", 1)
            words = left.split()
            expected = [_hex(item) for item in right.split()]
            result = evaluate_case(words)
            outcomes.append((number, words[1], expected, result, expected == result))
    if not outcomes:
        raise ValueError(f"{path}: no cases")
    return outcomes


def read_stream(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "config":
                beats.append(("config", _hex(words[1])))
            elif words[0] == "data":
                beats.append(("data", [_hex(item) for item in words[1:]]))
            else:
                raise ValueError(f"{path}: unknown line {line.strip()}")
    return beats


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main(arguments):
    usage = "usage: mxq_model.py check CASEFILE... | mxq_model.py stream BEATFILE"
    if len(arguments) < 2 or arguments[0] not in ("check", "stream"):
        print(usage, file=sys.stderr)
        return 2

    if arguments[0] == "stream":
        result = run_slice(read_stream(arguments[1]))
        print(f"tiles {result['tiles']}")
        for axis in ("row", "column"):
            for item in result[axis]:
                print(f"{axis:6} tile {item.tile:3} step {item.step:3} block {item.block:2} "
                      f"field {item.index} {item.bits:016X} scale {item.scale:02X}")
        return 0

    failures = 0
    for path in arguments[1:]:
        for number, name, expected, result, passed in check_case_file(path):
            shown = " ".join(f"{value:X}" for value in result)
            status = "ok" if passed else "FAIL expected " + " ".join(f"{value:X}" for value in expected)
            print(f"{path}:{number:<4} {name:24} {shown:40} {status}")
            failures += not passed
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
