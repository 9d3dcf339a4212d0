from dataclasses import dataclass

SAMPLE_BITS = 12
SAMPLE_MAX = (1 << SAMPLE_BITS) - 1
TILE_SAMPLES = 8
TILES_PER_SEGMENT = 16
COMPONENTS = 3
MID_GREY = 2048

MODE_PREDICT = 0
MODE_WINDOW = 1
MODE_DIRECT = 2
MODE_TWO_LEVEL = 3

# nibble order of each half, most significant bit first
LEFT_HALF = (0, 1, 4, 5)
RIGHT_HALF = (2, 3, 6, 7)
HALVES = (LEFT_HALF, RIGHT_HALF)

RAW = 3
INDEX_BITS = 3
NIBBLE_BITS = 4

# groups A, B and C, index n is pattern number n + 1
CODEBOOKS = (
    (0b0000, 0b1111, 0b1110, 0b0111, 0b0011, 0b1100, 0b0001, 0b1000),
    (0b0000, 0b1111, 0b1110, 0b0111, 0b1010, 0b1001, 0b0110, 0b0101),
    (0b0000, 0b1111, 0b1110, 0b0111, 0b1101, 0b1011, 0b0010, 0b0100),
)


@dataclass(frozen=True)
class PlaneFormat:
    signed: bool
    sp_max: int
    payload_bits: int
    sp_lsb: int
    decision_left_lsb: int
    decision_right_lsb: int


PLANE_FORMATS = {
    MODE_PREDICT: PlaneFormat(True, 11, 22, 26, 24, 22),
    MODE_WINDOW: PlaneFormat(False, 9, 20, 24, 22, 20),
    MODE_DIRECT: PlaneFormat(False, 11, 22, 26, 24, 22),
}

WINDOW_LSB = 28
LEVEL_BITS = 11
LEVEL0_LSB = 19
LEVEL1_LSB = 8


def unpack_tile(data):
    return [(data >> (SAMPLE_BITS * i)) & SAMPLE_MAX for i in range(TILE_SAMPLES)]


def pack_tile(samples):
    data = 0
    for i, sample in enumerate(samples):
        data |= (sample & SAMPLE_MAX) << (SAMPLE_BITS * i)
    return data


def left_column(samples):
    return (samples[3], samples[7])


def row_of(sample_index):
    return sample_index // 4


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def limit(value):
    return min(max(value, 0), SAMPLE_MAX)


def nibble_bit(nibble, position):
    return (nibble >> (NIBBLE_BITS - 1 - position)) & 1


def rebuild_value(received, start_plane, planes, signed):
    u = 0
    for j, bit in enumerate(received):
        u |= bit << (start_plane - j)
    kept = len(received)
    if kept < planes:
        u |= 1 << (start_plane - kept)
    if signed and received[0]:
        u -= 1 << (start_plane + 1)
    return u


def rebuild_sample(mode, value, prediction, window):
    if mode == MODE_PREDICT:
        return limit(prediction + value)
    if mode == MODE_WINDOW:
        return limit(1024 * window + value)
    return limit(value)


def rebuild_level(level):
    return 2 * level + (level >> (LEVEL_BITS - 1))
