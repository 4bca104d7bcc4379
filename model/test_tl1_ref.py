import unittest

import tl1_ref
from tl1_ref import Quad


def stored_texels(lines, pitch, format):
    """Walk memory line by line and name the texel at each texel-sized step, built from the layout's prose."""
    size = 8 if format else 4
    for line in range(lines):
        group, morton = divmod(line, 4)
        lx = 2 * (group % pitch) + (morton & 1)
        ly = 2 * (group // pitch) + (morton >> 1)
        for offset in range(0, tl1_ref.LINE_BYTES, size):
            if format:
                row, column = divmod(offset // 8, 4)
                x = 4 * lx + column
            else:
                tile, rest = divmod(offset, 64)
                row, column = divmod(rest // 4, 4)
                x = 8 * lx + 4 * tile + column
            yield line, offset, x, 4 * ly + row


class LayoutTest(unittest.TestCase):

    def test_32_bit_texel_in_second_tile(self):
        self.assertEqual(tl1_ref.line_address(4, 0, 0x10, 1, 0), 0x40)
        self.assertEqual(tl1_ref.line_offset(4, 0, 0), 64)
        self.assertEqual(tl1_ref.word_and_half(4, 0, 0), (8, 0))
        self.assertEqual(tl1_ref.byte_address(4, 0, 0x10, 1, 0), 0x40 * 128 + 64)

    def test_32_bit_halves_and_edges(self):
        self.assertEqual(tl1_ref.word_and_half(5, 0, 0), (8, 1))
        self.assertEqual(tl1_ref.word_and_half(3, 0, 0), (1, 1))
        self.assertEqual(tl1_ref.word_and_half(0, 1, 0), (2, 0))
        self.assertEqual(tl1_ref.word_and_half(7, 3, 0), (15, 1))
        self.assertEqual(tl1_ref.line_address(8, 0, 0, 4, 0), 1)
        self.assertEqual(tl1_ref.line_address(0, 4, 0, 4, 0), 2)
        self.assertEqual(tl1_ref.line_address(16, 0, 0, 4, 0), 4)
        self.assertEqual(tl1_ref.line_address(0, 8, 0, 4, 0), 16)

    def test_64_bit_edges(self):
        self.assertEqual(tl1_ref.line_offset(1, 1, 1), 40)
        self.assertEqual(tl1_ref.word_and_half(3, 3, 1), (15, 0))
        self.assertEqual(tl1_ref.line_address(4, 0, 0, 3, 1), 1)
        self.assertEqual(tl1_ref.line_address(4, 4, 0, 3, 1), 3)
        self.assertEqual(tl1_ref.line_address(8, 0, 0, 3, 1), 4)
        self.assertEqual(tl1_ref.line_address(0, 8, 0, 3, 1), 12)

    def test_layout_against_memory_walk(self):
        for format in (0, 1):
            for pitch in (1, 3):
                base = 0x155
                for line, offset, x, y in stored_texels(4 * pitch * 3, pitch, format):
                    expected = (base * 4 + line) * 128 + offset
                    self.assertEqual(tl1_ref.byte_address(x, y, base, pitch, format), expected,
                                     f"texel ({x}, {y}) format {format} pitch {pitch}")

    def test_line_address_wraps(self):
        self.assertEqual(tl1_ref.line_address(8, 0, 0x7FFFFFFF, 1, 1), 0)
        self.assertEqual(tl1_ref.line_address(0, 0, 0x7FFFFFFF, 1, 1), (1 << 33) - 4)

    def test_tap_order_and_wrap(self):
        quad = Quad((0xFFFF, 1, 2, 3), (5, 0xFFFF, 7, 8), 0, 1, 1)
        coordinates = tl1_ref.taps(quad)
        self.assertEqual(coordinates[0:4], [(0xFFFF, 5), (0, 5), (0xFFFF, 6), (0, 6)])
        self.assertEqual(coordinates[4:8], [(1, 0xFFFF), (2, 0xFFFF), (1, 0), (2, 0)])
        self.assertEqual(coordinates[15], (4, 9))

    def test_output_packing(self):
        quad = Quad((4,) * 4, (0,) * 4, 0x20, 1, 0, 9)
        data = tl1_ref.pack_output(tl1_ref.quad_texels(quad, 3))
        address = tl1_ref.byte_address(4, 0, 0x20, 1, 0)
        first = sum(tl1_ref.memory_byte(address + k, 3) << (8 * k) for k in range(4))
        self.assertEqual(data & ((1 << 64) - 1), first)
        for tap in range(16):
            self.assertEqual((data >> (64 * tap + 32)) & 0xFFFFFFFF, 0)
        quad = Quad((4,) * 4, (0,) * 4, 0x20, 1, 1, 9)
        data = tl1_ref.pack_output(tl1_ref.quad_texels(quad, 3))
        self.assertNotEqual((data >> 32) & 0xFFFFFFFF, 0)

    def test_memory_image(self):
        self.assertEqual(tl1_ref.memory_byte(0, 0), 0x00)
        self.assertEqual([tl1_ref.memory_byte(address, 7) for address in (0, 1, 0x12345, 1 << 39)],
                         [0x3c, 0xca, 0x90, 0x52])
        self.assertNotEqual(tl1_ref.line_data(5, 1), tl1_ref.line_data(5, 2))

    def test_line_data_matches_texels(self):
        quad = Quad((9, 9, 9, 9), (2, 2, 2, 2), 0x40, 2, 1)
        line = tl1_ref.line_address(9, 2, 0x40, 2, 1)
        data = tl1_ref.line_data(line, 4)
        offset = tl1_ref.line_offset(9, 2, 1)
        self.assertEqual((data >> (8 * offset)) & ((1 << 64) - 1), tl1_ref.quad_texels(quad, 4)[0])

    def test_vector_file_is_current(self):
        self.assertEqual(tl1_ref.VECTOR_FILE.read_text(), tl1_ref.vector_text(),
                         "regenerate with python3 model/tl1_ref.py --write-vectors")


if __name__ == "__main__":
    unittest.main()
