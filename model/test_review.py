import unittest

from coded_word import MODE_PREDICT, PLANE_FORMATS, field, rebuild_value
from tile_coder import code_plane_candidate, code_tile
from tile_decoder import decode_word, read_payload, read_plane_fields


def bits(text):
    return int(text.replace(" ", ""), 2)


def dropped_plane_bias(residuals, rounding):
    error_sum = 0
    weight_sum = 0
    for residual in residuals:
        candidate = code_plane_candidate(MODE_PREDICT, [2048 + residual] * 8, (2048, 2048))
        fields = read_plane_fields(candidate.word)
        sp = fields.start_plane
        for received in read_payload(fields).bits:
            if len(received) > sp:
                continue
            weight = 1 << (sp - len(received))
            error_sum += rounding(received, sp) - residual
            weight_sum += weight
    return error_sum / weight_sum


def first_dropped_plane_bit(received, sp):
    return rebuild_value(received, sp, sp + 1, signed=True)


def half_weight_of_first_dropped_plane(received, sp):
    value = rebuild_value(received, sp, len(received), signed=True)
    return value + ((1 << (sp - len(received))) >> 1)


class ReviewCases(unittest.TestCase):
    def test_review_dr1(self):
        # zero residuals against 4095 rebuild above it and must stay at 4095
        for position in range(8):
            samples = [4095] * 8
            samples[position] = 2047
            coded = code_tile(samples, (4095, 4095), 1)
            with self.subTest(position=position):
                self.assertEqual(coded.mode, MODE_PREDICT)
                fields = read_plane_fields(coded.word)
                self.assertEqual(fields.start_plane, 11)
                received = read_payload(fields).bits
                for i in range(8):
                    if i != position:
                        unlimited = 4095 + rebuild_value(received[i], 11, 12, signed=True)
                        self.assertGreater(unlimited, 4095)
                        self.assertEqual(coded.recon[i], 4095)
                self.assertIn(coded.recon[position], (2175, 2303))
                self.assertEqual(tuple(decode_word(coded.word, (4095, 4095))), coded.recon)

    def test_review_dr2(self):
        positive = range(1, 2048)
        negative = range(-2048, 0)
        for residuals in (positive, negative):
            with self.subTest(first=residuals[0]):
                bias = dropped_plane_bias(residuals, first_dropped_plane_bit)
                self.assertLess(abs(bias), 0.05)
                half_weight = dropped_plane_bias(residuals, half_weight_of_first_dropped_plane)
                self.assertLess(half_weight, -0.4)
                self.assertGreater(half_weight, -0.6)

    def test_review_dr3(self):
        # residuals +500 and -200, left half on pattern 1110 and right on 0011:
        # three planes take 18 bits, the fourth plane's left index 3 more, and
        # the right index (100) does not fit in the last bit
        samples = [2548, 2548, 1848, 1848, 2548, 1848, 2548, 2548]
        coded = code_tile(samples, (2048, 2048), 1)
        self.assertEqual(coded.mode, MODE_PREDICT)
        payload = bits("110 101 001 001 010 100 010 0")
        self.assertEqual(coded.word, 9 << 26 | 0 << 24 | 0 << 22 | payload)
        fields = read_plane_fields(coded.word)
        received = read_payload(fields)
        self.assertEqual(received.payload_bits_used, 21)
        self.assertEqual(field(coded.word, 0, 1), 0)
        self.assertEqual([len(b) for b in received.bits], [4, 4, 3, 3, 4, 4, 3, 3])
        self.assertEqual(coded.recon, (2528, 2528, 1856, 1856, 2528, 1824, 2496, 2496))
        self.assertEqual(tuple(decode_word(coded.word, (2048, 2048))), coded.recon)
        self.assertEqual(PLANE_FORMATS[MODE_PREDICT].payload_bits, 22)


if __name__ == "__main__":
    unittest.main()
