from dataclasses import dataclass

from coded_word import COMPONENTS, MID_GREY, TILES_PER_SEGMENT, left_column, pack_tile, unpack_tile
from tile_coder import code_tile

KIND_CONFIG = 3
TAG_START_OF_FRAME = 1 << 2
TAG_START_OF_LINE = 1 << 3
REG_LANE_CTRL = 0x00
WORD_MASK = 0xFFFFFFFF


def beat_kind(tag):
    return tag & 3


def is_frame_start(tag):
    return beat_kind(tag) == 0 and bool(tag & TAG_START_OF_FRAME)


def is_line_start(tag):
    return beat_kind(tag) == 0 and bool(tag & TAG_START_OF_LINE)


@dataclass(frozen=True)
class LaneOutput:
    tag: int
    words: tuple
    recon: int | None
    segment_start: bool
    two_level_enable: bool
    mode: int | None


class Lane:
    def __init__(self, candidates, two_level_revision):
        self.candidates = candidates
        self.two_level_revision = two_level_revision
        self.lane_ctrl = 0
        self.tile_counts = [0] * COMPONENTS
        self.left_columns = [(MID_GREY, MID_GREY)] * COMPONENTS

    def push(self, tag, data):
        if beat_kind(tag) == KIND_CONFIG:
            return self.configure(tag, data)
        return self.code(tag, data)

    def configure(self, tag, data):
        if data & 0xFF == REG_LANE_CTRL:
            self.lane_ctrl = (data >> 32) & WORD_MASK
        words = tuple((tag, (data >> shift) & WORD_MASK) for shift in (0, 32, 64))
        return LaneOutput(tag, words, None, False, bool(self.lane_ctrl & 1), None)

    def code(self, tag, data):
        component = beat_kind(tag)
        if is_frame_start(tag):
            self.tile_counts = [0] * COMPONENTS
        segment_start = self.tile_counts[component] == 0
        prediction = (MID_GREY, MID_GREY) if segment_start else self.left_columns[component]
        enable = bool(self.lane_ctrl & 1)
        coded = code_tile(unpack_tile(data), prediction, self.candidates, enable and self.two_level_revision)
        self.left_columns[component] = left_column(coded.recon)
        self.tile_counts[component] = (self.tile_counts[component] + 1) % TILES_PER_SEGMENT
        return LaneOutput(tag, ((tag, coded.word),), pack_tile(coded.recon), segment_start, enable, coded.mode)
