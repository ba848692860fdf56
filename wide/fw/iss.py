import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from model import h264 as h264_model                     # noqa: E402
from model import h264_tables                             # noqa: E402
from model.bitstream import BitReader, SyntaxFault, Unsupported      # noqa: E402
from model.outputs import (header_record, intra_record, vector_record, pack_beats,   # noqa: E402
                           read_stream_hex, read_words, describe_record, coef_lines, record_lines)

MASK32 = 0xFFFFFFFF
WORDS = 1024
TARGET_SHIFT = 30
STEP_LIMIT = 20_000_000

MB_X, MB_Y, PIC_W, MB_TYPE, CBP, QP, SLICE_XY, MODE, F_CODE, TBL_DCT, TBL_DC, CHROMA_PRED, NUM_REF = range(16, 29)

# CYCLE MODEL
# Issue timing of the block's sequencer: a field result is written FIELD_LATENCY cycles after its last
# decode cycle and read one cycle later, an ALU result is read two cycles after issue, a conditional
# flow or a blocking command holds issue until its result, and a redirect costs REDIRECT cycles.
IMODES_CYCLES = 16
M2BLK_START = 2             # block decoder cycles beyond its symbols, from the testbench's trace
SHORT_CODE_BITS = 9
FIELD_LATENCY = 2
REDIRECT = 3
PCM_SAMPLES = 384
FIELD_OPS = frozenset(range(1, 13)) | {18, 19, 20, 28}
BLOCKING_OPS = frozenset((12, 18, 19, 20, 28))
UNIT_OPS = frozenset((15, 16, 17, 21, 22, 23, 24, 27))

FLOW_NAMES = ["next", "jump", "bz", "bnz", "bneg", "disp", "call", "ret"]

# PARTITIONS
# MVD operand shapes: the partition's place and size in luma samples, and the shape of its vector record.
SHAPE_16X8, SHAPE_8X16, SHAPE_8X8 = 1, 2, 3
PCM_KIND = getattr(h264_model, "PCM", "I_PCM")


class IssError(Exception):
    pass


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def partition_rectangle(operand):
    """x, y, width, height, record shape, mbPartIdx and subMbPartIdx of an MVD operand."""
    shape = operand & 3
    index = (operand >> 2) & 3
    sub_shape = (operand >> 4) & 3
    sub_index = (operand >> 6) & 3
    if shape == 0:
        return 0, 0, 16, 16, 0, 0, 0
    if shape == SHAPE_16X8:
        return 0, 8 * (index & 1), 16, 8, 1, index & 1, 0
    if shape == SHAPE_8X16:
        return 8 * (index & 1), 0, 8, 16, 2, index & 1, 0
    x, y = 8 * (index % 2), 8 * (index // 2)
    if sub_shape == 0:
        return x, y, 8, 8, 3, index, 0
    if sub_shape == 1:
        return x, y + 4 * (sub_index & 1), 8, 4, 4, index, sub_index & 1
    if sub_shape == 2:
        return x + 4 * (sub_index & 1), y, 4, 8, 5, index, sub_index & 1
    return x + 4 * (sub_index % 2), y + 4 * (sub_index // 2), 4, 4, 6, index, sub_index


def predict_partition(decoder, x, y, width, reference, shape):
    """Vector predictor of a partition or sub-partition at (x, y) with prediction width ``width`` (H.264,
    8.4.1.3). Blocks of the current macroblock that no MVD has written yet are not available."""
    a = decoder.partition_neighbour(x - 1, y)
    b = decoder.partition_neighbour(x, y - 1)
    c = decoder.partition_neighbour(x + width, y - 1)
    if not c.available:
        c = decoder.partition_neighbour(x - 1, y - 1)
    if shape == SHAPE_16X8:
        if y == 0 and b.reference == reference:
            return b.vector
        if y == 8 and a.reference == reference:
            return a.vector
    elif shape == SHAPE_8X16:
        if x == 0 and a.reference == reference:
            return a.vector
        if x == 8 and c.reference == reference:
            return c.vector
    if not b.available and not c.available and a.available:
        b = a
        c = a
    matches = [n for n in (a, b, c) if n.reference == reference]
    if len(matches) == 1:
        return matches[0].vector
    return tuple(sorted(n.vector[k] for n in (a, b, c))[1] for k in range(2))


def vector_word(partition, reference, horizontal, vertical, sub_partition, shape):
    word = 3 << 92
    word |= (partition & 15) << 88
    word |= (reference & 15) << 84
    word |= (horizontal & 0xFFFF) << 68
    word |= (vertical & 0xFFFF) << 52
    word |= (sub_partition & 3) << 50
    word |= (shape & 7) << 47
    return word


def unit_end_record(status, head, count):
    word = 15 << 92
    word |= (head & MASK32) << 48
    word |= (status & 3) << 46
    word |= count & 0xFFFF
    return word


class CountingReader(BitReader):
    """The model's bit reader, counting the front end's symbol cycles for RESID."""

    def __init__(self, data):
        super().__init__(data)
        self.symbols = 0

    def vlc(self, table):
        value = super().vlc(table)
        if isinstance(value, tuple):
            total, ones = value
            self.symbols += 1 + max(0, total - ones)
        else:
            self.symbols += 1
        return value


# H.264 UNITS

class H264Units:
    """Macroblock state of the H.264 units, held in the reference model's slice decoder."""

    def __init__(self, machine):
        self.machine = machine
        self.slice = None
        self.slice_unit = None
        self.slice_xy = None

    def context(self):
        machine = self.machine
        regs = machine.regs
        if self.slice is None or self.slice_unit != machine.unit_index or self.slice_xy != regs[SLICE_XY]:
            first_y = (regs[SLICE_XY] >> 16) & 0x1FF
            first_x = regs[SLICE_XY] & 0x1FF
            header = {
                "slice_type": h264_model.SLICE_P if regs[MODE] & 0x10 else h264_model.SLICE_I,
                "references": regs[NUM_REF],
                "qp": regs[QP],
                "width": regs[PIC_W],
                "size": 1 << 30,
                "constrained_intra_pred": (regs[MODE] >> 8) & 1,
                "first_mb": first_y * regs[PIC_W] + first_x,
            }
            self.slice = h264_model.SliceDecoder(None, machine.reader, header)
            self.slice_unit = machine.unit_index
            self.slice_xy = regs[SLICE_XY]
        self.slice.reader = machine.reader
        self.slice.width = regs[PIC_W]
        return self.slice

    def mbstart(self, address):
        decoder = self.context()
        mb = h264_model.Macroblock(address)
        mb.modes = list(self.machine.modes)
        decoder.current = mb
        return mb

    def imodes(self, mb):
        mb.kind = h264_model.I4X4
        mb.intra = True
        self.slice.intra_modes(mb)
        self.machine.modes = list(mb.modes)

    def resid(self, mb, intra16):
        regs = self.machine.regs
        if intra16:
            mb.kind = h264_model.I16X16
            mb.intra = True
        elif regs[MODE] & 0x80:
            mb.kind = h264_model.I4X4
            mb.intra = True
        else:
            mb.kind = h264_model.INTER
            mb.intra = False
        mb.cbp = regs[CBP] & 63
        reader = self.machine.reader
        before = reader.symbols
        if self.slice.residual(mb, self.machine.store):
            self.machine.residual_fault = True
        return max(1, reader.symbols - before)

    def mvd(self, mb, reference, horizontal, vertical, operand):
        mb.kind = h264_model.INTER
        mb.intra = False
        x, y, width, height, shape, index, sub_index = partition_rectangle(operand)
        predictor = predict_partition(self.slice, x, y, width, reference, operand & 3)
        vector = (h264_model.wrap16(predictor[0] + horizontal), h264_model.wrap16(predictor[1] + vertical))
        # The unit keeps a vector for each 4x4 block but one reference index for each 8x8 quadrant, so
        # an MVD sets the index of every quadrant that it touches.
        for row in range(y, y + height, 4):
            for column in range(x, x + width, 4):
                block = h264_model.luma_block(column, row)
                quadrant = block // 4
                mb.references[4 * quadrant:4 * quadrant + 4] = [reference] * 4
                mb.vectors[block] = vector
        self.machine.partitions.append((index, sub_index, shape, h264_model.luma_block(x, y)))

    def pcm(self, mb):
        """I_PCM samples into the store, and 16 coefficients in every block for nC."""
        reader = self.machine.need_reader()
        reader.pos = (reader.pos + 7) // 8 * 8
        for index in range(PCM_SAMPLES):
            self.machine.store[index] = reader.u(8)
        mb.luma_counts = [16] * 16
        mb.chroma_counts = [[16] * 4, [16] * 4]
        return PCM_SAMPLES + 1

    def mvskip(self, mb):
        decoder = self.slice
        mb.kind = h264_model.SKIP
        mb.skipped = True
        a = decoder.partition_neighbour(-1, 0)
        b = decoder.partition_neighbour(0, -1)
        if not a.available or not b.available:
            vector = (0, 0)
        elif a.reference == 0 and a.vector == (0, 0):
            vector = (0, 0)
        elif b.reference == 0 and b.vector == (0, 0):
            vector = (0, 0)
        else:
            vector = decoder.predict_vector(0, 0, 16, 0, None, 0)
        for block in range(16):
            mb.references[block] = 0
            mb.vectors[block] = vector
        self.machine.skip_vector = vector

    def mbend(self, mb, flags):
        if flags & 64:
            mb.kind = PCM_KIND
            mb.intra = True
        elif flags & 1:
            mb.kind = h264_model.SKIP
            mb.skipped = True
        elif mb.kind is None:
            mb.kind = h264_model.I4X4 if flags & 2 else (
                h264_model.INTER if not self.machine.regs[MODE] & 0x80 else h264_model.I16X16)
            mb.intra = bool(self.machine.regs[MODE] & 0x80)
        self.slice.macroblocks[mb.address] = mb
        extra = []
        if flags & 2:
            extra.append(intra_record(mb.modes))
        # One record for each MVD in order, else the P_Skip vector, else reference 0 and vector 0. MBEND reads
        # each record's vector and reference index from the macroblock's registers at the partition's
        # first block, as the unit does from its partition list.
        if flags & 4:
            entries = self.machine.partitions[:16]
            if not entries:
                vector = self.machine.skip_vector or (0, 0)
                extra.append(vector_word(0, 0, vector[0], vector[1], 0, 0))
            for index, sub_index, shape, block in entries:
                vector = mb.vectors[block]
                extra.append(vector_word(index, mb.references[block], vector[0], vector[1], sub_index, shape))
        return extra


# MPEG-2 UNITS

class Mpeg2Units:
    """MPEG-2 vector predictor, DC predictors and block decoder, reading the table memory."""

    def __init__(self, machine):
        self.machine = machine
        self.vector = [0, 0]
        self.dc = [128, 128, 128]

    def reset(self, flags):
        if flags & 1:
            self.vector = [0, 0]
        if flags & 2:
            precision = (self.machine.regs[MODE] >> 5) & 3
            self.dc = [1 << (precision + 7)] * 3

    def motion(self, code, residual, vertical):
        # The block takes f_code 0 as 1 and above 9 as 9, and the residual from bits 7:0.
        f_code = min(max((self.machine.regs[F_CODE] >> (4 * vertical)) & 15, 1), 9)
        residual &= 0xFF
        size = f_code - 1
        scale = 1 << size
        code = ((code & 63) ^ 32) - 32     # the block takes motion_code from bits 5:0
        if scale == 1 or code == 0:
            delta = code
        else:
            delta = (abs(code) - 1) * scale + residual + 1
            if code < 0:
                delta = -delta
        value = self.vector[vertical] + delta
        if value < -16 * scale:
            value += 32 * scale
        if value > 16 * scale - 1:
            value -= 32 * scale
        self.vector[vertical] = value

    def block(self, block, intra, component):
        machine = self.machine
        reader = machine.reader
        regs = machine.regs
        cycles = 0
        position = 0
        levels = [0] * 64
        fault = False
        if intra:
            descriptor = regs[TBL_DC] & 0xFFF if component == 0 else (regs[TBL_DC] >> 12) & 0xFFF
            size, levels_used = machine.table_lookup(descriptor)
            fault = machine.invalid_code
            cycles += 2 * levels_used
            difference = 0
            if size:
                difference = reader.u(size)
                if not difference >> (size - 1):
                    difference -= (1 << size) - 1
                cycles += 1
            # The predictor and the value wrap at 12 bits, as in the block, and a value out of range is a fault.
            value = self.dc[component] + difference
            precision = (regs[MODE] >> 5) & 3
            if not 0 <= value < 256 << precision:
                fault = True
            self.dc[component] = value & 0xFFF
            levels[0] = self.dc[component] - 0x1000 if self.dc[component] & 0x800 else self.dc[component]
            position = 1
        use_one = intra and regs[MODE] & 0x8
        descriptor = (regs[TBL_DCT] >> 12) & 0xFFF if use_one else regs[TBL_DCT] & 0xFFF
        first = not intra
        while True:
            if first and reader.peek(1) == 1:
                reader.u(1)
                run, level = 0, 1
                cycles += 1
            else:
                value, levels_used = machine.table_lookup(descriptor)
                fault = fault or machine.invalid_code
                cycles += 2 * levels_used
                run, level = value >> 6, value & 63
                if level == 0 and run == 0:
                    break
            first = False
            if level == 0 and run == 1:
                run = reader.u(6)
                level = reader.u(12)
                if not level & 0x7FF:
                    fault = True
                if level & 0x800:
                    level -= 0x1000
                cycles += 1
            elif reader.u(1):
                level = -level
            # The scan position has 7 bits, of which the low 6 place the coefficient.
            if position + run > 63:
                fault = True
            position = (position + run) & 127
            levels[position & 63] = level
            position = (position + 1) & 127
        for index, level in enumerate(levels):
            if level:
                machine.store[64 * block + index] = level
        if fault:
            machine.residual_fault = True
        return max(1, cycles) + M2BLK_START


# SEQUENCER

class Machine:
    def __init__(self, image, units, trace=False, lanes=4, long_codes=False):
        self.lanes = lanes
        self.long_codes = long_codes
        self.drain_ends = []
        self.drain_stall = 0
        self.image = image
        self.units = units
        self.trace = trace
        self.regs = [0] * 32
        self.pc = 0
        self.stack = []
        self.loops = []
        self.table = [[0] * 8 for _ in range(512)]
        self.staging = 0
        self.cycles = 0
        self.ready = [0] * 32
        self.empty = 0
        self.instructions = 0
        self.unit_index = -1
        self.reader = None
        self.unit_status = 0
        self.unit_count = 0
        self.residual_fault = False
        self.invalid_code = False
        self.records = []
        self.beats = []
        self.h264 = H264Units(self)
        self.mpeg2 = Mpeg2Units(self)
        self.mb = None
        self.store = None
        self.partitions = []
        self.skip_vector = None
        self.modes = [2] * 16           # the last IMODES result, DC after reset
        self.mb_starts = []
        self.unit_starts = []           # (cycle, macroblocks started) at each unit's first instruction
        self.mb_kinds = []
        self.notes = []
        self.overruns = 0
        self.field_counts = {}
        self.done = False

    def note(self, text):
        if len(self.notes) < 20:
            self.notes.append("pc %d unit %d: %s" % (self.pc, self.unit_index, text))

    # STREAM

    def need_reader(self):
        if self.reader is None:
            raise IssError("pc %d: field read outside a unit" % self.pc)
        return self.reader

    def next_unit(self, discard):
        if self.reader is not None and not discard and self.reader.pos < self.reader.size:
            self.note("NEXTUNIT without discard leaves %d bits" % (self.reader.size - self.reader.pos))
        if self.reader is not None and self.reader.overrun:
            self.overruns += 1
        self.unit_index += 1
        self.unit_starts.append((self.cycles, len(self.mb_starts)))
        if self.unit_index >= len(self.units):
            self.reader = None
            self.done = True
            return
        self.reader = CountingReader(self.units[self.unit_index])
        self.unit_status = 0
        self.unit_count = 0
        self.residual_fault = False

    def exp_golomb(self):
        """The code number plus one, as the model's reader takes it (a prefix of 31 zeros or more is 31 zeros and
        a 32-bit code), and the cycles."""
        reader = self.need_reader()
        start = reader.pos
        code = reader.golomb_code()
        cycles = 1 if reader.pos - start <= SHORT_CODE_BITS and not self.long_codes else 2
        return code, cycles

    def table_lookup(self, descriptor):
        """The entry's value and the levels walked. invalid_code tells whether the entry marks a code that the
        table does not hold (a leaf of length 0)."""
        reader = self.need_reader()
        levels = 0
        while True:
            levels += 1
            bits = ((descriptor >> 9) & 7) + 1
            row = descriptor & 0x1FF
            index = reader.peek(bits)
            row_index = row + index // 8
            if row_index > 511:
                raise IssError("table row %d beyond the memory" % row_index)
            entry = self.table[row_index][index % 8]
            if entry & 0x8000:
                length = (entry >> 11) & 15
                if length:
                    reader.u(length)
                self.invalid_code = length == 0
                return entry & 0x7FF, levels
            reader.u(bits)
            descriptor = ((entry >> 12) & 7) << 9 | (entry & 0x1FF)
            if levels > 16:
                raise IssError("table walk beyond 16 levels")

    # MACROBLOCKS

    def coefficient_count(self):
        chroma = (self.regs[MODE] >> 1) & 3
        return {1: 384, 2: 512, 3: 768}.get(chroma, 384)

    def mbstart(self):
        regs = self.regs
        address = regs[MB_Y] * regs[PIC_W] + regs[MB_X]
        self.store = [0] * 1024
        self.partitions = []
        self.skip_vector = None
        # The half being drained and the half last handed over are both busy until a drain ends.
        busy = sorted(end for end in self.drain_ends if end > self.cycles)
        if len(busy) >= 2:
            self.drain_stall += busy[0] - self.cycles
            self.cycles = busy[0]
        self.mb_starts.append(self.cycles)
        if regs[MODE] & 1:
            self.mb = self.h264.mbstart(address)
        else:
            self.mb = None

    def mbend(self, flags):
        regs = self.regs
        h264 = regs[MODE] & 1
        status = 2 if flags & 32 or self.unit_error() else (1 if flags & 16 else 0)
        intra = (regs[MODE] >> 7) & 1
        mb_type = 0 if h264 and flags & 1 else regs[MB_TYPE] & 63
        cbp = regs[CBP] & (63 if h264 else 0xFFF)
        header = header_record(regs[MB_X] & 0x1FF, regs[MB_Y] & 0x1FF, h264, skipped=flags & 1, intra=intra,
                               mb_type=mb_type, quant=regs[QP] & 63, cbp=cbp, status=status,
                               chroma_mode=regs[CHROMA_PRED] & 3 if h264 and intra else 0)
        extra = []
        if h264 and self.mb is not None:
            extra = self.h264.mbend(self.mb, flags)
        else:
            if flags & 2:
                extra.append(intra_record(self.modes))
            if flags & 4:
                extra.append(vector_record(0, 0, self.mpeg2.vector[0], self.mpeg2.vector[1]))
        # A macroblock with a status other than 0 sends its header alone and drains nothing.
        words = [header] + (extra if status == 0 else [])
        for index, word in enumerate(words):
            self.records.append((1 if index == len(words) - 1 else 0, word))
        if flags & 8 and status == 0:
            beats = pack_beats(self.store[:self.coefficient_count()])
            self.beats.extend(beats)
            start = max([self.cycles] + self.drain_ends[-1:])
            self.drain_ends.append(start + len(beats) * 8 // self.lanes)
        self.unit_status = max(self.unit_status, status)
        if status == 0:
            self.unit_count += 1
        self.mb_kinds.append((flags, self.cycles))
        self.mb = None

    def record(self, kind, high, middle, low, last):
        word = (kind & 15) << 92 | (high & 0xFFFFFFF) << 64 | (middle & MASK32) << 32 | (low & MASK32)
        self.records.append((last, word))

    def unit_error(self):
        """The unit's error flag: a read past its end or an invalid residual code."""
        return self.reader is not None and (self.reader.overrun or self.residual_fault)

    def unitend(self, status=0):
        self.unit_status = max(self.unit_status, status, 2 if self.unit_error() else 0)
        head = 0
        if 0 <= self.unit_index < len(self.units):
            data = self.units[self.unit_index][:4]
            head = int.from_bytes(data + bytes(4 - len(data)), "big")
        self.records.append((1, unit_end_record(self.unit_status, head, self.unit_count)))

    # EXECUTION

    def alu(self, operation, a, b):
        shift = b & 31
        if operation == 0:
            return (a + b) & MASK32
        if operation == 1:
            return (a - b) & MASK32
        if operation == 2:
            return a & b
        if operation == 3:
            return a | b
        if operation == 4:
            return a ^ b
        if operation == 5:
            return (a << shift) & MASK32
        if operation == 6:
            return a >> shift
        if operation == 7:
            return (signed32(a) >> shift) & MASK32
        if operation == 8:
            return b
        if operation == 9:
            return 1 if signed32(a) < signed32(b) else 0
        if operation == 10:
            return 1 if a == b else 0
        if operation == 11:
            return min(signed32(a), signed32(b)) & MASK32
        if operation == 12:
            return max(signed32(a), signed32(b)) & MASK32
        if operation == 13:
            return 1 if a < b else 0
        # 14 and 15 are reserved and give 0, as the block does.
        return 0

    def step(self):
        pc = self.pc
        word = self.image[pc]
        op = word >> 59
        rd = (word >> 54) & 31
        ra = (word >> 49) & 31
        rb = (word >> 44) & 31
        flow = (word >> 40) & 15
        target = (word >> TARGET_SHIFT) & (WORDS - 1)
        operand = word & ((1 << TARGET_SHIFT) - 1)
        regs = self.regs
        result = 0
        cycles = 1
        write = True
        reader = self.reader
        self.cycles = self.issue_time(op, rd, ra, rb, operand)
        if op == 0:
            pass
        elif op in (1, 2, 3):
            count = (operand & 31) + 1
            reader = self.need_reader()
            # While the unit's error flag is set, fields read 0 as they do past the end of the unit.
            error = self.unit_error()
            if op == 1:
                result = reader.u(count)
            elif op == 2:
                result = reader.peek(count)
            else:
                reader.u(count)
            if error:
                result = 0
        elif op in (4, 5, 6, 7):
            reader = self.need_reader()
            if op == 6 and regs[ra] == 1:
                result = 1 - reader.u(1)
            else:
                code, cycles = self.exp_golomb()
                value = (code - 1) & MASK32
                if op == 4 or op == 6:
                    result = value
                elif op == 5:
                    result = (-(code >> 1) if code & 1 else code >> 1) & MASK32
                else:
                    table = h264_tables.CBP_INTER if operand & 1 else h264_tables.CBP_INTRA
                    # The block takes code numbers above 47 as pattern 0.
                    if value > 47:
                        self.note("coded_block_pattern code %d" % value)
                    result = table[value] if value <= 47 else 0
        elif op == 8:
            result, levels = self.table_lookup(operand & 0xFFF)
            cycles = 2 * levels
        elif op == 9:
            reader = self.need_reader()
            reader.pos = (reader.pos + 7) // 8 * 8
        elif op == 10:
            result = 1 if self.need_reader().more_rbsp_data() and not self.unit_error() else 0
        elif op == 11:
            reader = self.need_reader()
            result = (1 if reader.pos >= reader.size else 0) | (2 if self.unit_error() else 0)
        elif op == 12:
            self.next_unit(operand & 1)
            if self.done:
                return
        elif op == 13:
            operation = (operand >> 16) & 15
            b = (operand & 0xFFFF) if operand & (1 << 20) else regs[rb]
            if operand & (1 << 20) and b & 0x8000:
                b |= 0xFFFF0000
            result = self.alu(operation, regs[ra], b)
        elif op == 14:
            count = regs[ra] if ra else operand & 0xFFFF
            if flow:
                raise IssError("pc %d: LOOP with a flow" % pc)
            write = False
            if count == 0:
                self.pc = target + 1
                self.retire(op, 0, 1, True, cycles)
                return
            # A third level pushes the outer one out, as on the block.
            self.loops = [[pc + 1, target, count]] + self.loops[:1]
        elif op == 15:
            self.mbstart()
        elif op == 16:
            self.mbend(operand & 127)
        elif op == 17:
            self.unitend(2 if operand & 2 else operand & 1)
        elif op == 18:
            if self.mb is None:
                raise IssError("pc %d: RESID outside an H.264 macroblock" % pc)
            cycles = self.h264.resid(self.mb, operand & 1)
        elif op == 19:
            cycles = self.mpeg2.block(operand & 15, (operand >> 4) & 1, (operand >> 5) & 3)
        elif op == 20:
            if self.mb is None:
                raise IssError("pc %d: IMODES outside an H.264 macroblock" % pc)
            self.h264.imodes(self.mb)
            cycles = IMODES_CYCLES
        elif op == 21:
            if self.mb is None:
                raise IssError("pc %d: MVD outside an H.264 macroblock" % pc)
            self.h264.mvd(self.mb, regs[rd] & 15, signed32(regs[ra]), signed32(regs[rb]), operand & 0xFF)
            write = False
        elif op == 22:
            self.h264.mvskip(self.mb)
        elif op == 23:
            self.mpeg2.motion(regs[ra], regs[rb], operand & 1)
        elif op == 24:
            self.mpeg2.reset(operand & 3)
        elif op == 25:
            slot = (word >> 48) & 7
            if slot > 2:
                raise IssError("pc %d: TSTAGE slot %d" % (pc, slot))
            data = word & ((1 << 48) - 1)
            if slot == 2:
                data &= MASK32
            self.staging &= ~(((1 << 48) - 1) << (48 * slot))
            self.staging |= data << (48 * slot)
            self.staging &= (1 << 128) - 1
            write = False
            flow = 0
        elif op == 26:
            row = operand & 0x1FF
            self.table[row] = [(self.staging >> (16 * index)) & 0xFFFF for index in range(8)]
            self.staging = 0
        elif op == 27:
            self.record(operand & 15, regs[rd], regs[ra], regs[rb], (operand >> 4) & 1)
            write = False
        elif op == 28:
            if self.mb is None:
                raise IssError("pc %d: PCM outside an H.264 macroblock" % pc)
            cycles = self.h264.pcm(self.mb)
        else:
            raise IssError("pc %d: unknown operation %d" % (pc, op))
        if write and rd and op not in (21, 27):
            regs[rd] = result & MASK32
        self.field_counts[op] = self.field_counts.get(op, 0) + 1

        # next address
        taken = False
        next_pc = pc + 1
        if flow == 1:
            next_pc, taken = target, True
        elif flow == 2:
            taken = (result & MASK32) == 0
        elif flow == 3:
            taken = (result & MASK32) != 0
        elif flow == 4:
            taken = bool(result & 0x80000000)
        elif flow == 5:
            next_pc = target + min(result & MASK32, 15)
        elif flow == 6:
            if len(self.stack) >= 4:
                raise IssError("pc %d: call stack overflow" % pc)
            self.stack.append(pc + 1)
            next_pc, taken = target, True
        elif flow == 7:
            if not self.stack:
                raise IssError("pc %d: return with an empty stack" % pc)
            next_pc, taken = self.stack.pop(), True
        if flow in (2, 3, 4) and taken:
            next_pc = target
        repeat = self.step_loops(pc)
        if repeat is not None and not taken and flow != 5:
            next_pc = repeat
        if self.trace:
            print("%5d %3d op %2d %-4s R=%08x -> %d" % (self.cycles, pc, op, FLOW_NAMES[flow], result & MASK32,
                                                        next_pc))
        if next_pc >= WORDS:
            raise IssError("pc %d: next address %d beyond the microcode" % (pc, next_pc))
        self.pc = next_pc
        self.retire(op, rd, flow, taken, cycles)

    def step_loops(self, pc):
        """Step the loop stack for an instruction issued at pc, as the block does whatever its flow.
        Returns the address that a repeating loop goes back to, or None."""
        loops = self.loops
        if not loops or loops[0][1] != pc:
            return None
        inner = loops[0]
        if inner[2] > 1:
            inner[2] -= 1
            return inner[0]
        outer = loops[1] if len(loops) > 1 else None
        if outer is not None and outer[1] == pc:
            if outer[2] > 1:
                outer[2] -= 1
                self.loops = [outer]
                return outer[0]
            self.loops = []
            return None
        self.loops = loops[1:]
        return None

    def issue_time(self, op, rd, ra, rb, operand):
        reads = []
        if op == 13:
            reads = [ra, rd] if operand & (1 << 20) else [ra, rb, rd]
        elif op in (6, 14):
            reads = [ra]
        elif op in (21, 27):
            reads = [ra, rb, rd]
        elif op == 23:
            reads = [ra, rb]
        time = max([self.cycles] + [self.ready[register] for register in reads if register])
        if op in UNIT_OPS or op in BLOCKING_OPS or op == 26:
            time = max(time, self.empty)
        return time

    def retire(self, op, rd, flow, taken, cycles):
        start = self.cycles
        if op in FIELD_OPS:
            result_time = start + cycles + FIELD_LATENCY
            if rd:
                self.ready[rd] = result_time + 1
            self.empty = max(self.empty, result_time + 1)
        elif op == 13:
            result_time = start + 2
            if rd:
                self.ready[rd] = result_time
            self.empty = max(self.empty, result_time + 1)
        else:
            result_time = start + 1
        following = start + cycles
        if flow in (2, 3, 4, 5) or op in BLOCKING_OPS:
            following = result_time + (REDIRECT if taken or flow == 5 else 1)
        elif flow in (1, 6, 7) or op == 14:
            following = start + 1 + REDIRECT
        if op in UNIT_OPS:
            following = max(following, start + 2)
        self.cycles = following
        self.instructions += 1

    def run(self, limit=STEP_LIMIT):
        while not self.done:
            if self.instructions >= limit:
                raise IssError("no end after %d instructions (pc %d)" % (limit, self.pc))
            try:
                self.step()
            except (SyntaxFault, Unsupported, ValueError, IndexError) as error:
                raise IssError("pc %d, unit %d: %s" % (self.pc, self.unit_index, error))


# FILES

def read_image(path):
    image = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != 16:
                raise IssError("%s:%d: expected 16 hex digits" % (path, number))
            image.append(int(text, 16))
    if len(image) != WORDS:
        raise IssError("%s: %d words, expected %d" % (path, len(image), WORDS))
    return image


def case_format(units):
    if units and units[0][:3] == b"\x00\x00\x01":
        return "mpeg2"
    return "h264"


def compare(name, expected, actual, describe):
    mismatches = 0
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got = actual[index] if index < len(actual) else None
        if want != got:
            mismatches += 1
            if mismatches <= 5:
                print("  %s %d: expected %s, got %s" % (name, index, describe(want), describe(got)))
    return mismatches


def describe(word):
    if word >> 92 == 15:
        return "unit_end head=%08x status=%d count=%d (bits 31:16 %04x)" % (
            (word >> 48) & MASK32, (word >> 46) & 3, word & 0xFFFF, (word >> 16) & 0xFFFF)
    return describe_record(word)


def describe_record_pair(pair):
    if pair is None:
        return "nothing"
    return "[last=%d %s]" % (pair[0], describe(pair[1]))


def describe_beat_pair(pair):
    if pair is None:
        return "nothing"
    return "[last=%d %032x]" % pair


def cycles_report(machine):
    starts = machine.mb_starts
    if len(starts) < 4:
        return "macroblocks %d" % len(starts)
    begin = len(starts) // 10
    end = len(starts) - 1 - len(starts) // 10
    mean = (starts[end] - starts[begin]) / (end - begin)
    return ("macroblocks %d, cycles %d, mean cycles a macroblock %.1f (macroblocks %d to %d), "
            "drain stall %d cycles at %d lanes" % (len(starts), machine.cycles, mean, begin, end,
                                                   machine.drain_stall, machine.lanes))


def units_report(machine):
    """Cycles and macroblocks of each unit, from its first instruction to the next unit's. A unit of three
    macroblocks or more also gives its mean cycles from the second macroblock's MBSTART to the last one's,
    which leaves out the slice header and the first macroblock."""
    lines = []
    starts = machine.mb_starts
    for index, ((start, first), (end, last)) in enumerate(zip(machine.unit_starts, machine.unit_starts[1:])):
        count = last - first
        text = "unit %d: %d cycles, %d macroblocks" % (index, end - start, count)
        if count >= 3:
            text += ", %.1f cycles a macroblock after the first" % ((starts[last - 1] - starts[first + 1]) / (count - 2))
        lines.append(text)
    return "\n".join(lines)


def run_case(case, image_path, trace=False, lanes=4, long_codes=False):
    units = read_stream_hex(os.path.join(case, "stream.hex"))
    if image_path is None:
        image_path = os.path.join(HERE, os.path.basename(os.path.normpath(case)) + ".hex")
        if not os.path.isfile(image_path):
            image_path = os.path.join(HERE, case_format(units) + ".hex")
    machine = Machine(read_image(image_path), units, trace, lanes, long_codes)
    machine.run()
    return machine, image_path


def check(case, image_path, trace=False, lanes=4, long_codes=False):
    name = os.path.basename(os.path.normpath(case))
    for required in ("stream.hex", "rec.hex", "coef.hex"):
        if not os.path.isfile(os.path.join(case, required)):
            print("%s: FAIL, %s missing" % (name, required))
            return 1
    try:
        machine, image_path = run_case(case, image_path, trace, lanes, long_codes)
    except IssError as error:
        print("%s: FAIL, %s" % (name, error))
        return 1
    expected_records = read_words(os.path.join(case, "rec.hex"), 25)
    expected_beats = read_words(os.path.join(case, "coef.hex"), 33)
    bad = compare("record", expected_records, machine.records, describe_record_pair)
    unit_end_bad = sum(1 for want, got in zip(expected_records, machine.records)
                       if want != got and want[1] >> 92 == 15 and got[1] >> 92 == 15)
    bad += compare("beat", expected_beats, machine.beats, describe_beat_pair)
    for text in machine.notes:
        print("  note: " + text)
    verdict = "PASS" if bad == 0 else "FAIL"
    print("%s: %s, image %s, units %d, records %d, beats %d, mismatches %d (%d in unit-end records), %s" % (
        name, verdict, os.path.basename(image_path), len(machine.units), len(machine.records), len(machine.beats),
        bad, unit_end_bad, cycles_report(machine)))
    return 0 if bad == 0 else 1


# TABLE CHECK

def check_tables(image_path):
    """Decode every code of the model's MPEG-2 tables through the table memory that the image builds."""
    from model import mpeg2_tables as tables
    from fw.asm import Assembler, reverse_bits
    source = os.path.splitext(image_path)[0] + ".asm"
    assembler = Assembler(source)
    assembler.assemble()
    descriptors = assembler.table_set.descriptors
    machine = Machine(read_image(image_path), [b""])
    while (machine.image[machine.pc] >> 59) != 12:
        machine.step()

    def expected(name, value):
        if value == tables.END_OF_BLOCK:
            return 0
        if value == tables.ESCAPE:
            return 33 if name == "b1" else 64
        if name in ("b14", "b15"):
            return value[0] << 6 | value[1]
        if name == "b1":
            return value - 1
        if name == "b10":
            return value & 63
        if name == "b9":
            return reverse_bits(value, 6)
        if name in ("b2", "b3"):
            quant, forward, backward, pattern, intra = value
            return quant << 4 | forward << 3 | backward << 2 | pattern << 1 | intra
        return value

    pairs = [("b1", tables.ADDRESS_INCREMENT), ("b2", tables.MB_TYPE_I), ("b3", tables.MB_TYPE_P),
             ("b9", tables.CODED_BLOCK_PATTERN), ("b10", tables.MOTION_CODE), ("b12", tables.DC_SIZE_LUMA),
             ("b13", tables.DC_SIZE_CHROMA), ("b14", tables.TABLE_ZERO), ("b15", tables.TABLE_ONE)]
    bad = 0
    for name, table in pairs:
        if name not in descriptors:
            print("table %s: FAIL, not in the image" % name)
            bad += 1
            continue
        wrong = 0
        for (length, code), value in table.codes.items():
            bits = format(code, "0%db" % length) + "1" * 24
            data = int(bits[:len(bits) // 8 * 8], 2).to_bytes(len(bits) // 8, "big")
            machine.reader = CountingReader(data)
            result, _ = machine.table_lookup(descriptors[name])
            if result != expected(name, value) or machine.reader.pos != length:
                wrong += 1
                if wrong <= 3:
                    print("  %s code %s: expected %d, got %d after %d bits" % (
                        name, format(code, "0%db" % length), expected(name, value), result, machine.reader.pos))
        print("table %s: %s, %d codes, %d wrong" % (name, "PASS" if not wrong else "FAIL", len(table.codes), wrong))
        bad += wrong
    return 1 if bad else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m fw.iss", description="Run a microcode image on a stream.")
    parser.add_argument("--check", nargs="+", metavar="CASE", help="run cases and compare with coef.hex, rec.hex")
    parser.add_argument("--run", metavar="CASE", help="run a case and print the records")
    parser.add_argument("--image", help="image .hex (default: fw/h264.hex or fw/mpeg2.hex by the stream)")
    parser.add_argument("--out", help="with --run, a directory for the image's coef.hex and rec.hex")
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--lanes", type=int, default=4, help="COEF_LANES for the drain model")
    parser.add_argument("--long-codes", action="store_true", help="count two cycles for every Exp-Golomb field")
    parser.add_argument("--tables", action="store_true", help="check fw/mpeg2.hex's tables against the model's")
    parser.add_argument("--units", action="store_true", help="with --run, the cycles and macroblocks of each unit")
    arguments = parser.parse_args(argv)
    if arguments.check:
        status = 0
        for case in arguments.check:
            status |= check(case, arguments.image, arguments.trace, arguments.lanes, arguments.long_codes)
        return status
    if arguments.tables:
        return check_tables(arguments.image or os.path.join(HERE, "mpeg2.hex"))
    if arguments.run:
        machine, _ = run_case(arguments.run, arguments.image, arguments.trace, arguments.lanes,
                              arguments.long_codes)
        for last, word in machine.records:
            print(("L " if last else "  ") + describe(word))
        if arguments.out:
            os.makedirs(arguments.out, exist_ok=True)
            with open(os.path.join(arguments.out, "coef.hex"), "w") as handle:
                handle.write("".join(line + "\n" for line in coef_lines(machine.beats)))
            with open(os.path.join(arguments.out, "rec.hex"), "w") as handle:
                handle.write("".join(line + "\n" for line in record_lines(machine.records)))
        print(cycles_report(machine))
        if arguments.units:
            print(units_report(machine))
        fields = sum(machine.field_counts.get(op, 0) for op in (1, 4, 5, 6, 7, 8))
        print("field operations %d in %d cycles, %.1f a 100 cycles" % (fields, machine.cycles,
                                                                        100.0 * fields / max(1, machine.cycles)))
        for text in machine.notes:
            print("note: " + text)
        return 0
    parser.error("give --check or --run")


if __name__ == "__main__":
    sys.exit(main())
