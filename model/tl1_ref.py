import argparse
import pathlib
import random
from dataclasses import dataclass

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
LINE_MASK = (1 << 33) - 1
LINE_BYTES = 128
TAPS = 16

# (dx, dy) of tap t within a pixel's bilinear footprint
TAP_STEPS = ((0, 0), (1, 0), (0, 1), (1, 1))

VECTOR_FILE = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "layout_quads.hex"
VECTOR_VERSION = 7
VECTOR_SEED = 20240611


@dataclass(frozen=True)
class Quad:
    u: tuple  # top-left texel column of pixels 0 to 3
    v: tuple  # top-left texel row of pixels 0 to 3
    base: int  # byte address bits 39 to 9
    pitch: int  # groups of 2x2 lines in one texture row
    format: int  # 1: 64-bit texels, 0: 32-bit texels
    tag: int = 0

    def packed_u(self):
        return sum((self.u[p] & MASK16) << (16 * p) for p in range(4))

    def packed_v(self):
        return sum((self.v[p] & MASK16) << (16 * p) for p in range(4))


def taps(quad):
    """Texel coordinates of taps i = 4p + t."""
    result = []
    for p in range(4):
        for dx, dy in TAP_STEPS:
            result.append(((quad.u[p] + dx) & MASK16, (quad.v[p] + dy) & MASK16))
    return result


def line_column(x, format):
    return x >> 2 if format else x >> 3


def line_address(x, y, base, pitch, format):
    """Line address (byte address bits 39 to 7) of texel (x, y)."""
    lx = line_column(x, format)
    ly = y >> 2
    gx = lx >> 1
    gy = ly >> 1
    group = gy * pitch + gx
    return ((base << 2) + (group << 2) + ((ly & 1) << 1) + (lx & 1)) & LINE_MASK


def line_offset(x, y, format):
    """Byte offset of texel (x, y) within its line."""
    if format:
        return 8 * (4 * (y & 3) + (x & 3))
    return 64 * ((x >> 2) & 1) + 4 * (4 * (y & 3) + (x & 3))


def word_and_half(x, y, format):
    """64-bit word of the line holding the texel, and the 32-bit half within it."""
    offset = line_offset(x, y, format)
    return offset >> 3, (offset >> 2) & 1


def byte_address(x, y, base, pitch, format):
    return line_address(x, y, base, pitch, format) * LINE_BYTES + line_offset(x, y, format)


def memory_byte(address, version):
    """Byte of the test memory image: a hash of the 40-bit byte address and the image version."""
    value = (address & MASK32) ^ (((address >> 32) * 0x27D4EB2F) & MASK32) ^ ((version * 0x9E3779B9) & MASK32)
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK32
    value ^= value >> 15
    return value & 0xFF


def line_data(line, version):
    """Fill data of a line, byte j in bits 8j+7:8j."""
    return sum(memory_byte(line * LINE_BYTES + j, version) << (8 * j) for j in range(LINE_BYTES))


def texel(x, y, quad, version):
    address = byte_address(x, y, quad.base, quad.pitch, quad.format)
    size = 8 if quad.format else 4
    return sum(memory_byte(address + k, version) << (8 * k) for k in range(size))


def quad_texels(quad, version):
    return [texel(x, y, quad, version) for x, y in taps(quad)]


def pack_output(texels):
    """texel_out_data: tap i in bits 64i+63:64i, a 32-bit texel in the low half of its slot."""
    return sum(value << (64 * i) for i, value in enumerate(texels))


def quad_lines(quad):
    """Distinct line addresses of a quad, in tap order."""
    lines = []
    for x, y in taps(quad):
        line = line_address(x, y, quad.base, quad.pitch, quad.format)
        if line not in lines:
            lines.append(line)
    return lines


def expected_output(quads, version):
    """Output transfers (tag, data) in quad order for quads accepted into a cache over one memory image."""
    return [(quad.tag, pack_output(quad_texels(quad, version))) for quad in quads]


# VECTOR GENERATION

def _pixel_quad(positions, base, pitch, format):
    us = tuple(position[0] & MASK16 for position in positions)
    vs = tuple(position[1] & MASK16 for position in positions)
    return Quad(us, vs, base, pitch, format)


def _same(position):
    return [position] * 4


def _edge_quads():
    """Footprints that straddle tile, line, group and 16-bit edges in both formats."""
    quads = []
    for format in (1, 0):
        width = 4 if format else 8
        for u in (0, 3, width - 1, 2 * width - 1, 4 * width - 1, 0xFFFF, 4):
            for v in (0, 3, 7, 0xFFFF):
                quads.append(_pixel_quad(_same((u, v)), 0x1200, 3, format))
        quads.append(_pixel_quad([(3, 0), (7, 3), (11, 4), (15, 7)], 0x1300, 2, format))
        quads.append(_pixel_quad([(4, 0), (5, 1), (6, 2), (2, 3)], 0x1340, 1, format))
    return quads


def _tag_bank_quads():
    """Two, three and four lines of one quad in one tag bank (same Morton position, other groups)."""
    quads = []
    for format in (1, 0):
        group_width = 8 if format else 16
        for count in (2, 3, 4):
            positions = [(group_width * (p % count) + 1, 1) for p in range(4)]
            quads.append(_pixel_quad(positions, 0x2000, 8, format))
    return quads


def _data_bank_quads():
    """The same words in two and in four lines, each line in its own tag bank."""
    quads = []
    for format in (1, 0):
        line_width = 4 if format else 8
        quads.append(_pixel_quad([(line_width * (p % 2), 0) for p in range(4)], 0x2400, 4, format))
        quads.append(_pixel_quad([(line_width * (p % 2), 4 * (p // 2)) for p in range(4)], 0x2400, 4, format))
    return quads


def _one_set_quads():
    """Pixels on the lines of texels (8k, 8k) at pitch 64, which all fall in set 0 of tag bank 0."""
    quads = []
    for format in (1, 0):
        step = 8 if format else 16
        diagonal = [(step * k + 1, 8 * k + 1) for k in range(8)]
        quads.append(_pixel_quad(diagonal[0:4], 0, 64, format))
        quads.append(_pixel_quad(diagonal[4:8], 0, 64, format))
        quads.append(_pixel_quad(diagonal[0:4], 0, 64, format))
        quads.append(_pixel_quad([diagonal[0], diagonal[5], diagonal[2], diagonal[7]], 0, 64, format))
        quads.append(_pixel_quad([diagonal[1], diagonal[1], diagonal[6], diagonal[3]], 0, 64, format))
    return quads


def _wrap_quads():
    """Texture bases at the top of the address space, whose line addresses wrap modulo 2^33."""
    quads = []
    for format in (1, 0):
        quads.append(_pixel_quad(_same((0, 0)), 0x7FFFFFFF, 1, format))
        quads.append(_pixel_quad([(0, 0), (9, 0), (0, 9), (17, 17)], 0x7FFFFFFF, 7, format))
    return quads


def _random_quads(generator, count):
    quads = []
    for _ in range(count):
        format = generator.randrange(2)
        base = generator.choice((0x4000, 0x4100, 0x5555, generator.randrange(1 << 31)))
        pitch = generator.choice((1, 2, 5, 64, generator.randrange(1 << 13)))
        centre = (generator.randrange(64), generator.randrange(64))
        positions = [((centre[0] + generator.randrange(-6, 7)) & MASK16,
                      (centre[1] + generator.randrange(-6, 7)) & MASK16) for _ in range(4)]
        quads.append(_pixel_quad(positions, base, pitch, format))
    return quads


def vector_quads():
    generator = random.Random(VECTOR_SEED)
    quads = (_edge_quads() + _tag_bank_quads() + _data_bank_quads() + _one_set_quads()
             + _wrap_quads() + _random_quads(generator, 96))
    return [Quad(quad.u, quad.v, quad.base, quad.pitch, quad.format, tag & 0xFFF)
            for tag, quad in enumerate(quads)]


def vector_record(quad, version):
    """One $readmemh word: {version 16, format 4, pitch 16, base 32, tag 12, u 64, v 64, data 1024}."""
    data = pack_output(quad_texels(quad, version))
    fields = ((version, 16), (quad.format, 4), (quad.pitch, 16), (quad.base, 32), (quad.tag, 12),
              (quad.packed_u(), 64), (quad.packed_v(), 64), (data, 1024))
    record = 0
    for value, width in fields:
        record = (record << width) | (value & ((1 << width) - 1))
    return format(record, "0308x")


def vector_text():
    lines = ["// Generated by model/tl1_ref.py (python3 model/tl1_ref.py --write-vectors). Do not edit.",
             f"// Quads over memory image version {VECTOR_VERSION}, one record a line: "
             "version, format, pitch, base, tag, u, v, texel_out_data."]
    lines += [vector_record(quad, VECTOR_VERSION) for quad in vector_quads()]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Texel function of Trnava-TL1 and the bench's quad vectors.")
    parser.add_argument("--write-vectors", action="store_true", help=f"write {VECTOR_FILE.name}")
    parser.add_argument("--texel", nargs=5, type=lambda text: int(text, 0), metavar=("X", "Y", "BASE", "PITCH", "FORMAT"),
                        help="print the line address, offset, word and half of one texel")
    arguments = parser.parse_args()
    if arguments.write_vectors:
        VECTOR_FILE.parent.mkdir(parents=True, exist_ok=True)
        VECTOR_FILE.write_text(vector_text())
        print(f"wrote {len(vector_quads())} quads to {VECTOR_FILE}")
    if arguments.texel:
        x, y, base, pitch, format = arguments.texel
        word, half = word_and_half(x, y, format)
        print(f"line 0x{line_address(x, y, base, pitch, format):09x} offset {line_offset(x, y, format)} "
              f"word {word} half {half}")


if __name__ == "__main__":
    main()
