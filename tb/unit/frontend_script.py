import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import h264
from model import mpeg2
from model import mpeg2_tables
from model.bitstream import BitReader
from model.outputs import read_stream_hex

# SCRIPT LINES
# N arg: NEXTUNIT. F op arg result: a field operation and its result.
# S above avail left: MBSTART with the neighbour counts. E: MBEND.
# R intra16 cbp n: RESID, then n lines "W index value" of nonzero coefficients.
# I: IMODES, then 16 lines "M flag rem". B operand n: M2BLK, then n lines "W index value".
# D mode: M2RESET of the DC predictors. T row data: a table row. Q dct dc: TBL_DCT and TBL_DC. X: end.
# Usage: frontend_script.py KIND CASE_DIR OUT, KIND one of h264, mpeg2, fixed, golomb, table, ends.

OP = dict(GETU=1, PEEK=2, SKIP=3, UE=4, SE=5, TE=6, ME=7, VLC=8, ALIGN=9, MORE=10, EOU=11, NEXTUNIT=12,
          RESID=18, M2BLK=19, IMODES=20)
lines = []
quiet = [0]


def emit(text):
    lines.append(text)


def emit_getu(count, value):
    emit("F %d %d %d" % (OP["GETU"], count - 1, value))


class Reader(BitReader):
    """Logs each read as a front-end command unless a block command covers it."""

    def u(self, count):
        if quiet[0]:
            return BitReader.u(self, count)
        result = 0
        left = count
        while left > 0:
            part_size = min(32, left)
            part = BitReader.u(self, part_size)
            emit_getu(part_size, part)
            result = (result << part_size) | part
            left -= part_size
        return result

    def peek(self, count):
        value = BitReader.peek(self, count)
        if not quiet[0] and count:
            emit("F %d %d %d" % (OP["PEEK"], count - 1, value))
        return value

    def logged(self, name, op, arg, *args):
        if quiet[0]:
            return getattr(BitReader, name)(self, *args)
        quiet[0] += 1
        try:
            value = getattr(BitReader, name)(self, *args)
        finally:
            quiet[0] -= 1
        emit("F %d %d %d" % (op, arg, value & 0xFFFFFFFF))
        return value

    def ue(self):
        return self.logged("ue", OP["UE"], 0)

    def se(self):
        return self.logged("se", OP["SE"], 0)

    def te(self, largest):
        return self.logged("te", OP["TE"], largest, largest)

    def more_rbsp_data(self):
        value = BitReader.more_rbsp_data(self)
        if not quiet[0]:
            emit("F %d 0 %d" % (OP["MORE"], 1 if value else 0))
        return value

    def vlc(self, table):
        if quiet[0]:
            return BitReader.vlc(self, table)
        quiet[0] += 1
        start = self.pos
        try:
            value = BitReader.vlc(self, table)
        finally:
            quiet[0] -= 1
        length = self.pos - start
        if table is mpeg2_tables.ADDRESS_INCREMENT and DESCRIPTORS:
            # The image's table holds the increment less 1, and 33 for the escape.
            entry = 33 if value == mpeg2_tables.ESCAPE else value - 1
            emit("F %d %d %d" % (OP["VLC"], DESCRIPTORS["b1"], entry))
        else:
            self.pos = start
            emit_getu(length, BitReader.peek(self, length))
            self.pos = start + length
        return value


DESCRIPTORS = {}


def quietly(function, *args):
    quiet[0] += 1
    try:
        return function(*args)
    finally:
        quiet[0] -= 1


# H.264

def bottom_counts(mb):
    if mb is None or mb.kind == h264.SKIP:
        return 0
    values = [mb.luma_counts[block] for block in (10, 11, 14, 15)]
    values += [mb.chroma_counts[0][2], mb.chroma_counts[0][3], mb.chroma_counts[1][2], mb.chroma_counts[1][3]]
    word = 0
    for index, value in enumerate(values):
        word |= min(value, 15) << (4 * index)
    return word


def trace_h264(units):
    slice_class = h264.SliceDecoder
    macroblock = slice_class.macroblock
    skipped = slice_class.skipped_macroblock
    residual = slice_class.residual
    intra_modes = slice_class.intra_modes

    def start(self):
        above, _, _ = self.neighbour_address(0, -1, 16)
        left, _, _ = self.neighbour_address(-1, 0, 16)
        emit("S %d %d %d" % (bottom_counts(above), above is not None, left is not None))

    def traced_macroblock(self, address):
        start(self)
        try:
            macroblock(self, address)
        finally:
            emit("E")

    def traced_skipped(self, address):
        start(self)
        try:
            skipped(self, address)
        finally:
            emit("E")

    def traced_residual(self, mb, coefficients):
        quietly(residual, self, mb, coefficients)
        writes = [(index, value) for index, value in enumerate(coefficients) if value]
        emit("R %d %d %d" % (mb.kind == h264.I16X16, mb.cbp, len(writes)))
        for index, value in writes:
            emit("W %d %d" % (index, value & 0xFFFF))

    def traced_modes(self, mb):
        reader = self.reader
        start_position = reader.pos
        modes = []
        for _ in range(16):
            flag = BitReader.peek(reader, 1)
            modes.append((flag, 0 if flag else BitReader.peek(reader, 4) & 7))
            reader.pos += 1 if flag else 4
        reader.pos = start_position
        quietly(intra_modes, self, mb)
        emit("I")
        for flag, remaining in modes:
            emit("M %d %d" % (flag, remaining))

    slice_class.macroblock = traced_macroblock
    slice_class.skipped_macroblock = traced_skipped
    slice_class.residual = traced_residual
    slice_class.intra_modes = traced_modes
    h264.BitReader = Reader
    decoder = h264.H264Decoder()
    for number, unit in enumerate(units):
        emit("N %d" % (0 if number == 0 else 1))
        decoder.decode_unit(unit)


# MPEG-2

def trace_mpeg2(units):
    from fw.asm import Assembler
    assembler = Assembler(os.path.join(os.path.dirname(__file__), "..", "..", "fw", "mpeg2.asm"))
    assembler.assemble()
    table_rows(assembler.table_set)
    DESCRIPTORS.update(assembler.table_set.descriptors)
    emit("Q %d %d" % (DESCRIPTORS["b14"] | DESCRIPTORS["b15"] << 12, DESCRIPTORS["b12"] | DESCRIPTORS["b13"] << 12))

    slice_class = mpeg2.SliceDecoder
    reset_dc = slice_class.reset_dc
    block = slice_class.block

    def traced_reset(self):
        reset_dc(self)
        picture = self.picture
        emit("D %d" % (picture["intra_dc_precision"] << 5 | picture["intra_vlc_format"] << 3))

    def traced_block(self, number, intra, coefficients):
        component = 0 if number < 4 else 1 + (number - 4) % 2
        quietly(block, self, number, intra, coefficients)
        levels = coefficients[64 * number:64 * number + 64]
        writes = [(64 * number + index, value) for index, value in enumerate(levels) if value]
        emit("B %d %d" % (number | intra << 4 | component << 5, len(writes)))
        for index, value in writes:
            emit("W %d %d" % (index, value & 0xFFFF))

    slice_class.reset_dc = traced_reset
    slice_class.block = traced_block
    mpeg2.BitReader = Reader
    decoder = mpeg2.Mpeg2Decoder()
    for number, unit in enumerate(units):
        emit("N %d" % (0 if number == 0 else 1))
        decoder.decode_unit(unit)


def table_rows(table_set):
    for row in sorted(table_set.rows):
        data = 0
        for index, entry in enumerate(table_set.rows[row]):
            data |= entry << (16 * index)
        emit("T %d %032x" % (row, data))


# FIELD RATES

def trace_fixed(units):
    reader = BitReader(units[0])
    emit("N 0")
    while reader.bits_left() >= 32:
        emit_getu(32, reader.u(32))


def trace_golomb(units):
    reader = BitReader(units[0])
    emit("N 0")
    while reader.bits_left() >= 64:
        emit("F %d 0 %d" % (OP["UE"], reader.ue()))


def trace_table(units, case):
    from fw.asm import Assembler
    assembler = Assembler(os.path.join(os.path.dirname(__file__), "..", "..", "fw", "vlc_rate.asm"))
    assembler.assemble()
    table_rows(assembler.table_set)
    descriptor = assembler.table_set.descriptors["rate"]
    codes = {}
    for line in open(os.path.join(case, "table.txt")):
        if line.strip() and not line.startswith("#"):
            code, value = line.split()
            codes[code] = int(value)
    reader = BitReader(units[0])
    emit("N 0")
    while reader.bits_left() >= 16:
        for length in range(1, 9):
            code = format(reader.peek(length), "0%db" % length)
            if code in codes:
                reader.u(length)
                emit("F %d %d %d" % (OP["VLC"], descriptor, codes[code]))
                break


# UNIT ENDS
# A 3-byte unit read past its end (one overrun, EOU 3 at once and later), then a 20-byte unit ending
# inside its second word, whose EOU shows the overrun flag cleared.

def directed_ends(folder):
    first = bytes([0xA5, 0x3C, 0x80])
    second = bytes([(13 * i + 1) & 0xFF for i in range(19)]) + bytes([0x40])
    beats = []
    for unit in (first, second):
        for start in range(0, len(unit), 16):
            chunk = unit[start:start + 16]
            last = start + 16 >= len(unit)
            data = int.from_bytes(chunk.ljust(16, b"\0"), "little")
            beats.append("%037x" % (last << 144 | ((1 << len(chunk)) - 1) << 128 | data))
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stream.hex"), "w") as handle:
        handle.write("\n".join(beats) + "\n")
    word = lambda data: int.from_bytes(data, "big")
    emit("N 0")
    for op, arg, value in [("GETU", 2, 5), ("ALIGN", 0, 0), ("EOU", 0, 0), ("MORE", 0, 1), ("GETU", 7, 0x3C),
                           ("MORE", 0, 0), ("EOU", 0, 0), ("GETU", 7, 0x80), ("EOU", 0, 1), ("GETU", 15, 0),
                           ("EOU", 0, 3), ("PEEK", 31, 0), ("EOU", 0, 3)]:
        emit("F %d %d %d" % (OP[op], arg, value))
    emit("N 1")
    for op, arg, value in [("GETU", 31, word(second[0:4])), ("SKIP", 31, 0), ("SKIP", 31, 0),
                           ("GETU", 31, word(second[12:16])), ("GETU", 23, word(second[16:19])), ("MORE", 0, 1),
                           ("GETU", 0, 0), ("MORE", 0, 0), ("EOU", 0, 0), ("ALIGN", 0, 0), ("EOU", 0, 1)]:
        emit("F %d %d %d" % (OP[op], arg, value))


def main():
    kind, case, out = sys.argv[1:4]
    if kind == "ends":
        directed_ends(case)
    else:
        units = read_stream_hex(os.path.join(case, "stream.hex"))
        if kind == "h264":
            trace_h264(units)
        elif kind == "mpeg2":
            trace_mpeg2(units)
        elif kind == "fixed":
            trace_fixed(units)
        elif kind == "golomb":
            trace_golomb(units)
        elif kind == "table":
            trace_table(units, case)
        else:
            raise SystemExit("unknown kind " + kind)
    emit("X")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
