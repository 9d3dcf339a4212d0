from dataclasses import dataclass

from coded_word import COMPONENTS, TILES_PER_SEGMENT
from lane import KIND_CONFIG, Lane, beat_kind, is_frame_start, is_line_start

LANES = 4
SEGMENT_BYTES = 64
ADDRESS_MASK = (1 << 40) - 1
ROW_MASK = 0xFFFFFFC0
RESPONSE_OKAY = 0

REG_LINE_PITCH = 0x02
REG_FRAME_SEGMENTS = 0x03
REG_BASE_LO = (0x04, 0x06, 0x08)
REG_BASE_HI = (0x05, 0x07, 0x09)
TOP_REGISTERS = range(0x02, 0x0A)


@dataclass(frozen=True)
class SegmentWrite:
    address: int
    data: bytes
    frame: int


class Quadrant:
    def __init__(self, answer_writes=True):
        self.answer_writes = answer_writes
        self.staged = {address: 0 for address in TOP_REGISTERS}
        self.active = dict(self.staged)
        self.config_words = []
        self.expected_component = 0
        self.started = False
        self.frame = 0
        self.open_segments = [[] for _ in range(COMPONENTS)]
        self.first_segment = [True] * COMPONENTS
        self.line_pending = [False] * COMPONENTS
        self.row_start = [0] * COMPONENTS
        self.segment_address = [0] * COMPONENTS
        self.writes = [[] for _ in range(COMPONENTS)]
        self.outstanding = 0
        self.answered = 0
        self.frame_done = False
        self.errors = []

    @property
    def error(self):
        return bool(self.errors)

    def take_word(self, tag, word):
        if beat_kind(tag) == KIND_CONFIG:
            self.config_words.append(word)
            if len(self.config_words) == 3:
                self.stage_configuration(*self.config_words)
                self.config_words = []
            return
        component = beat_kind(tag)
        self.check_rotation(tag)
        if is_frame_start(tag):
            self.start_frame()
        if not self.started:
            return
        if is_line_start(tag):
            self.line_pending = [True] * COMPONENTS
        self.add_tile(component, word)

    def stage_configuration(self, command, value, next_value):
        address = command & 0xFF
        self.write_staged(address, value)
        if command >> 8 & 1 and address != 0xFF:
            self.write_staged(address + 1, next_value)

    def write_staged(self, address, value):
        if address in self.staged:
            self.staged[address] = value

    def check_rotation(self, tag):
        component = beat_kind(tag)
        if component != self.expected_component and not is_frame_start(tag):
            self.errors.append(f"rotation: component {component}, expected {self.expected_component}")
        self.expected_component = (component + 1) % COMPONENTS

    def start_frame(self):
        if self.outstanding:
            raise RuntimeError("start of frame with writes outstanding: answer them first")
        open_tiles = [len(segment) for segment in self.open_segments]
        if self.started and any(open_tiles):
            self.errors.append(f"start of frame drops open segments of {open_tiles} tiles")
        self.open_segments = [[] for _ in range(COMPONENTS)]
        self.started = True
        self.active = dict(self.staged)
        self.frame += 1
        self.first_segment = [True] * COMPONENTS
        self.line_pending = [False] * COMPONENTS
        self.answered = 0
        self.frame_done = False

    def base(self, component):
        low = self.active[REG_BASE_LO[component]] & ROW_MASK
        high = self.active[REG_BASE_HI[component]] & 0xFF
        return high << 32 | low

    def place_segment(self, component):
        if self.first_segment[component]:
            self.row_start[component] = self.base(component)
            address = self.row_start[component]
        elif self.line_pending[component]:
            pitch = self.active[REG_LINE_PITCH] & ROW_MASK
            self.row_start[component] = (self.row_start[component] + pitch) & ADDRESS_MASK
            address = self.row_start[component]
        else:
            address = (self.segment_address[component] + SEGMENT_BYTES) & ADDRESS_MASK
        self.first_segment[component] = False
        self.line_pending[component] = False
        self.segment_address[component] = address

    def add_tile(self, component, word):
        segment = self.open_segments[component]
        if not segment:
            self.place_segment(component)
        segment.append(word)
        if len(segment) == TILES_PER_SEGMENT:
            data = b"".join(w.to_bytes(4, "little") for w in segment)
            self.writes[component].append(SegmentWrite(self.segment_address[component], data, self.frame))
            self.open_segments[component] = []
            self.outstanding += 1
            if self.answer_writes:
                self.answer(RESPONSE_OKAY)

    def answer(self, response):
        if not self.outstanding:
            self.errors.append("response with no write outstanding")
            return
        self.outstanding -= 1
        if response != RESPONSE_OKAY:
            self.errors.append(f"response {response}")
        self.answered += 1
        frame_segments = self.active[REG_FRAME_SEGMENTS] & 0xFFFFF
        if frame_segments and self.answered >= COMPONENTS * frame_segments:
            self.frame_done = True


class Top:
    def __init__(self, candidates, two_level_revision, answer_writes=True):
        self.lanes = [Lane(candidates, two_level_revision) for _ in range(LANES)]
        self.quadrants = [Quadrant(answer_writes) for _ in range(LANES)]

    def push(self, quadrant, tag, data):
        output = self.lanes[quadrant].push(tag, data)
        for word_tag, word in output.words:
            self.quadrants[quadrant].take_word(word_tag, word)
        return output

    @property
    def error(self):
        return any(quadrant.error for quadrant in self.quadrants)

    @property
    def frame_done(self):
        return sum(int(quadrant.frame_done) << k for k, quadrant in enumerate(self.quadrants))
