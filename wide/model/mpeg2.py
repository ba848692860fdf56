from . import mpeg2_tables as tables
from .bitstream import BitReader, SyntaxFault, Unsupported
from .outputs import (Output, header_record, vector_record, parameter_record, matrix_record,
                      STATUS_DECODED, STATUS_UNSUPPORTED, STATUS_SYNTAX)

SEQUENCE_HEADER = 0xB3
USER_DATA = 0xB2
SEQUENCE_END = 0xB7
GROUP = 0xB8
PICTURE = 0x00
EXTENSION_START_CODE = 0x000001B5
SEQUENCE_EXTENSION = 1
QUANT_MATRIX_EXTENSION = 3
PICTURE_CODING_EXTENSION = 8

BLOCKS = {1: 6, 2: 8, 3: 12}

# The matrices that each load flag replaces, bit 0 intra, 1 non-intra, 2 chroma intra, 3 chroma non-intra.
# A luma matrix replaces its chroma matrix as well.
MATRIX_FLAGS = (0x5, 0xA, 0x4, 0x8)

# Codes that no table holds, as the block's table walk takes them: (leading zeros, bits consumed, value).
# A DCT code of twelve zeros is a fault after 10 bits, a motion_code of seven zeros or 0000 0010 reads as
# 0, and a coded_block_pattern of nine zeros reads as 0.
DCT_INVALID = (12, 10)
MOTION_INVALID = 4
PATTERN_INVALID = (9, 5)

SHORT_PICTURE = 2800     # lines up to which slices carry no slice_vertical_position_extension


class PictureFault(SyntaxFault):
    """A picture unit that fails after its sequence was accepted, which drops the sequence as well."""


def next_extension(reader, fault=SyntaxFault):
    """The extension search: byte by byte from the next byte boundary up to the end of the unit.

    Returns extension_start_code_identifier, or None at the end of the unit. A user data start code is
    passed over like other bytes. Any other start code raises the fault. Each position looks at 32 bits,
    with zeros past the end of the unit, so a prefix in the unit's last three bytes is a start code of
    value 0 and a stray one.
    """
    while not reader.byte_aligned():
        reader.u(1)
    while reader.pos < reader.size:
        code = reader.peek(32)
        if code == EXTENSION_START_CODE:
            reader.u(32)
            return reader.u(4)
        if code >> 8 == 1 and code & 0xFF != USER_DATA:
            raise fault("stray start code %02x" % (code & 0xFF))
        reader.u(8)
    return None


def leading_zeros(reader, count):
    return reader.peek(count) == 0


class Mpeg2Decoder:
    def __init__(self, output=None):
        self.output = output if output is not None else Output()
        self.sequence = None
        self.picture = None

    def decode_unit(self, data):
        reader = BitReader(data)
        status = STATUS_DECODED
        count = 0
        try:
            # The prefix is taken as read, as the block skips it.
            reader.u(24)
            code = reader.u(8)
            if code == SEQUENCE_HEADER:
                self.sequence_header(reader)
            elif code == PICTURE:
                self.picture_header(reader)
            elif code < 0xB0:
                count, status = self.slice(reader, code)
            elif code not in (GROUP, USER_DATA, SEQUENCE_END):
                raise Unsupported("start code %02x" % code)
        except Unsupported:
            status = STATUS_UNSUPPORTED
        except PictureFault:
            self.sequence = None
            status = STATUS_SYNTAX
        except SyntaxFault:
            status = STATUS_SYNTAX
        if reader.overrun:
            status = STATUS_SYNTAX
        self.output.unit_end(status, data, count)
        return status

    # HEADERS

    def matrices(self, reader, flags):
        for matrices in MATRIX_FLAGS[:flags]:
            if reader.u(1):
                for part in range(8):
                    values = reader.u(32) << 32
                    values |= reader.u(32)
                    self.output.parameters(matrix_record(matrices, part, values))

    def sequence_header(self, reader):
        self.sequence = None
        self.picture = None
        horizontal = reader.u(12)
        vertical = reader.u(12)
        reader.u(26)
        if not reader.u(1):
            raise SyntaxFault("marker_bit")
        reader.u(11)
        self.matrices(reader, 2)
        chroma_format = None
        progressive = 1
        while True:
            identifier = next_extension(reader)
            if identifier is None:
                break
            if identifier >= QUANT_MATRIX_EXTENSION:
                raise Unsupported("extension %d in a sequence header" % identifier)
            if identifier == SEQUENCE_EXTENSION:
                reader.u(8)
                progressive = reader.u(1)
                chroma_format = reader.u(2)
                horizontal |= reader.u(2) << 12
                vertical |= reader.u(2) << 12
                reader.u(12)
                if not reader.u(1):
                    raise SyntaxFault("marker_bit")

        # The checks follow the whole unit, in the block's order.
        if reader.overrun:
            raise SyntaxFault("overrun")
        if chroma_format is None:
            raise Unsupported("MPEG-1 sequence")
        if chroma_format == 0:
            raise SyntaxFault("chroma_format")
        width = (horizontal + 15) >> 4
        if width == 0:
            raise SyntaxFault("horizontal_size 0")
        # An interlaced sequence has an even number of macroblock rows.
        height = (((vertical + 31) >> 4) - progressive) & (progressive - 2)
        if height == 0:
            raise SyntaxFault("vertical_size 0")
        if horizontal > 8192 or vertical > 8192:
            raise Unsupported("picture size")
        self.sequence = dict(width=width, height=height, chroma_format=chroma_format,
                             short=vertical <= SHORT_PICTURE)

    def picture_header(self, reader):
        self.picture = None
        if self.sequence is None:
            raise SyntaxFault("picture without sequence header")
        reader.u(10)
        picture = dict(type=reader.u(3))
        supported = picture["type"] in (1, 2)
        if supported:
            if next_extension(reader, PictureFault) != PICTURE_CODING_EXTENSION:
                raise PictureFault("picture coding extension missing")
            picture["f_code"] = [reader.u(4), reader.u(4)]
            reader.u(8)
            flags = reader.u(10)
            picture["flags"] = flags
            picture["intra_dc_precision"] = flags >> 8
            picture["frame_pred_frame_dct"] = (flags >> 4) & 1
            picture["intra_vlc_format"] = (flags >> 1) & 1
            if flags & 0xC8 != 0xC0:
                supported = False
            elif picture["type"] == 2:
                for f_code in picture["f_code"]:
                    if not 1 <= f_code <= 9:
                        raise PictureFault("f_code")

        # An unsupported picture still sends the matrices of its quant matrix extension.
        while True:
            identifier = next_extension(reader, PictureFault)
            if identifier is None:
                break
            if identifier == QUANT_MATRIX_EXTENSION:
                self.matrices(reader, 4)
        if reader.overrun:
            raise PictureFault("overrun")
        if not supported:
            raise Unsupported("picture")
        self.picture = picture

    # SLICE

    def slice(self, reader, code):
        sequence = self.sequence
        picture = self.picture
        if sequence is None or picture is None:
            raise Unsupported("slice without a supported sequence and picture")
        row = code - 1
        if not sequence["short"]:
            row += reader.u(3) << 7
        quant = reader.u(5)
        if quant == 0:
            raise SyntaxFault("quantiser_scale_code")
        while reader.u(1):
            reader.u(8)
        if row >= sequence["height"]:
            raise SyntaxFault("slice row beyond the picture")
        if reader.overrun:
            raise SyntaxFault("overrun")
        fields = picture["flags"] << 64 | sequence["width"] << 32 | sequence["height"] << 16
        fields |= sequence["chroma_format"] << 1 | (1 if sequence["short"] else 0)
        self.output.parameters(parameter_record(0, picture["type"] == 1, fields))
        return SliceDecoder(self.output, reader, sequence, picture, row, quant).run()


class SliceDecoder:
    """One slice as the firmware and the block decode it. A slice stays in its macroblock row."""

    def __init__(self, output, reader, sequence, picture, row, quant):
        self.output = output
        self.reader = reader
        self.sequence = sequence
        self.picture = picture
        self.row = row
        self.quant = quant
        self.width = sequence["width"]
        self.blocks = BLOCKS[sequence["chroma_format"]]
        self.count = 0
        self.vector = [0, 0]
        self.reset_dc()

    def reset_dc(self):
        self.dc_predictor = [128 << self.picture["intra_dc_precision"]] * 3

    def fault(self, x, y, status=STATUS_SYNTAX, mb_type=0, quant=None):
        """A header record alone, after which the slice ends."""
        if self.reader.overrun:
            status = STATUS_SYNTAX
        quant = self.quant if quant is None else quant
        self.output.macroblock(header_record(x & 0x1FF, y & 0x1FF, 0, mb_type=mb_type, quant=quant,
                                             status=status))
        return self.count, status

    def increment(self):
        """macroblock_address_increment less 1, escapes included, or None for a code that B.1 does not hold."""
        reader = self.reader
        total = 0
        while True:
            try:
                value = reader.vlc(tables.ADDRESS_INCREMENT)
            except SyntaxFault:
                return None
            if value != tables.ESCAPE:
                return total + value - 1
            total += 33

    def run(self):
        reader = self.reader
        row = self.row
        x = 0
        first = True
        while True:
            if reader.peek(1):
                reader.u(1)
                skipped = 0
            else:
                if reader.peek(23) == 0:
                    return self.count, STATUS_DECODED
                skipped = self.increment()
                if skipped is None:
                    return self.fault(x, row)
                if first:
                    x += skipped
                    if x >= self.width:
                        return self.fault(0, row + 1)
                elif skipped:
                    if self.picture["type"] == 1:
                        return self.fault(x, row)
                    if reader.overrun:
                        return self.fault(x, row)
                    for _ in range(skipped):
                        self.skipped_macroblock(x)
                        x += 1
                        if x == self.width:
                            return self.fault(0, row + 1)
            result = self.macroblock(x)
            if result is not None:
                return result
            first = False
            if x == self.width - 1:
                if reader.peek(23):
                    return self.fault(0, row + 1)
                return self.count, STATUS_DECODED
            x += 1

    def skipped_macroblock(self, x):
        self.reset_dc()
        self.vector = [0, 0]
        self.output.macroblock(header_record(x, self.row, 0, skipped=1, quant=self.quant),
                               [vector_record(0, 0, 0, 0)])
        self.count += 1

    # MACROBLOCK

    def macroblock(self, x):
        """Decode one macroblock. Returns None, or (count, status) when the slice ends with it."""
        reader = self.reader
        picture = self.picture
        table = tables.MB_TYPE_I if picture["type"] == 1 else tables.MB_TYPE_P
        try:
            quant, forward, backward, pattern, intra = reader.vlc(table)
        except SyntaxFault:
            return self.fault(x, self.row)
        flags = quant << 4 | forward << 3 | backward << 2 | pattern << 1 | intra
        if not picture["frame_pred_frame_dct"]:
            if forward and reader.u(2) != tables.FRAME_MOTION_FRAME:
                return self.fault(x, self.row, STATUS_UNSUPPORTED, flags)
            if intra or pattern:
                flags |= reader.u(1) << 5
        if quant:
            self.quant = reader.u(5)
            if self.quant == 0:
                return self.fault(x, self.row, mb_type=flags)
        extra = []
        if intra:
            self.vector = [0, 0]
            mask = (1 << self.blocks) - 1
        else:
            self.reset_dc()
            if forward:
                self.vector = [self.motion_component(0), self.motion_component(1)]
            else:
                self.vector = [0, 0]
            extra.append(vector_record(0, 0, self.vector[0], self.vector[1]))
            mask = 0
            if pattern:
                mask = self.coded_block_pattern()
                if mask is None:
                    return self.fault(x, self.row, mb_type=flags)
        coefficients = [0] * (64 * self.blocks)
        invalid = False
        try:
            for block in range(self.blocks):
                if mask & (1 << block):
                    self.block(block, intra, coefficients)
        except SyntaxFault:
            invalid = True
        header = header_record(x, self.row, 0, intra=intra, mb_type=flags, quant=self.quant, cbp=mask)
        if reader.overrun or invalid:
            # The macroblock that reads past the end or holds an invalid block code sends its header alone.
            # The block decodes on after such a code, but nothing it reads is sent, so the model stops.
            self.output.macroblock(header | STATUS_SYNTAX << 45)
            return self.count, STATUS_SYNTAX
        self.output.macroblock(header, extra, coefficients)
        self.count += 1
        return None

    def coded_block_pattern(self):
        reader = self.reader
        zeros, consumed = PATTERN_INVALID
        if reader.peek(zeros) == 0:
            reader.u(consumed)
            cbp = 0
        else:
            cbp = reader.vlc(tables.CODED_BLOCK_PATTERN)
        mask = 0
        for block in range(6):
            if cbp & (32 >> block):
                mask |= 1 << block
        if self.blocks > 6:
            for block in range(6, self.blocks):
                if reader.u(1):
                    mask |= 1 << block
        elif mask == 0:
            return None
        return mask

    def motion_component(self, component):
        reader = self.reader
        f_code = self.picture["f_code"][component]
        size = f_code - 1
        scale = 1 << size
        if reader.peek(7) == 0 or reader.peek(8) == 0b00000010:
            reader.u(MOTION_INVALID)
            return self.vector[component]
        code = reader.vlc(tables.MOTION_CODE)
        if code == 0:
            return self.vector[component]
        residual = reader.u(size) if size else 0
        if scale == 1:
            delta = code
        else:
            delta = (abs(code) - 1) * scale + residual + 1
            if code < 0:
                delta = -delta
        value = self.vector[component] + delta
        if value < -16 * scale:
            value += 32 * scale
        if value > 16 * scale - 1:
            value -= 32 * scale
        return value

    def block(self, block, intra, coefficients):
        """One block as the block decoder runs it. A DCT code that no table holds, an escape level of 0 or -2048,
        a coefficient beyond the block and a DC value outside 0 to 2^(8 + intra_dc_precision) - 1 are faults."""
        reader = self.reader
        base = 64 * block
        position = 0
        if intra:
            component = 0 if block < 4 else 1 + (block - 4) % 2
            size = reader.vlc(tables.DC_SIZE_LUMA if block < 4 else tables.DC_SIZE_CHROMA)
            difference = 0
            if size:
                difference = reader.u(size)
                if not difference >> (size - 1):
                    difference -= (1 << size) - 1
            value = self.dc_predictor[component] + difference
            if not 0 <= value < 256 << self.picture["intra_dc_precision"]:
                raise SyntaxFault("DC value out of range")
            self.dc_predictor[component] = value
            coefficients[base] = value
            position = 1
        table = tables.TABLE_ONE if intra and self.picture["intra_vlc_format"] else tables.TABLE_ZERO
        first = not intra
        zeros, consumed = DCT_INVALID
        while True:
            if first and reader.peek(1):
                reader.u(1)
                run, level = 0, -1 if reader.u(1) else 1
            else:
                if reader.peek(zeros) == 0:
                    reader.u(consumed)
                    raise SyntaxFault("DCT code")
                try:
                    entry = reader.vlc(table)
                except SyntaxFault:
                    # The table rows that B.15 shares with B.14 decode the codes that only B.14 holds.
                    entry = reader.vlc(tables.TABLE_ZERO)
                if entry == tables.END_OF_BLOCK:
                    return
                if entry == tables.ESCAPE:
                    run = reader.u(6)
                    level = reader.u(12)
                    if not level & 0x7FF:
                        raise SyntaxFault("escape level 0 or -2048")
                    if level & 0x800:
                        level -= 0x1000
                else:
                    run, level = entry
                    if reader.u(1):
                        level = -level
            first = False
            position += run
            if position > 63:
                raise SyntaxFault("coefficient beyond the block")
            coefficients[base + position] = level
            position += 1
