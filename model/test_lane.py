import random
import unittest

from coded_word import MODE_TWO_LEVEL, left_column, pack_tile, unpack_tile
from lane import TAG_START_OF_FRAME, TAG_START_OF_LINE, Lane
from tile_coder import code_tile


def smooth_tile(rng):
    level = rng.randrange(100, 4000)
    return [level + rng.randrange(-60, 61) for _ in range(8)]


def lane_ctrl(value, address=0x00, second=0, pair=False):
    return 3, second << 64 | value << 32 | int(pair) << 8 | address


class LaneStream(unittest.TestCase):
    def test_configuration_beat_gives_three_words(self):
        lane = Lane(2, True)
        data = 0x89ABCDEF_01234567_00000103
        output = lane.push(3, data)
        self.assertEqual(output.words, ((3, 0x00000103), (3, 0x01234567), (3, 0x89ABCDEF)))
        self.assertIsNone(output.recon)
        tile = lane.push(0, pack_tile([5] * 8))
        self.assertEqual(len(tile.words), 1)
        self.assertEqual(tile.words[0][0], 0)

    def test_lane_ctrl_applies_from_next_tile(self):
        flat = pack_tile([3000] * 8)
        lane = Lane(1, True)
        self.assertNotEqual(lane.push(0, flat).mode, MODE_TWO_LEVEL)
        lane.push(*lane_ctrl(1))
        self.assertEqual(lane.push(0 | TAG_START_OF_FRAME, flat).mode, MODE_TWO_LEVEL)
        lane.push(*lane_ctrl(0))
        self.assertNotEqual(lane.push(0 | TAG_START_OF_FRAME, flat).mode, MODE_TWO_LEVEL)

    def test_lane_ctrl_only_at_its_address(self):
        flat = pack_tile([3000] * 8)
        lane = Lane(1, True)
        lane.push(*lane_ctrl(1, address=0x01))
        lane.push(*lane_ctrl(0, address=0xFF, second=1, pair=True))
        lane.push(*lane_ctrl(0, address=0x02, second=1, pair=True))
        output = lane.push(0, flat)
        self.assertFalse(output.two_level_enable)
        self.assertNotEqual(output.mode, MODE_TWO_LEVEL)
        lane.push(*lane_ctrl(1, address=0x00, second=0, pair=True))
        self.assertEqual(lane.push(0 | TAG_START_OF_FRAME, flat).mode, MODE_TWO_LEVEL)

    def test_lane_ctrl_ignored_in_base(self):
        lane = Lane(3, False)
        lane.push(*lane_ctrl(1))
        rng = random.Random(3)
        for n in range(60):
            output = lane.push(n % 3, pack_tile([rng.choice((0, 4095)) for _ in range(8)]))
            self.assertTrue(output.two_level_enable)
            self.assertNotEqual(output.mode, MODE_TWO_LEVEL)

    def test_segment_counts_per_component(self):
        lane = Lane(2, False)
        rng = random.Random(5)
        components = [0] * 20 + [1, 2, 0] * 20
        starts = {0: [], 1: [], 2: []}
        counts = {0: 0, 1: 0, 2: 0}
        for component in components:
            output = lane.push(component, pack_tile(smooth_tile(rng)))
            if output.segment_start:
                starts[component].append(counts[component])
            counts[component] += 1
        self.assertEqual(starts, {0: [0, 16, 32], 1: [0, 16], 2: [0, 16]})

    def test_segment_restart_at_frame_start(self):
        lane = Lane(1, False)
        rng = random.Random(9)
        for n in range(15):
            lane.push(n % 3, pack_tile(smooth_tile(rng)))
        starts = []
        tags = (TAG_START_OF_FRAME, 1, 2, 0, 1 | TAG_START_OF_FRAME, 2 | TAG_START_OF_LINE)
        for tag in tags:
            samples = smooth_tile(rng)
            output = lane.push(tag, pack_tile(samples))
            starts.append(output.segment_start)
            if output.segment_start:
                self.assertEqual(output.words[0][1], code_tile(samples, (2048, 2048), 1).word)
        self.assertEqual(starts, [True, True, True, False, False, False])

    def test_left_column_per_component(self):
        lane = Lane(3, False)
        rng = random.Random(11)
        previous = {}
        for n in range(48):
            component = n % 3
            samples = smooth_tile(rng)
            output = lane.push(component, pack_tile(samples))
            prediction = previous.get(component, (2048, 2048))
            self.assertEqual(output.recon, pack_tile(code_tile(samples, prediction, 3).recon))
            previous[component] = left_column(unpack_tile(output.recon))


if __name__ == "__main__":
    unittest.main()
