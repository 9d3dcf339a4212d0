import random
import unittest

from coded_word import (
    MODE_DIRECT,
    MODE_PREDICT,
    MODE_TWO_LEVEL,
    MODE_WINDOW,
    PLANE_FORMATS,
    RAW,
    field,
    rebuild_level,
)
from tile_coder import (
    code_plane_candidate,
    code_tile,
    nearest_pattern,
    side_decision,
    start_plane,
    window_of,
)
from tile_decoder import decode_word, read_payload, read_plane_fields


def bits(text):
    return int(text.replace(" ", ""), 2)


def random_tile(rng, prediction):
    kind = rng.randrange(5)
    if kind == 0:
        return [rng.randrange(4096) for _ in range(8)]
    if kind == 1:
        level = prediction[0] + rng.randrange(-40, 41)
        return [min(max(level + rng.randrange(-9, 10), 0), 4095) for _ in range(8)]
    if kind == 2:
        levels = (rng.randrange(4096), rng.randrange(4096))
        return [levels[rng.randrange(2)] for _ in range(8)]
    if kind == 3:
        return [rng.choice((0, 4095, prediction[i // 4])) for i in range(8)]
    level = rng.randrange(4096)
    spread = 1 << rng.randrange(12)
    return [min(max(level + rng.randrange(-spread, spread + 1), 0), 4095) for _ in range(8)]


class ThesisRounding(unittest.TestCase):
    def test_thesis_rounding_example(self):
        # "An Embedded Codec Based on Predefined Bitplanes Comparison Coding for Mobile
        # Video Applications", section 3.1.3, figure 13: pixel 92 = 0101 1100, start
        # plane at bit 6, four kept bits 1011 or three kept bits 101. The thesis rounds
        # up in the coder and rebuilds 96 in both cases. Setting the first dropped
        # plane's bit rebuilds 88 + 4 = 92 from four bits and 80 + 8 = 88 from three.
        candidate = code_plane_candidate(MODE_DIRECT, [92] * 8, (2048, 2048))
        payload = bits("001 001 000 000 001 001 001 0")
        self.assertEqual(candidate.word, 2 << 30 | 6 << 26 | payload)
        self.assertEqual(candidate.recon, (92, 92, 88, 88, 92, 92, 88, 88))
        received = read_payload(read_plane_fields(candidate.word))
        self.assertEqual(received.bits[0], (1, 0, 1, 1))
        self.assertEqual(received.bits[2], (1, 0, 1))


class StartPlane(unittest.TestCase):
    def test_prediction_start_plane(self):
        cases = [
            ([0] * 8, 0),
            ([-1] + [0] * 7, 0),
            ([1] + [0] * 7, 1),
            ([-2] + [0] * 7, 1),
            ([-3] + [0] * 7, 2),
            ([1023] + [0] * 7, 10),
            ([-1024] + [0] * 7, 10),
            ([1024] + [0] * 7, 11),
            ([-2048] + [2047] * 7, 11),
        ]
        for values, expected in cases:
            with self.subTest(values=values):
                self.assertEqual(start_plane(MODE_PREDICT, values), expected)

    def test_direct_start_plane(self):
        cases = [([0] * 8, 0), ([1] * 8, 0), ([2] + [0] * 7, 1), ([92] * 8, 6), ([4095] * 8, 11)]
        for values, expected in cases:
            with self.subTest(values=values):
                self.assertEqual(start_plane(MODE_DIRECT, values), expected)
        self.assertEqual(start_plane(MODE_WINDOW, [1023] * 8), 9)

    def test_window_is_quarter_of_mean(self):
        self.assertEqual(window_of([1023] * 8), 0)
        self.assertEqual(window_of([1024] * 8), 1)
        self.assertEqual(window_of([4095] * 8), 3)
        self.assertEqual(window_of([0] * 7 + [4095]), 0)
        candidate = code_plane_candidate(MODE_WINDOW, [1000, 1100, 1200, 1300, 2100, 2000, 1900, 1800], (0, 0))
        self.assertEqual(field(candidate.word, 28, 2), 1)
        self.assertTrue(all(1024 <= sample <= 2047 for sample in candidate.recon))

    def test_residual_beyond_range_is_coded_at_limit(self):
        candidate = code_plane_candidate(MODE_PREDICT, [0] * 8, (4095, 4095))
        self.assertEqual(field(candidate.word, 26, 4), 11)
        self.assertTrue(all(sample >= 4095 - 2048 for sample in candidate.recon))


class Codebooks(unittest.TestCase):
    def test_nearest_pattern_tie_goes_to_lowest_index(self):
        self.assertEqual(nearest_pattern(0b0100, 0), (0, 1))
        self.assertEqual(nearest_pattern(0b1011, 0), (1, 1))
        self.assertEqual(nearest_pattern(0b1011, 1), (1, 1))
        self.assertEqual(nearest_pattern(0b1011, 2), (5, 0))
        self.assertEqual(nearest_pattern(0b0110, 0), (2, 1))

    def test_group_tie_goes_to_earlier_group(self):
        self.assertEqual(side_decision([0b0000, 0b1111, 0b1110, 0b0111]), 0)
        self.assertEqual(side_decision([0b1111, 0b0000, 0b0100]), 2)
        self.assertEqual(side_decision([0b1111, 0b0000, 0b1010, 0b0111]), 1)

    def test_group_error_limit(self):
        self.assertEqual(side_decision([0b1010, 0b0000, 0b0100, 0b0000]), 1)
        self.assertEqual(side_decision([0b1010, 0b0000, 0b0100, 0b0001]), RAW)
        self.assertEqual(side_decision([0b1010, 0b0000, 0b0100]), 1)
        self.assertEqual(side_decision([0b1010, 0b1101, 0b0000]), RAW)
        self.assertEqual(side_decision([0b0000, 0b0000, 0b0000, 0b0000, 0b1001]), 0)

    def test_index_tie_in_a_taken_group(self):
        # left half planes 0000 1111 0011 0100: group A with one miss on plane 3,
        # where 0000 and 1100 are equally near and index 0 is sent
        candidate = code_plane_candidate(MODE_DIRECT, [4, 5, 8, 8, 6, 6, 8, 8], (2048, 2048))
        payload = bits("000 001 001 000 100 000 000 0")
        self.assertEqual(candidate.word, 2 << 30 | 3 << 26 | payload)
        self.assertEqual(candidate.recon, (4, 4, 9, 9, 6, 6, 9, 9))


class SideDecisions(unittest.TestCase):
    def test_rule_one_gives_raw_on_both_halves(self):
        candidate = code_plane_candidate(MODE_PREDICT, [101, 101, 101, 101, 100, 100, 100, 100], (100, 100))
        self.assertEqual(field(candidate.word, 26, 4), 1)
        self.assertEqual((field(candidate.word, 24, 2), field(candidate.word, 22, 2)), (RAW, RAW))
        self.assertEqual(field(candidate.word, 0, 22), bits("0000 0000 1100 1100 000000"))
        self.assertEqual(candidate.error, 0)

    def test_rule_one_boundary(self):
        candidate = code_plane_candidate(MODE_PREDICT, [103, 103, 103, 103, 100, 100, 100, 100], (100, 100))
        self.assertEqual(field(candidate.word, 26, 4), 2)
        self.assertEqual((field(candidate.word, 24, 2), field(candidate.word, 22, 2)), (0, 0))
        self.assertEqual(candidate.error, 0)
        window = code_plane_candidate(MODE_WINDOW, [3, 3, 3, 3, 0, 0, 0, 0], (0, 0))
        self.assertEqual((field(window.word, 22, 2), field(window.word, 20, 2)), (RAW, RAW))
        window = code_plane_candidate(MODE_WINDOW, [7, 7, 7, 7, 0, 0, 0, 0], (0, 0))
        self.assertEqual((field(window.word, 22, 2), field(window.word, 20, 2)), (0, 0))

    def test_raw_nibble_cut_inside_half_plane(self):
        # both halves raw on three planes: 16 bits for planes 0 and 1, the left
        # nibble of plane 2, and the first two bits of the right one
        samples = [100 + r for r in (3, 1, 3, 1, 6, 5, 6, 5)]
        candidate = code_plane_candidate(MODE_PREDICT, samples, (100, 100))
        self.assertEqual(field(candidate.word, 26, 4), 3)
        self.assertEqual((field(candidate.word, 24, 2), field(candidate.word, 22, 2)), (RAW, RAW))
        received = read_payload(read_plane_fields(candidate.word))
        self.assertEqual(received.payload_bits_used, 22)
        self.assertEqual([len(b) for b in received.bits], [3, 3, 3, 3, 3, 3, 2, 2])
        self.assertEqual(field(candidate.word, 0, 22), bits("0000 0000 0011 0011 1010 10"))
        self.assertEqual(candidate.recon, (103, 101, 103, 101, 107, 105, 106, 106))


class TwoLevel(unittest.TestCase):
    def test_level_rebuild(self):
        self.assertEqual(rebuild_level(0), 0)
        self.assertEqual(rebuild_level(2047), 4095)
        self.assertEqual(rebuild_level(1023), 2046)
        self.assertEqual(rebuild_level(1024), 2049)
        for sample in range(4096):
            self.assertLessEqual(abs(rebuild_level(sample >> 1) - sample), 1)

    def test_black_and_white_are_exact(self):
        coded = code_tile([0, 4095] * 4, (2048, 2048), 3, two_level_enable=True)
        self.assertEqual(coded.mode, MODE_TWO_LEVEL)
        self.assertEqual(coded.word, 3 << 30 | 0 << 19 | 2047 << 8 | 0b10101010)
        self.assertEqual(coded.recon, (0, 4095) * 4)

    def test_threshold_and_map(self):
        coded = code_tile([10, 21, 15, 16, 17, 10, 21, 11], (2048, 2048), 1, two_level_enable=True)
        self.assertEqual(coded.two_level.word, 3 << 30 | 5 << 19 | 10 << 8 | 0b01011010)

    def test_two_level_only_when_strictly_better(self):
        tie = code_tile([4095] * 8, (4095, 4095), 1, two_level_enable=True)
        self.assertEqual(tie.two_level.error, 0)
        self.assertEqual(tie.plane_candidates[0].error, 0)
        self.assertEqual(tie.mode, MODE_PREDICT)
        better = code_tile([4095] * 8, (2048, 2048), 1, two_level_enable=True)
        self.assertEqual(better.mode, MODE_TWO_LEVEL)
        self.assertEqual(better.recon, (4095,) * 8)
        disabled = code_tile([4095] * 8, (2048, 2048), 1, two_level_enable=False)
        self.assertEqual(disabled.mode, MODE_PREDICT)
        self.assertIsNone(disabled.two_level)


class CandidateSelect(unittest.TestCase):
    def test_lower_mode_wins_a_tie(self):
        coded = code_tile([0] * 8, (0, 0), 3)
        self.assertEqual([c.error for c in coded.plane_candidates], [0, 0, 0])
        self.assertEqual(coded.mode, MODE_PREDICT)

    def test_least_error_is_taken(self):
        self.assertEqual(code_tile([0] * 8, (2048, 2048), 1).mode, MODE_PREDICT)
        self.assertEqual(code_tile([0] * 8, (2048, 2048), 2).mode, MODE_WINDOW)
        coded = code_tile([0, 0, 0, 0, 4095, 4095, 4095, 4095], (4095, 0), 3)
        errors = [c.error for c in coded.plane_candidates]
        self.assertLess(errors[MODE_DIRECT], min(errors[MODE_PREDICT], errors[MODE_WINDOW]))
        self.assertEqual(coded.mode, MODE_DIRECT)

    def test_random_round_trips(self):
        rng = random.Random(7)
        for candidates in (1, 2, 3):
            for enable in (False, True):
                for _ in range(400):
                    prediction = (rng.randrange(4096), rng.randrange(4096))
                    samples = random_tile(rng, prediction)
                    coded = code_tile(samples, prediction, candidates, enable)
                    with self.subTest(samples=samples, prediction=prediction, candidates=candidates):
                        self.assertEqual(tuple(decode_word(coded.word, prediction)), coded.recon)
                        self.assertTrue(coded.mode < candidates or (enable and coded.mode == MODE_TWO_LEVEL))
                        if coded.mode != MODE_TWO_LEVEL:
                            fields = read_plane_fields(coded.word)
                            used = read_payload(fields).payload_bits_used
                            unused = PLANE_FORMATS[coded.mode].payload_bits - used
                            self.assertEqual(field(fields.payload, 0, unused), 0)


if __name__ == "__main__":
    unittest.main()
