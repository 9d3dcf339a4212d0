import unittest

from tile_decoder import decode_segment, decode_word, segment_words


def predict_word(left_nibble, right_nibble):
    return 3 << 24 | 3 << 22 | left_nibble << 18 | right_nibble << 14


class Decoder(unittest.TestCase):
    def test_rejects_start_plane_beyond_mode(self):
        with self.assertRaises(ValueError):
            decode_word(0 << 30 | 12 << 26)
        with self.assertRaises(ValueError):
            decode_word(1 << 30 | 10 << 24)
        with self.assertRaises(ValueError):
            decode_word(2 << 30 | 15 << 26)
        self.assertEqual(decode_word(1 << 30 | 9 << 24), [64] * 8)

    def test_two_level_word(self):
        word = 3 << 30 | 1 << 19 | 2046 << 8 | 0b10000001
        self.assertEqual(decode_word(word), [4093, 2, 2, 2, 2, 2, 2, 4093])

    def test_segment_words_are_little_endian(self):
        data = bytes(range(64))
        words = segment_words(data)
        self.assertEqual(words[0], 0x03020100)
        self.assertEqual(words[15], 0x3F3E3D3C)
        with self.assertRaises(ValueError):
            segment_words(data[:60])

    def test_segment_chains_left_column(self):
        words = [predict_word(0b0000, 0b0000), predict_word(0b1000, 0b0100), predict_word(0b0000, 0b0000)]
        tiles = decode_segment(words)
        self.assertEqual(tiles[0], [2048] * 8)
        self.assertEqual(tiles[1], [2047, 2048, 2048, 2047, 2048, 2048, 2048, 2048])
        self.assertEqual(tiles[2], [2047] * 4 + [2048] * 4)


if __name__ == "__main__":
    unittest.main()
