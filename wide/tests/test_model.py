import os
import random
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import h264_tables, mpeg2, mpeg2_tables, streamgen           # noqa: E402
from model.bitstream import BitReader, BitWriter, SyntaxFault            # noqa: E402
from model.decode import decode_units                                    # noqa: E402
from model.h264 import SliceDecoder                                      # noqa: E402
from model.h264_encoder import level_fields, write_block                 # noqa: E402
from model.outputs import describe_record, read_stream_hex, read_words   # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def bits_of(writer):
    return "".join(str(bit) for bit in writer.bits)


def reader_of(bits):
    padded = bits + "0" * (-len(bits) % 8)
    return BitReader(int(padded, 2).to_bytes(len(padded) // 8, "big"))


# TABLES

class TableTest(unittest.TestCase):
    def test_prefix_free(self):
        for table in h264_tables.all_tables() + mpeg2_tables.all_tables():
            with self.subTest(table=table.name):
                self.assertLessEqual(table.check_prefix_free(), 1.0)

    def test_sizes(self):
        self.assertEqual([len(table.codes) for table in h264_tables.COEFF_TOKEN], [62] * 4)
        self.assertEqual(len(h264_tables.CHROMA_DC_TOKEN.codes), 14)
        self.assertEqual(sorted(h264_tables.CBP_INTRA), list(range(48)))
        self.assertEqual(sorted(h264_tables.CBP_INTER), list(range(48)))
        self.assertEqual(sorted(mpeg2_tables.CODED_BLOCK_PATTERN.codes.values()), list(range(64)))
        self.assertEqual(len(mpeg2_tables.TABLE_ZERO.codes), 113)
        self.assertEqual(len(mpeg2_tables.TABLE_ONE.codes), 113)
        self.assertEqual(sorted(mpeg2_tables.MOTION_CODE.codes.values()), list(range(-16, 17)))

    def test_complete_codes(self):
        # these tables use their whole code space
        for table in h264_tables.TOTAL_ZEROS[1:] + h264_tables.CHROMA_DC_ZEROS + h264_tables.RUN_BEFORE[:6]:
            self.assertEqual(table.check_prefix_free(), 1.0, table.name)
        self.assertEqual(mpeg2_tables.DC_SIZE_LUMA.check_prefix_free(), 1.0)
        self.assertEqual(mpeg2_tables.DC_SIZE_CHROMA.check_prefix_free(), 1.0)
        self.assertEqual(mpeg2_tables.TABLE_ZERO.check_prefix_free(), 1.0 - 2.0 ** -12)


# KNOWN ANSWERS

class KnownAnswerTest(unittest.TestCase):
    def test_exp_golomb(self):
        # ITU-T H.264 Tables 9-2 and 9-3
        for value, bits in ((0, "1"), (1, "010"), (2, "011"), (3, "00100"), (6, "00111"), (7, "0001000")):
            writer = BitWriter()
            writer.ue(value)
            self.assertEqual(bits_of(writer), bits)
            self.assertEqual(reader_of(bits).ue(), value)
        for value, bits in ((0, "1"), (1, "010"), (-1, "011"), (2, "00100"), (-3, "00111")):
            writer = BitWriter()
            writer.se(value)
            self.assertEqual(bits_of(writer), bits)
            self.assertEqual(reader_of(bits).se(), value)
        self.assertEqual(reader_of("1").te(1), 0)
        self.assertEqual(reader_of("0").te(1), 1)

    def test_cavlc_blocks(self):
        # two 4x4 blocks with nC 0, in zig-zag order, and their published bit strings
        blocks = [
            ([0, 3, 0, 1, -1, -1, 0, 1] + [0] * 8, "000010001110010111101101"),
            ([-2, 4, 3, -3, 0, 0, -1] + [0] * 9, "000000011010001001000010111001100"),
        ]
        for levels, bits in blocks:
            writer = BitWriter()
            write_block(writer, levels, 0, False)
            self.assertEqual(bits_of(writer), bits)
            from model.h264 import SliceDecoder
            decoder = SliceDecoder(None, reader_of(bits), {"width": 1, "qp": 26})
            self.assertEqual(decoder.residual_block(0, 0, 15, 16), (levels, 5))

    def test_mpeg2_codes(self):
        self.assertEqual(mpeg2_tables.TABLE_ZERO.encode[(0, 1)], "11")
        self.assertEqual(mpeg2_tables.FIRST_NON_INTRA.encode[(0, 1)], "1")
        self.assertEqual(mpeg2_tables.TABLE_ONE.encode[mpeg2_tables.END_OF_BLOCK], "0110")
        self.assertEqual(mpeg2_tables.ADDRESS_INCREMENT.encode[mpeg2_tables.ESCAPE], "00000001000")


# LONG LEVELS
# A block of nC 0 around one level code: after three trailing ones (suffixLength 0), alone (suffixLength 0
# and levelCode + 2), or after five levels 4, 7, 13, 25 and 49 that raise suffixLength to 6.

def token(total, ones):
    return h264_tables.coeff_token_table(0).encode[(total, ones)]


RAMP = "00001" + "0001" + "00" + "0001" + "000" + "0001" + "0000" + "0001" + "00000"
CONTEXTS = {
    "ones": (lambda code: token(4, 3) + "000" + code + h264_tables.TOTAL_ZEROS[3].encode[0], [1, 1, 1]),
    "alone": (lambda code: token(1, 0) + code + "1", []),
    "ramp": (lambda code: token(6, 0) + RAMP + code + h264_tables.TOTAL_ZEROS[5].encode[0], [49, 25, 13, 7, 4]),
}


def long_code(prefix, suffix):
    return "0" * prefix + "1" + format(suffix, "0%db" % (prefix - 3))


def decode_level(context, prefix, suffix):
    build, rest = CONTEXTS[context]
    decoder = SliceDecoder(None, reader_of(build(long_code(prefix, suffix))), {"width": 1, "qp": 26})
    levels, total = decoder.residual_block(0, 0, 15, 16)
    if levels[1:1 + len(rest)] != rest or total != 1 + len(rest) or decoder.reader.overrun:
        raise AssertionError("block around the level decoded as %s" % levels)
    return levels[0]


class LongLevelTest(unittest.TestCase):
    def test_prefix_edges(self):
        # (context, level_prefix, level_suffix, level) at the first and last codes of each prefix
        edges = [
            ("ones", 15, 0, 16), ("ones", 15, 1, -16), ("ones", 15, 4094, 2063), ("ones", 15, 4095, -2063),
            ("ones", 16, 0, 2064), ("ones", 16, 8190, 6159), ("ones", 16, 8191, -6159),
            ("ones", 17, 0, 6160), ("ones", 17, 16382, 14351), ("ones", 17, 16383, -14351),
            ("ones", 18, 0, 14352), ("ones", 18, 1, -14352), ("ones", 18, 32766, 30735), ("ones", 18, 32767, -30735),
            ("ones", 19, 0, 30736), ("ones", 19, 1, -30736), ("ones", 19, 4062, 32767), ("ones", 19, 4065, -32768),
            ("alone", 15, 0, 17), ("alone", 17, 16383, -14352), ("alone", 18, 0, 14353), ("alone", 18, 1, -14353),
            ("alone", 19, 0, 30737), ("alone", 19, 4060, 32767), ("alone", 19, 4063, -32768),
            ("ramp", 15, 0, 481), ("ramp", 15, 4095, -2528), ("ramp", 16, 0, 2529), ("ramp", 16, 8191, -6624),
            ("ramp", 17, 0, 6625), ("ramp", 17, 16383, -14816), ("ramp", 18, 0, 14817), ("ramp", 18, 1, -14817),
            ("ramp", 18, 32766, 31200), ("ramp", 18, 32767, -31200), ("ramp", 19, 0, 31201),
            ("ramp", 19, 1, -31201), ("ramp", 19, 3132, 32767), ("ramp", 19, 3135, -32768),
        ]
        for context, prefix, suffix, level in edges:
            with self.subTest(context=context, prefix=prefix, suffix=suffix):
                self.assertEqual(decode_level(context, prefix, suffix), level)

    def test_beyond_range(self):
        # levels 32,768 and beyond, -32,769 and beyond, and codes whose low 16 bits would be in range
        for context, prefix, suffix in (("ones", 19, 4064), ("ones", 19, 4066), ("ones", 19, 4067),
                                        ("ones", 19, 65535), ("alone", 19, 4062), ("alone", 19, 4064),
                                        ("ramp", 19, 3134), ("ramp", 19, 3137), ("ramp", 19, 65535)):
            with self.subTest(context=context, suffix=suffix):
                with self.assertRaises(SyntaxFault):
                    decode_level(context, prefix, suffix)

    def test_prefix_above_19(self):
        for zeros in (20, 21, 32):
            bits = token(1, 0) + "0" * zeros + "1" + "1" * 20
            decoder = SliceDecoder(None, reader_of(bits), {"width": 1, "qp": 26})
            with self.assertRaises(SyntaxFault):
                decoder.residual_block(0, 0, 15, 16)
            self.assertEqual(decoder.reader.pos, len(token(1, 0)) + 20)

    def test_end_of_unit(self):
        # a prefix that runs past the end is a fault; a suffix that does reads past the end
        decoder = SliceDecoder(None, reader_of(token(1, 0) + "0" * 10), {"width": 1, "qp": 26})
        with self.assertRaises(SyntaxFault):
            decoder.residual_block(0, 0, 15, 16)
        bits = token(1, 0) + long_code(19, 0xFFFF)[:-4]
        decoder = SliceDecoder(None, reader_of(bits[:len(bits) - len(bits) % 8]), {"width": 1, "qp": 26})
        try:
            decoder.residual_block(0, 0, 15, 16)
        except SyntaxFault:
            pass
        self.assertTrue(decoder.reader.overrun)

    def test_encoder(self):
        self.assertEqual(level_fields(0xFFFF, 0, True), (19, 4065, 16))
        self.assertIsNone(level_fields(0x20000, 0, True))
        self.assertIsNone(level_fields(28702 - 30, 0, False))
        blocks = [[-0x8000, 1, -1, 1] + [0] * 12, [0x7FFF] + [0] * 15, [14353, 0, 3] + [0] * 13,
                  [-0x8000, 0x7FFF, -31200, 31201, 14817, -14816, 30000, -30000, 1, 2, 3, 4, 5, 6, 7, 8]]
        for levels in blocks:
            writer = BitWriter()
            write_block(writer, levels, 0, True)
            decoder = SliceDecoder(None, reader_of(bits_of(writer)), {"width": 1, "qp": 26})
            self.assertEqual(decoder.residual_block(0, 0, 15, 16)[0], levels)
        for value in (0x8000, -0x8001):
            with self.assertRaises(ValueError):
                write_block(BitWriter(), [value] + [0] * 15, 0, True)


def assemble(*fields):
    """Bytes from bit strings, spaces allowed, then zero bits to a byte boundary."""
    bits = "".join(field.replace(" ", "") for field in fields)
    bits += "0" * (-len(bits) % 8)
    return int(bits, 2).to_bytes(len(bits) // 8, "big")


class HandStreamTest(unittest.TestCase):
    """Short streams assembled by hand from the syntax tables, with results worked out by hand."""

    def test_h264_intra16x16(self):
        sps = assemble("0 11 00111", "01000010", "00000000", "00011110", "1", "1", "011", "010", "0", "1", "1",
                       "1", "1", "0", "0", "1")
        pps = assemble("0 11 01000", "1", "1", "0", "0", "1", "1", "1", "0", "00", "1", "1", "1", "0", "0", "0",
                       "1")
        # first_mb 0, slice_type 7, pps 0, frame_num 0000, idr_pic_id 0, marking 0 0, slice_qp_delta 0,
        # mb_type 3 (I_16x16_2_0_0), intra_chroma_pred_mode 0, mb_qp_delta 0, the DC block
        idr = assemble("0 11 00101", "1", "0001000", "1", "0000", "1", "0", "0", "1", "00100", "1", "1",
                       "000010001110010111101101", "1")
        output = decode_units([sps, pps, idr], "h264")
        self.assertEqual([word >> 92 for _, word in output.records], [15, 15, 4, 1, 15])
        parameters = output.records[2][1]
        self.assertEqual((parameters >> 88) & 3, 3)
        self.assertEqual((parameters >> 86) & 3, 3)
        self.assertEqual((parameters >> 63) & 1, 1)
        header = output.records[3][1]
        self.assertEqual((header >> 65) & 63, 3)
        self.assertEqual((header >> 59) & 63, 26)
        self.assertEqual((header >> 71) & 1, 1)
        self.assertEqual((output.records[4][1] >> 72) & 0xFF, 0x65)
        self.assertEqual(output.records[4][1] & 0xFFFF, 1)
        coefficients = []
        for _, word in output.beats:
            coefficients += [((word >> (16 * lane)) & 0xFFFF) for lane in range(8)]
        dc = [0, 3, 0, 1, 0xFFFF, 0xFFFF, 0, 1] + [0] * 8
        self.assertEqual(coefficients[0:256:16], dc)
        self.assertEqual(sum(1 for value in coefficients if value), 5)

    def test_h264_p_slice(self):
        sps = assemble("0 11 00111", "01000010", "00000000", "00011110", "1", "1", "011", "010", "0", "010", "1",
                       "1", "1", "0", "0", "1")
        pps = assemble("0 11 01000", "1", "1", "0", "0", "1", "010", "1", "0", "00", "1", "1", "1", "0", "0", "0",
                       "1")
        # first_mb 0, slice_type 5, pps 0, frame_num 1, no override, no modification, no adaptive marking,
        # slice_qp_delta 0, then mb_skip_run 0, P_L0_16x16, ref_idx 1 (te, one bit), mvd (3, -2), cbp 0,
        # and a final mb_skip_run of 1
        unit = assemble("0 10 00001", "1", "00110", "1", "0001", "0", "0", "0", "1", "1", "1", "0", "00110",
                        "00101", "1", "010", "1")
        output = decode_units([sps, pps, unit], "h264")
        from model.outputs import describe_record
        parameters = output.records[2][1]
        self.assertEqual((parameters >> 88) & 3, 1)
        self.assertEqual((parameters >> 82) & 3, 1)
        self.assertEqual(parameters & 0xFFFF, 1)
        self.assertEqual([describe_record(word) for _, word in output.records[3:]], [
            "header mb_x=0 mb_y=0 h264=1 skipped=0 intra=0 mb_type=0 quant=26 cbp=0 status=0 chroma=0",
            "vector part=0 ref=1 mv=(3,-2) sub=0 shape=16x16",
            "header mb_x=1 mb_y=0 h264=1 skipped=1 intra=0 mb_type=0 quant=26 cbp=0 status=0 chroma=0",
            "vector part=0 ref=0 mv=(0,0) sub=0 shape=16x16",
            "unit_end status=0 head=%d count=2" % 0x419A238C,
        ])
        self.assertEqual([last for last, _ in output.records[2:]], [1, 0, 1, 0, 1, 1])
        self.assertEqual(output.beats, [(0, 0)] * 47 + [(1, 0)])

    # A picture of 2 x 2 macroblocks and one reference. The top row is P_L0_16x16 with vectors (4, 0) and
    # (4, 8), so every prediction below can be worked out from the standard's neighbour rules.
    P_SPS = ("0 11 00111", "01000010", "00000000", "00011110", "1", "1", "011", "010", "0", "010", "010", "1", "1",
             "0", "0", "1")
    P_PPS = ("0 11 01000", "1", "1", "0", "0", "1", "1", "1", "0", "00", "1", "1", "1", "0", "0", "0", "1")
    # first_mb 0, slice_type 5, pps 0, frame_num 1, no override, no modification, no adaptive marking,
    # slice_qp_delta 0; mb_skip_run 0, P_L0_16x16 with mvd (4, 0) and cbp 0; the same with mvd (0, 8)
    P_TOP = ("0 10 00001", "1", "00110", "1", "0001", "0", "0", "0", "1", "1", "1", "0001000", "1", "1",
             "1", "1", "1", "000010000", "1")

    def p_records(self, *bottom):
        output = decode_units([assemble(*self.P_SPS), assemble(*self.P_PPS), assemble(*(self.P_TOP + bottom))],
                              "h264")
        return [describe_record(word) for _, word in output.records[3:]]

    def test_h264_p_8x8(self):
        # P_8x8 at (0, 1): quadrant 0 in 4x4 sub-partitions with mvd (0, 0), (1, 1), (0, 0), (0, -2), the others
        # 8x8 with (0, 0), (2, 0), (0, 0). Sub-partition 3 finds C in quadrant 1, not yet decoded, and takes D.
        # Then a P_Skip at (1, 1), whose C lies beyond the picture.
        records = self.p_records("1", "00100", "00100", "1", "1", "1", "1", "1", "010", "010", "1", "1", "1",
                                 "00101", "1", "1", "00100", "1", "1", "1", "1", "010", "1")
        vectors = [record for record in records if record.startswith("vector")]
        self.assertEqual(vectors, [
            "vector part=0 ref=0 mv=(4,0) sub=0 shape=16x16",
            "vector part=0 ref=0 mv=(4,8) sub=0 shape=16x16",
            "vector part=0 ref=0 mv=(4,0) sub=0 shape=4x4",
            "vector part=0 ref=0 mv=(5,1) sub=1 shape=4x4",
            "vector part=0 ref=0 mv=(4,0) sub=2 shape=4x4",
            "vector part=0 ref=0 mv=(4,-2) sub=3 shape=4x4",
            "vector part=1 ref=0 mv=(4,1) sub=0 shape=8x8",
            "vector part=2 ref=0 mv=(6,0) sub=0 shape=8x8",
            "vector part=3 ref=0 mv=(4,0) sub=0 shape=8x8",
            "vector part=0 ref=0 mv=(4,1) sub=0 shape=16x16",
        ])
        self.assertIn("header mb_x=0 mb_y=1 h264=1 skipped=0 intra=0 mb_type=3 quant=26 cbp=0 status=0 chroma=0",
                      records)
        head = int("".join(self.P_TOP).replace(" ", "")[:32], 2)
        self.assertEqual(records[-1], "unit_end status=0 head=%d count=4" % head)

    def test_h264_p_8x16(self):
        # P_L0_L0_8x16 at (0, 1) with mvd (0, 0) and (1, 0): the right partition takes C, (4, 8). At (1, 1)
        # the left partition takes A, (5, 8), and the right one D, (4, 8), in place of C beyond the picture.
        records = self.p_records("1", "011", "1", "1", "010", "1", "1", "1", "011", "1", "1", "1", "1", "1")
        vectors = [record for record in records if record.startswith("vector")][2:]
        self.assertEqual(vectors, [
            "vector part=0 ref=0 mv=(4,0) sub=0 shape=8x16",
            "vector part=1 ref=0 mv=(5,8) sub=0 shape=8x16",
            "vector part=0 ref=0 mv=(5,8) sub=0 shape=8x16",
            "vector part=1 ref=0 mv=(4,8) sub=0 shape=8x16",
        ])

    def test_h264_pcm(self):
        sps = assemble("0 11 00111", "01000010", "00000000", "00011110", "1", "1", "011", "010", "0", "1", "1",
                       "1", "1", "0", "0", "1")
        pps = assemble("0 11 01000", "1", "1", "0", "0", "1", "1", "1", "0", "00", "1", "1", "1", "0", "0", "0",
                       "1")
        # first_mb 0, slice_type 7, pps 0, frame_num 0000, idr_pic_id 0, marking 0 0, slice_qp_delta -2, then
        # mb_type 25 (I_PCM), pcm_alignment_zero_bit up to the byte boundary and 384 samples
        head = "".join(("0 11 00101", "1", "0001000", "1", "0000", "1", "0", "0", "00101", "000011010")).replace(" ", "")
        head += "0" * (-len(head) % 8)
        samples = [(7 * index + 3) % 256 for index in range(384)]
        body = "".join(format(sample, "08b") for sample in samples)
        output = decode_units([sps, pps, assemble(head, body, "1")], "h264")
        self.assertEqual([describe_record(word) for _, word in output.records[3:]], [
            "header mb_x=0 mb_y=0 h264=1 skipped=0 intra=1 mb_type=25 quant=24 cbp=0 status=0 chroma=0",
            "unit_end status=0 head=%d count=1" % int(head[:32], 2),
        ])
        coefficients = []
        for _, word in output.beats:
            coefficients += [((word >> (16 * lane)) & 0xFFFF) for lane in range(8)]
        self.assertEqual(coefficients, samples)
        self.assertEqual([last for last, _ in output.beats], [0] * 47 + [1])
        # the same unit cut 10 samples short
        output = decode_units([sps, pps, assemble(head, body[:-80])], "h264")
        self.assertEqual([describe_record(word) for _, word in output.records[3:]], [
            "header mb_x=0 mb_y=0 h264=1 skipped=0 intra=1 mb_type=25 quant=24 cbp=0 status=2 chroma=0",
            "unit_end status=2 head=%d count=0" % int(head[:32], 2),
        ])
        self.assertEqual(output.beats, [])

    def test_h264_16_references(self):
        sps = assemble(*self.P_SPS)
        # P_PPS with num_ref_idx_l0_default_active_minus1 15
        pps = assemble(*(self.P_PPS[:6] + ("000010000",) + self.P_PPS[7:]))
        head = ("0 10 00001", "1", "00110", "1", "0001")
        tail = ("0", "0", "1")
        # 16 references by default, P_L0_16x16 with ref_idx_l0 15, then ref_idx_l0 16; then an override to 17
        units = [assemble(*(head + ("0",) + tail + ("1", "1", "000010000", "1", "1", "1", "1"))),
                 assemble(*(head + ("0",) + tail + ("1", "1", "000010001", "1", "1", "1", "1"))),
                 assemble(*(head + ("1", "000010001") + tail + ("1", "1", "1", "1", "1", "1", "1")))]
        output = decode_units([sps, pps] + units, "h264")
        records = [word for _, word in output.records[2:]]
        self.assertEqual((records[0] >> 90) & 3, 3)
        self.assertEqual((records[0] >> 82) & 3, 3)
        self.assertEqual([describe_record(word) for word in records[1:]], [
            "header mb_x=0 mb_y=0 h264=1 skipped=0 intra=0 mb_type=0 quant=26 cbp=0 status=0 chroma=0",
            "vector part=0 ref=15 mv=(0,0) sub=0 shape=16x16",
            describe_record(records[3]),
            describe_record(records[4]),
            "header mb_x=0 mb_y=0 h264=1 skipped=0 intra=0 mb_type=0 quant=26 cbp=0 status=2 chroma=0",
            describe_record(records[6]),
            describe_record(records[7]),
        ])
        self.assertEqual([word >> 92 for word in records], [4, 1, 3, 15, 4, 1, 15, 15])
        self.assertEqual([(word >> 46) & 3 for word in records if word >> 92 == 15], [0, 2, 1])

    def test_mpeg2_stray_start_codes(self):
        # (unit bytes after the header, identifier found or the fault)
        searches = [
            ("00 00 01 b5 1f", 1),
            ("aa 00 00 00 01 b5 8f", 8),
            ("aa 00 00 01 b2 41 00 00 01 b5 3f", 3),
            ("aa 00 00 01 b8 00", SyntaxFault),
            ("aa 00 00 01 00", SyntaxFault),
            ("aa 00 00 01", SyntaxFault),
            ("aa bb 00 00", None),
            ("aa 00 00 01 b2", None),
        ]
        for text, result in searches:
            with self.subTest(unit=text):
                reader = BitReader(bytes.fromhex(text))
                if result is SyntaxFault:
                    with self.assertRaises(SyntaxFault):
                        mpeg2.next_extension(reader)
                    self.assertFalse(reader.overrun)
                else:
                    self.assertEqual(mpeg2.next_extension(reader), result)
                    self.assertFalse(reader.overrun)

    def test_mpeg2_intra_macroblock(self):
        sequence = assemble("00000000 00000000 00000001 10110011", "000000010000", "000000010000", "0001",
                            "0011", "000000000000000001", "1", "0000000000", "0", "0", "0",
                            "00000000 00000000 00000001 10110101", "0001", "01001000", "1", "01", "00", "00",
                            "000000000000", "1", "00000000", "0", "00", "00000")
        picture = assemble("00000000 00000000 00000001 00000000", "0000000000", "001", "1111111111111111", "0", "00",
                           "00000000 00000000 00000001 10110101", "1000", "1111", "1111", "1111", "1111", "00",
                           "11", "0", "1", "0", "0", "0", "0", "0", "0", "1", "0")
        # slice 1, quantiser 8, intra_slice_flag 1, intra_slice 1, reserved, one extra byte, then one
        # intra macroblock: Y0 DC +3 and run 0 level 1, Y1 to Y3 DC 0, Cb DC -1, Cr DC 0
        slice_unit = assemble("00000000 00000000 00000001 00000001", "01000", "1", "1", "0000000", "1",
                              "10101010", "0", "1", "1", "01 11", "11 0", "10", "100 10", "100 10", "100 10",
                              "01 0 10", "00 10")
        output = decode_units([sequence, picture, slice_unit], "mpeg2")
        self.assertEqual([word >> 92 for _, word in output.records], [15, 15, 4, 1, 15])
        # parameter record: I picture, frame picture with frame_pred_frame_dct, 1 x 1 macroblocks, 4:2:0
        parameters = output.records[2][1]
        self.assertEqual((parameters >> 88) & 15, 2)
        self.assertEqual((parameters >> 64) & 0x3FF, 0x0D0)
        self.assertEqual((parameters >> 32) & 0x3FF, 1)
        self.assertEqual(parameters & 0xFFFFFFFF, 1 << 16 | 1 << 1 | 1)
        header = output.records[3][1]
        self.assertEqual((header >> 59) & 63, 8)
        self.assertEqual((header >> 47) & 0xFFF, 63)
        self.assertEqual((header >> 65) & 31, 1)
        self.assertEqual((output.records[4][1] >> 48) & 0xFFFFFFFF, 0x00000101)
        self.assertEqual(output.records[4][1] & 0xFFFF, 1)
        coefficients = []
        for _, word in output.beats:
            coefficients += [((word >> (16 * lane)) & 0xFFFF) for lane in range(8)]
        self.assertEqual(len(coefficients), 384)
        self.assertEqual(coefficients[0:2], [131, 1])
        self.assertEqual(coefficients[0:384:64], [131, 131, 131, 131, 127, 128])
        self.assertEqual(sum(1 for value in coefficients if value), 7)


# CASES

def flipped(units, bit):
    flat = bytearray(b"".join(units))
    flat[bit // 8] ^= 0x80 >> (bit % 8)
    result = []
    start = 0
    for unit in units:
        result.append(bytes(flat[start:start + len(unit)]))
        start += len(unit)
    return result


class CaseTest(unittest.TestCase):
    def test_regenerate(self):
        """Every case regenerates byte for byte, and its encoder and decoder agree."""
        with tempfile.TemporaryDirectory() as directory:
            for name in streamgen.CASES:
                streamgen.write_case(name, directory)
                committed = os.path.join(CASES, name)
                for file_name in sorted(os.listdir(os.path.join(directory, name))):
                    with self.subTest(case=name, file=file_name):
                        with open(os.path.join(directory, name, file_name), "rb") as handle:
                            fresh = handle.read()
                        with open(os.path.join(committed, file_name), "rb") as handle:
                            self.assertEqual(fresh, handle.read())

    def test_committed_outputs(self):
        for name in streamgen.CASES:
            path = os.path.join(CASES, name)
            if name in streamgen.PROGRAM_CASES or name in streamgen.RULE_CASES:
                continue
            with self.subTest(case=name):
                units = read_stream_hex(os.path.join(path, "stream.hex"))
                output = decode_units(units)
                self.assertEqual(output.records, read_words(os.path.join(path, "rec.hex"), 25))
                self.assertEqual(output.beats, read_words(os.path.join(path, "coef.hex"), 33))

    def test_rule_cases(self):
        """A case too long to commit whole: the model's records follow the rule and match the sample."""
        for name in streamgen.RULE_CASES:
            path = os.path.join(CASES, name)
            with self.subTest(case=name):
                records = decode_units(read_stream_hex(os.path.join(path, "stream.hex"))).records
                streamgen.check_rule(name, records)
                with open(os.path.join(path, "sample.hex")) as handle:
                    self.assertEqual(handle.read().split("\n")[:-1], streamgen.sample_lines(records))
                self.assertEqual(len(records), 3 + 2 * streamgen.SKIP_RUN + 1)

    def test_rule_catches_a_cut_run(self):
        """The rule check must fail on the records of a run cut after 4,096 macroblocks."""
        path = os.path.join(CASES, "skip_run_8k")
        records = decode_units(read_stream_hex(os.path.join(path, "stream.hex"))).records
        cut = records[:streamgen.RULE_FIRST + 2 * 4096] + records[-1:]
        cut += records[streamgen.RULE_FIRST + 2 * 4096:-1]
        with self.assertRaises(SystemExit):
            streamgen.check_rule(name="skip_run_8k", records=cut)

    def test_rate_streams(self):
        for name, reader_field in (("eg_rate", lambda reader, table: reader.ue()),
                                   ("vlc_rate", lambda reader, table: reader.vlc(table))):
            result, _ = streamgen.build(name)
            units = read_stream_hex(os.path.join(CASES, name, "stream.hex"))
            self.assertEqual(len(units), 1)
            reader = BitReader(units[0])
            from model.bitstream import CodeTable
            table = CodeTable("rate", streamgen.VLC_TABLE)
            decoded = [reader_field(reader, table) for _ in result.values]
            self.assertEqual(decoded, result.values)
            self.assertLess(reader.bits_left(), 8)

    def test_flipped_bit_is_caught(self):
        """A flipped bit in slice data must make the check fail."""
        path = os.path.join(CASES, "workload")
        command = [sys.executable, "-m", "model", "check", path, "--flip-bit", "3000"]
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        self.assertEqual(run.returncode, 1, run.stdout + run.stderr)
        self.assertIn("mismatches", run.stdout)
        run = subprocess.run(command[:-2], cwd=ROOT, capture_output=True, text=True)
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)

    def test_corrupt_streams_do_not_crash(self):
        rng = random.Random(7)
        for name in ("short", "h264_p", "mpeg2", "dc_after_dense", "p_partitions", "pcm", "mpeg2_stray"):
            units = read_stream_hex(os.path.join(CASES, name, "stream.hex"))
            size = 8 * sum(len(unit) for unit in units)
            for _ in range(60):
                stream_format = "mpeg2" if name.startswith("mpeg2") else "h264"
                output = decode_units(flipped(units, rng.randrange(size)), stream_format)
                self.assertEqual(output.units, len(units))


if __name__ == "__main__":
    unittest.main()
