import random
import unittest

from coded_word import pack_tile, unpack_tile
from lane import TAG_START_OF_FRAME, TAG_START_OF_LINE
from tile_decoder import decode_segment, segment_words
from top import Quadrant, Top


def smooth_tile(rng):
    level = rng.randrange(100, 4000)
    return pack_tile([level + rng.randrange(-30, 31) for _ in range(8)])


def frame_beats(rng, tiles_per_component, row_width=None, frame_start=True):
    beats = []
    for n in range(tiles_per_component):
        tag = 0
        if row_width and n % row_width == 0:
            tag |= TAG_START_OF_LINE
        if frame_start and n == 0:
            tag |= TAG_START_OF_FRAME
        beats.append((tag, smooth_tile(rng)))
        beats.append((1, smooth_tile(rng)))
        beats.append((2, smooth_tile(rng)))
    return beats


def configure(top, quadrant, address, value, next_value=None):
    pair = next_value is not None
    data = (next_value or 0) << 64 | value << 32 | int(pair) << 8 | address
    top.push(quadrant, 3, data)


def set_bases(top, quadrant, bases):
    for component, base in enumerate(bases):
        configure(top, quadrant, 0x04 + 2 * component, base & 0xFFFFFFFF, base >> 32)


def addresses(quadrant, component):
    return [write.address for write in quadrant.writes[component]]


class Addresses(unittest.TestCase):
    def test_no_writes_before_first_frame_start(self):
        rng = random.Random(1)
        top = Top(2, False)
        set_bases(top, 0, (0x1000, 0x2000, 0x3000))
        for tag, data in frame_beats(rng, 32, frame_start=False):
            top.push(0, tag, data)
        self.assertEqual(top.quadrants[0].writes, [[], [], []])
        words = []
        for tag, data in frame_beats(rng, 16):
            output = top.push(0, tag, data)
            if tag & 3 == 0:
                words.append(output.words[0][1])
        quadrant = top.quadrants[0]
        self.assertEqual([addresses(quadrant, c) for c in range(3)], [[0x1000], [0x2000], [0x3000]])
        expected = b"".join(word.to_bytes(4, "little") for word in words)
        self.assertEqual(quadrant.writes[0][0].data, expected)
        self.assertFalse(top.error)

    def test_segment_addresses_follow_rows(self):
        rng = random.Random(2)
        top = Top(1, False)
        set_bases(top, 2, (0x1_2345_67BF, 0x1_0000_0000, 0x2_0000_0040))
        configure(top, 2, 0x02, 0x1015)
        for tag, data in frame_beats(rng, 96, row_width=32):
            top.push(2, tag, data)
        quadrant = top.quadrants[2]
        for component, base in enumerate((0x1_2345_6780, 0x1_0000_0000, 0x2_0000_0040)):
            offsets = [address - base for address in addresses(quadrant, component)]
            self.assertEqual(offsets, [0, 64, 0x1000, 0x1040, 0x2000, 0x2040])
        self.assertEqual(top.quadrants[0].writes, [[], [], []])

    def test_segments_span_rows(self):
        rng = random.Random(3)
        top = Top(2, False)
        set_bases(top, 1, (0x10000, 0x20000, 0x30000))
        configure(top, 1, 0x02, 0x800)
        for tag, data in frame_beats(rng, 100, row_width=20):
            top.push(1, tag, data)
        quadrant = top.quadrants[1]
        for component, base in enumerate((0x10000, 0x20000, 0x30000)):
            offsets = [address - base for address in addresses(quadrant, component)]
            self.assertEqual(offsets, [0, 64, 0x800, 0x1000, 0x1800, 0x2000])
        self.assertEqual([len(segment) for segment in quadrant.open_segments], [4, 4, 4])

    def test_line_start_on_frame_start_tile(self):
        rng = random.Random(4)
        top = Top(1, False)
        configure(top, 0, 0x02, 0x4000)
        beats = frame_beats(rng, 32)
        beats[0] = (TAG_START_OF_FRAME | TAG_START_OF_LINE, beats[0][1])
        for tag, data in beats:
            top.push(0, tag, data)
        self.assertEqual(addresses(top.quadrants[0], 0), [0, 64])

    def test_address_wraps_at_40_bits(self):
        rng = random.Random(5)
        top = Top(1, False)
        set_bases(top, 3, (0xFF_FFFF_FFC0, 0x1FF_FFFF_FFC0, 0x0))
        for tag, data in frame_beats(rng, 32):
            top.push(3, tag, data)
        quadrant = top.quadrants[3]
        self.assertEqual(addresses(quadrant, 0), [0xFF_FFFF_FFC0, 0])
        self.assertEqual(addresses(quadrant, 1), [0xFF_FFFF_FFC0, 0])
        self.assertEqual(addresses(quadrant, 2), [0, 64])


class Frames(unittest.TestCase):
    def test_configuration_commits_at_frame_start(self):
        rng = random.Random(6)
        top = Top(2, False)
        configure(top, 0, 0x04, 0x1000)
        configure(top, 0, 0x04, 0x5000)
        configure(top, 0, 0x06, 0x2000)
        beats = frame_beats(rng, 16)
        top.push(0, *beats[0])
        configure(top, 0, 0x06, 0x9000, 0x7)
        for tag, data in beats[1:] + frame_beats(rng, 16):
            top.push(0, tag, data)
        self.assertEqual(addresses(top.quadrants[0], 0), [0x5000, 0x5000])
        self.assertEqual(addresses(top.quadrants[0], 1), [0x2000, 0x7_0000_9000])
        self.assertEqual(top.quadrants[0].active[0x07], 0x7)
        self.assertFalse(top.error)

    def test_early_frame_start_drops_open_segments(self):
        rng = random.Random(7)
        top = Top(2, False)
        set_bases(top, 0, (0x1000, 0x2000, 0x3000))
        for tag, data in frame_beats(rng, 16) + frame_beats(rng, 16):
            top.push(0, tag, data)
        self.assertFalse(top.error)
        for tag, data in frame_beats(rng, 20) + frame_beats(rng, 16):
            top.push(0, tag, data)
        self.assertTrue(top.error)
        self.assertEqual(addresses(top.quadrants[0], 0), [0x1000, 0x1000, 0x1000, 0x1000])
        self.assertEqual(addresses(top.quadrants[0], 2), [0x3000, 0x3000, 0x3000, 0x3000])

    def test_frame_done(self):
        rng = random.Random(8)
        top = Top(1, False)
        configure(top, 1, 0x03, 0xFFF00002)
        beats = frame_beats(rng, 56)
        for n, (tag, data) in enumerate(beats):
            top.push(1, tag, data)
            done = n >= 3 * 31 + 2
            self.assertEqual(top.frame_done, 0b10 if done else 0, n)
        self.assertEqual(addresses(top.quadrants[1], 2), [0, 64, 128])
        configure(top, 1, 0x03, 0)
        for tag, data in frame_beats(rng, 48):
            top.push(1, tag, data)
            self.assertEqual(top.frame_done, 0)
        self.assertEqual(addresses(top.quadrants[1], 0), [0, 64, 128, 0, 64, 128])


class Errors(unittest.TestCase):
    def rotation_error(self, components):
        top = Top(1, False)
        for tag in components:
            top.push(0, tag, pack_tile([100] * 8))
        return top.error

    def test_rotation_check(self):
        self.assertFalse(self.rotation_error([0, 1, 2, 0, 1, 2, 0]))
        self.assertFalse(self.rotation_error([0, 1, TAG_START_OF_FRAME, 1, 2]))
        self.assertFalse(self.rotation_error([0, 1, 3, 2, 0]))
        self.assertTrue(self.rotation_error([0, 1, 0]))
        self.assertTrue(self.rotation_error([1, 2, 0]))
        self.assertTrue(self.rotation_error([0, 1, TAG_START_OF_LINE, 1]))
        self.assertTrue(self.rotation_error([0, 1, 1 | TAG_START_OF_FRAME]))

    def test_rotation_follows_received_component(self):
        quadrant = Quadrant()
        for tag in (0, 2, 0, 1, 2):
            quadrant.take_word(tag, 0)
        self.assertEqual(len(quadrant.errors), 1)

    def test_responses(self):
        quadrant = Quadrant(answer_writes=False)
        quadrant.answer(0)
        self.assertEqual(len(quadrant.errors), 1)
        quadrant.take_word(TAG_START_OF_FRAME, 0)
        for n in range(47):
            quadrant.take_word(n % 3 + 1 if n % 3 < 2 else 0, 0)
        self.assertEqual(quadrant.outstanding, 3)
        quadrant.answer(0)
        quadrant.answer(2)
        self.assertEqual(len(quadrant.errors), 2)
        with self.assertRaises(RuntimeError):
            quadrant.take_word(TAG_START_OF_FRAME, 0)


class SegmentsDecodeAlone(unittest.TestCase):
    def test_every_segment_decodes_alone(self):
        rng = random.Random(12)
        for candidates in (1, 2, 3):
            top = Top(candidates, True)
            configure(top, 0, 0x00, 1)
            beats = frame_beats(rng, 40, row_width=24) + frame_beats(rng, 37, row_width=24)
            recon = [[], [], []]
            for tag, data in beats:
                output = top.push(0, tag, data)
                if tag & TAG_START_OF_FRAME:
                    recon = [[], [], []]
                recon[tag & 3].append(unpack_tile(output.recon))
                if len(recon[tag & 3]) == 16:
                    expected = recon[tag & 3]
                    written = top.quadrants[0].writes[tag & 3][-1]
                    self.assertEqual(decode_segment(segment_words(written.data)), expected)
                    recon[tag & 3] = []
            self.assertEqual([len(top.quadrants[0].writes[c]) for c in range(3)], [4, 4, 4])


if __name__ == "__main__":
    unittest.main()
