import os
import random
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import h264_tables, mpeg2_tables, streamgen                   # noqa: E402
from model.bitstream import BitReader, BitWriter, SyntaxFault            # noqa: E402
from model.decode import decode_units                                    # noqa: E402
from model.h264 import SliceDecoder                                      # noqa: E402
from model.h264_encoder import level_fields, write_block                 # noqa: E402
from model.outputs import read_stream_hex, read_words                    # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def case_info(path):
    with open(os.path.join(path, "info.txt")) as handle:
        return dict(line.rstrip("\n").split(" ", 1) for line in handle if " " in line)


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
            "vector part=0 ref=1 mv=(3,-2)",
            "header mb_x=1 mb_y=0 h264=1 skipped=1 intra=0 mb_type=0 quant=26 cbp=0 status=0 chroma=0",
            "vector part=0 ref=0 mv=(0,0)",
            "unit_end status=0 head=%d count=2" % 0x419A238C,
        ])
        self.assertEqual([last for last, _ in output.records[2:]], [1, 0, 1, 0, 1, 1])
        self.assertEqual(output.beats, [(0, 0)] * 47 + [(1, 0)])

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
            if name in streamgen.PROGRAM_CASES:
                continue
            with self.subTest(case=name):
                units = read_stream_hex(os.path.join(path, "stream.hex"))
                output = decode_units(units)
                records = read_words(os.path.join(path, "rec.hex"), 25)
                info = case_info(path)
                if "rule_macroblocks" in info:
                    records = streamgen.expand_rule(records, info)
                    self.assertFalse(os.path.exists(os.path.join(path, "coef.hex")))
                    self.assertEqual(output.beats, [])
                else:
                    self.assertEqual(output.beats, read_words(os.path.join(path, "coef.hex"), 33))
                self.assertEqual(output.records, records)

    def test_rule_is_checked(self):
        """A record of the run that breaks its rule must stop the generator."""
        result, _ = streamgen.build("long_skip_run")
        records = list(result.expect.records)
        at = result.rule["at"] + 2 * 4096
        records[at] = (records[at][0], records[at][1] ^ 1 << 59)
        with self.assertRaises(SystemExit):
            streamgen.cut_rule(records, result.rule)
        kept, header, vector = streamgen.cut_rule(result.expect.records, result.rule)
        self.assertEqual(len(kept) + 2 * result.rule["macroblocks"], len(result.expect.records))

    def test_commit_word(self):
        """The commit case's image sends its own records, and the changed record once word 300 has bit 0
        changed, on the instruction-set simulator."""
        from fw import iss
        path = os.path.join(CASES, "commit_word")
        info = case_info(path)
        word = int(info["commit_word"])
        image = iss.read_image(os.path.join(path, "image.hex"))
        units = read_stream_hex(os.path.join(path, "stream.hex"))
        records = read_words(os.path.join(path, "rec.hex"), 25)
        changed = int(info["changed_record"], 16)
        changed = (changed >> 96, changed & ((1 << 96) - 1))
        self.assertNotEqual(records[0], changed)
        for flip, first in ((0, records[0]), (1, changed)):
            with self.subTest(flip=flip):
                machine = iss.Machine(image[:word] + [image[word] ^ flip] + image[word + 1:], units)
                machine.run()
                self.assertEqual(machine.records, [first] + records[1:])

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
        for name in ("short", "h264_p", "mpeg2", "dc_after_dense"):
            units = read_stream_hex(os.path.join(CASES, name, "stream.hex"))
            size = 8 * sum(len(unit) for unit in units)
            for _ in range(60):
                stream_format = "mpeg2" if name.startswith("mpeg2") else "h264"
                output = decode_units(flipped(units, rng.randrange(size)), stream_format)
                self.assertEqual(output.units, len(units))


if __name__ == "__main__":
    unittest.main()
