from dataclasses import dataclass

from coded_word import (
    CODEBOOKS,
    HALVES,
    INDEX_BITS,
    LEVEL0_LSB,
    LEVEL1_LSB,
    LEVEL_BITS,
    MID_GREY,
    MODE_TWO_LEVEL,
    MODE_WINDOW,
    NIBBLE_BITS,
    PLANE_FORMATS,
    RAW,
    TILE_SAMPLES,
    TILES_PER_SEGMENT,
    WINDOW_LSB,
    field,
    left_column,
    nibble_bit,
    rebuild_level,
    rebuild_sample,
    rebuild_value,
    row_of,
)


@dataclass(frozen=True)
class PlaneFields:
    mode: int
    window: int
    start_plane: int
    decisions: tuple
    payload: int


@dataclass(frozen=True)
class ReceivedPlanes:
    bits: tuple
    payload_bits_used: int


def read_plane_fields(word):
    mode = field(word, 30, 2)
    if mode == MODE_TWO_LEVEL:
        raise ValueError("two-level word has no plane fields")
    layout = PLANE_FORMATS[mode]
    window = field(word, WINDOW_LSB, 2) if mode == MODE_WINDOW else 0
    start_plane = field(word, layout.sp_lsb, 4)
    if start_plane > layout.sp_max:
        raise ValueError(f"start plane {start_plane} out of range for mode {mode}")
    decisions = (
        field(word, layout.decision_left_lsb, 2),
        field(word, layout.decision_right_lsb, 2),
    )
    payload = field(word, 0, layout.payload_bits)
    return PlaneFields(mode, window, start_plane, decisions, payload)


def read_payload(fields):
    payload_bits = PLANE_FORMATS[fields.mode].payload_bits
    bits = [[] for _ in range(TILE_SAMPLES)]
    remaining = payload_bits
    elements = [
        (half, decision)
        for _plane in range(fields.start_plane + 1)
        for half, decision in zip(HALVES, fields.decisions)
    ]
    for half, decision in elements:
        size = NIBBLE_BITS if decision == RAW else INDEX_BITS
        if size <= remaining:
            element = field(fields.payload, remaining - size, size)
            remaining -= size
            nibble = element if decision == RAW else CODEBOOKS[decision][element]
            for position, sample in enumerate(half):
                bits[sample].append(nibble_bit(nibble, position))
        elif decision == RAW:
            cut = field(fields.payload, 0, remaining)
            for position in range(remaining):
                bits[half[position]].append((cut >> (remaining - 1 - position)) & 1)
            remaining = 0
        else:
            break
        if remaining == 0:
            break
    used = payload_bits - remaining
    return ReceivedPlanes(tuple(tuple(sample_bits) for sample_bits in bits), used)


def decode_word(word, prediction=(MID_GREY, MID_GREY)):
    if field(word, 30, 2) == MODE_TWO_LEVEL:
        levels = (field(word, LEVEL0_LSB, LEVEL_BITS), field(word, LEVEL1_LSB, LEVEL_BITS))
        return [rebuild_level(levels[field(word, i, 1)]) for i in range(TILE_SAMPLES)]
    fields = read_plane_fields(word)
    received = read_payload(fields)
    planes = fields.start_plane + 1
    signed = PLANE_FORMATS[fields.mode].signed
    samples = []
    for i in range(TILE_SAMPLES):
        value = rebuild_value(received.bits[i], fields.start_plane, planes, signed)
        samples.append(rebuild_sample(fields.mode, value, prediction[row_of(i)], fields.window))
    return samples


def segment_words(segment_bytes):
    if len(segment_bytes) != 4 * TILES_PER_SEGMENT:
        raise ValueError("a segment is 64 bytes")
    return [int.from_bytes(segment_bytes[4 * t : 4 * t + 4], "little") for t in range(TILES_PER_SEGMENT)]


def decode_segment(words):
    prediction = (MID_GREY, MID_GREY)
    tiles = []
    for word in words:
        samples = decode_word(word, prediction)
        tiles.append(samples)
        prediction = left_column(samples)
    return tiles
