from dataclasses import dataclass

from coded_word import (
    CODEBOOKS,
    HALVES,
    INDEX_BITS,
    LEVEL0_LSB,
    LEVEL1_LSB,
    MODE_PREDICT,
    MODE_TWO_LEVEL,
    MODE_WINDOW,
    NIBBLE_BITS,
    PLANE_FORMATS,
    RAW,
    TILE_SAMPLES,
    WINDOW_LSB,
    nibble_bit,
    rebuild_level,
    rebuild_sample,
    rebuild_value,
    row_of,
)
from tile_decoder import decode_word

RESIDUAL_MIN = -2048
RESIDUAL_MAX = 2047
WINDOW_SIZE = 1024
DECISION_ERROR_LIMIT = 2
DECISION_PLANES = 4


@dataclass(frozen=True)
class Candidate:
    mode: int
    word: int
    recon: tuple
    error: int


@dataclass(frozen=True)
class CodedTile:
    word: int
    recon: tuple
    mode: int
    plane_candidates: tuple
    two_level: Candidate | None


def window_of(samples):
    return (sum(samples) >> 13) & 3


def candidate_values(mode, samples, prediction):
    if mode == MODE_PREDICT:
        return [min(max(s - prediction[row_of(i)], RESIDUAL_MIN), RESIDUAL_MAX) for i, s in enumerate(samples)]
    if mode == MODE_WINDOW:
        low = WINDOW_SIZE * window_of(samples)
        return [min(max(s, low), low + WINDOW_SIZE - 1) - low for s in samples]
    return list(samples)


def start_plane(mode, values):
    if PLANE_FORMATS[mode].signed:
        def fits(k):
            return all(-(1 << k) <= v < (1 << k) for v in values)
    else:
        def fits(k):
            return all(v < (1 << (k + 1)) for v in values)
    return next(k for k in range(PLANE_FORMATS[mode].sp_max + 1) if fits(k))


def half_nibble(values, half, bit):
    nibble = 0
    for sample in half:
        nibble = (nibble << 1) | ((values[sample] >> bit) & 1)
    return nibble


def half_plane_nibbles(values, sp):
    return [tuple(half_nibble(values, half, sp - j) for half in HALVES) for j in range(sp + 1)]


def nearest_pattern(nibble, group):
    distances = [bin(nibble ^ pattern).count("1") for pattern in CODEBOOKS[group]]
    distance = min(distances)
    return distances.index(distance), distance


def group_error(nibbles, group):
    weighted = 0
    for j, nibble in enumerate(nibbles[:DECISION_PLANES]):
        weighted += nearest_pattern(nibble, group)[1] << (DECISION_PLANES - 1 - j)
    return weighted


def side_decision(nibbles):
    errors = [group_error(nibbles, group) for group in range(len(CODEBOOKS))]
    best = errors.index(min(errors))
    return best if errors[best] <= DECISION_ERROR_LIMIT else RAW


def side_decisions(planes, payload_bits):
    if 8 * len(planes) <= payload_bits:
        return (RAW, RAW)
    return tuple(side_decision([plane[h] for plane in planes]) for h in range(len(HALVES)))


def pack_payload(planes, decisions, payload_bits):
    payload = 0
    remaining = payload_bits
    received = [[] for _ in range(TILE_SAMPLES)]
    elements = [
        (half, nibble, decision)
        for plane in planes
        for half, nibble, decision in zip(HALVES, plane, decisions)
    ]
    for half, nibble, decision in elements:
        if decision == RAW:
            element, size, sent = nibble, NIBBLE_BITS, nibble
        else:
            element = nearest_pattern(nibble, decision)[0]
            size, sent = INDEX_BITS, CODEBOOKS[decision][element]
        if size <= remaining:
            remaining -= size
            payload |= element << remaining
            for position, sample in enumerate(half):
                received[sample].append(nibble_bit(sent, position))
        elif decision == RAW:
            payload |= nibble >> (NIBBLE_BITS - remaining)
            for position in range(remaining):
                received[half[position]].append(nibble_bit(nibble, position))
            remaining = 0
        else:
            break
        if remaining == 0:
            break
    return payload, received


def plane_word(mode, window, sp, decisions, payload):
    layout = PLANE_FORMATS[mode]
    word = mode << 30
    if mode == MODE_WINDOW:
        word |= window << WINDOW_LSB
    word |= sp << layout.sp_lsb
    word |= decisions[0] << layout.decision_left_lsb
    word |= decisions[1] << layout.decision_right_lsb
    return word | payload


def reconstruct(mode, sp, received, prediction, window):
    signed = PLANE_FORMATS[mode].signed
    recon = []
    for i in range(TILE_SAMPLES):
        value = rebuild_value(received[i], sp, sp + 1, signed)
        recon.append(rebuild_sample(mode, value, prediction[row_of(i)], window))
    return tuple(recon)


def tile_error(samples, recon):
    return sum(abs(s - r) for s, r in zip(samples, recon))


def code_plane_candidate(mode, samples, prediction):
    window = window_of(samples) if mode == MODE_WINDOW else 0
    values = candidate_values(mode, samples, prediction)
    sp = start_plane(mode, values)
    planes = half_plane_nibbles(values, sp)
    payload_bits = PLANE_FORMATS[mode].payload_bits
    decisions = side_decisions(planes, payload_bits)
    payload, received = pack_payload(planes, decisions, payload_bits)
    word = plane_word(mode, window, sp, decisions, payload)
    recon = reconstruct(mode, sp, received, prediction, window)
    return Candidate(mode, word, recon, tile_error(samples, recon))


def code_two_level(samples):
    low = min(samples)
    high = max(samples)
    threshold = (low + high + 1) >> 1
    bitmap = sum(1 << i for i, s in enumerate(samples) if s >= threshold)
    levels = (low >> 1, high >> 1)
    word = MODE_TWO_LEVEL << 30 | levels[0] << LEVEL0_LSB | levels[1] << LEVEL1_LSB | bitmap
    recon = tuple(rebuild_level(levels[(bitmap >> i) & 1]) for i in range(TILE_SAMPLES))
    return Candidate(MODE_TWO_LEVEL, word, recon, tile_error(samples, recon))


def select_candidate(plane_candidates, two_level):
    choice = min(plane_candidates, key=lambda candidate: (candidate.error, candidate.mode))
    if two_level is not None and two_level.error < choice.error:
        return two_level
    return choice


def code_tile(samples, prediction, candidates, two_level_enable=False):
    if not 1 <= candidates <= 3:
        raise ValueError("candidates must be 1, 2 or 3")
    plane_candidates = tuple(code_plane_candidate(mode, samples, prediction) for mode in range(candidates))
    two_level = code_two_level(samples) if two_level_enable else None
    choice = select_candidate(plane_candidates, two_level)

    # every candidate must rebuild in a decoder exactly as in the coder
    for candidate in plane_candidates + ((two_level,) if two_level else ()):
        decoded = tuple(decode_word(candidate.word, prediction))
        if decoded != candidate.recon:
            raise AssertionError(
                f"mode {candidate.mode} word {candidate.word:08x}: coder {candidate.recon} decoder {decoded}"
            )

    return CodedTile(choice.word, choice.recon, choice.mode, plane_candidates, two_level)
