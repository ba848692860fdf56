from . import mpeg2_tables as tables
from .bitstream import BitReader, SyntaxFault, Unsupported
from .outputs import (Output, header_record, vector_record,
                      STATUS_DECODED, STATUS_UNSUPPORTED, STATUS_SYNTAX)

SEQUENCE_HEADER = 0xB3
EXTENSION = 0xB5
USER_DATA = 0xB2
SEQUENCE_END = 0xB7
GROUP = 0xB8
PICTURE = 0x00

BLOCKS = {1: 6, 2: 8, 3: 12}


def next_start_code(reader):
    """Skip stuffing to the next start code inside the unit, returning its value or None."""
    while not reader.byte_aligned():
        reader.u(1)
    while reader.bits_left() >= 32:
        if reader.peek(24) == 1:
            reader.u(24)
            return reader.u(8)
        reader.u(8)
    return None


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
            if reader.u(24) != 1:
                raise SyntaxFault("start code prefix")
            code = reader.u(8)
            if code == SEQUENCE_HEADER:
                self.sequence_header(reader)
            elif code == PICTURE:
                self.picture_header(reader)
            elif 0x01 <= code <= 0xAF:
                count, status = self.slice(reader, code)
            elif code == GROUP:
                reader.u(27)
                self.extensions(reader, None)
            elif code not in (USER_DATA, SEQUENCE_END):
                raise Unsupported("start code %02x" % code)
            if reader.overrun:
                raise SyntaxFault("overrun")
        except Unsupported:
            status = STATUS_UNSUPPORTED
        except SyntaxFault:
            status = STATUS_SYNTAX
        self.output.unit_end(status, data, count)
        return status

    # HEADERS

    def extensions(self, reader, handler):
        while True:
            code = next_start_code(reader)
            if code is None:
                return
            if code == EXTENSION and handler is not None:
                handler(reader, reader.u(4))
            elif code not in (EXTENSION, USER_DATA):
                raise SyntaxFault("start code %02x inside a unit" % code)

    def sequence_header(self, reader):
        self.sequence = None
        self.picture = None
        sequence = {}
        sequence["horizontal_size"] = reader.u(12)
        sequence["vertical_size"] = reader.u(12)
        reader.u(4)
        reader.u(4)
        reader.u(18)
        if not reader.u(1):
            raise SyntaxFault("marker_bit")
        reader.u(10)
        reader.u(1)
        for _ in range(2):
            if reader.u(1):
                for _ in range(64):
                    reader.u(8)
        found = []

        def extension(reader, identifier):
            if identifier == 1:
                reader.u(8)
                reader.u(1)
                sequence["chroma_format"] = reader.u(2)
                sequence["horizontal_size"] |= reader.u(2) << 12
                sequence["vertical_size"] |= reader.u(2) << 12
                reader.u(12)
                if not reader.u(1):
                    raise SyntaxFault("marker_bit")
                reader.u(8)
                reader.u(1)
                reader.u(2)
                reader.u(5)
                found.append(identifier)
            elif identifier in (3, 4, 5):
                raise Unsupported("scalable or quantiser extension in sequence")

        self.extensions(reader, extension)
        if not found:
            raise Unsupported("MPEG-1 sequence")
        if sequence["chroma_format"] == 0:
            raise SyntaxFault("chroma_format")
        if sequence["horizontal_size"] == 0 or sequence["vertical_size"] == 0:
            raise SyntaxFault("picture size 0")
        sequence["width"] = (sequence["horizontal_size"] + 15) // 16
        sequence["height"] = (sequence["vertical_size"] + 15) // 16
        if sequence["width"] > 512 or sequence["height"] > 512:
            raise Unsupported("picture size")
        self.sequence = sequence

    def picture_header(self, reader):
        self.picture = None
        if self.sequence is None:
            raise SyntaxFault("picture without sequence header")
        picture = {}
        reader.u(10)
        picture["type"] = reader.u(3)
        reader.u(16)
        if picture["type"] in (2, 3):
            reader.u(4)
        if picture["type"] == 3:
            reader.u(4)
        while reader.u(1):
            reader.u(8)
        found = []

        def extension(reader, identifier):
            if identifier == 8:
                picture["f_code"] = [reader.u(4), reader.u(4), reader.u(4), reader.u(4)]
                picture["intra_dc_precision"] = reader.u(2)
                picture["structure"] = reader.u(2)
                reader.u(1)
                picture["frame_pred_frame_dct"] = reader.u(1)
                picture["concealment"] = reader.u(1)
                picture["q_scale_type"] = reader.u(1)
                picture["intra_vlc_format"] = reader.u(1)
                picture["alternate_scan"] = reader.u(1)
                reader.u(1)
                reader.u(1)
                reader.u(1)
                if reader.u(1):
                    reader.u(20)
                found.append(identifier)

        self.extensions(reader, extension)
        if not found:
            raise SyntaxFault("picture coding extension missing")
        if picture["type"] not in (1, 2):
            raise Unsupported("picture_coding_type %d" % picture["type"])
        if picture["structure"] != 3:
            raise Unsupported("field picture")
        if picture["concealment"]:
            raise Unsupported("concealment motion vectors")
        if picture["type"] == 2:
            for f_code in picture["f_code"][:2]:
                if not 1 <= f_code <= 9:
                    raise SyntaxFault("f_code")
        self.picture = picture

    # SLICE

    def slice(self, reader, code):
        if self.sequence is None or self.picture is None:
            raise Unsupported("slice without a supported sequence and picture")
        return SliceDecoder(self.output, reader, self.sequence, self.picture, code).run()


class SliceDecoder:
    def __init__(self, output, reader, sequence, picture, code):
        self.output = output
        self.reader = reader
        self.sequence = sequence
        self.picture = picture
        self.code = code
        self.width = sequence["width"]
        self.blocks = BLOCKS[sequence["chroma_format"]]
        self.current = None
        self.quant = 0

    def reset_dc(self):
        self.dc_predictor = [1 << (self.picture["intra_dc_precision"] + 7)] * 3

    def run(self):
        reader = self.reader
        count = 0
        try:
            row = self.code - 1
            if self.sequence["vertical_size"] > 2800:
                row += reader.u(3) << 7
            self.quant = reader.u(5)
            if self.quant == 0:
                raise SyntaxFault("quantiser_scale_code")
            if reader.u(1):
                reader.u(1)
                reader.u(7)
                while reader.u(1):
                    reader.u(8)
            if row >= self.sequence["height"]:
                raise SyntaxFault("slice row beyond the picture")
            self.reset_dc()
            self.vector = [0, 0]
            previous = row * self.width - 1
            first = True
            while True:
                increment = 0
                while reader.peek(11) == 0b00000001000:
                    reader.u(11)
                    increment += 33
                self.current = ("pending", 0, previous + 1)
                increment += reader.vlc(tables.ADDRESS_INCREMENT)
                address = previous + increment
                if first and address // self.width != row:
                    raise SyntaxFault("first macroblock off the slice row")
                if address >= self.width * self.sequence["height"]:
                    raise SyntaxFault("macroblock address beyond the picture")
                if increment > 1 and not first:
                    if self.picture["type"] == 1:
                        raise SyntaxFault("skipped macroblock in an I picture")
                    for skipped in range(previous + 1, address):
                        self.skipped_macroblock(skipped)
                        count += 1
                self.current = ("pending", 0, address)
                self.macroblock(address)
                count += 1
                previous = address
                first = False
                if reader.peek(23) == 0:
                    break
        except Unsupported:
            self.fault_header(STATUS_UNSUPPORTED)
            return count, STATUS_UNSUPPORTED
        except SyntaxFault:
            self.fault_header(STATUS_SYNTAX)
            return count, STATUS_SYNTAX
        return count, STATUS_DECODED

    def fault_header(self, status):
        if self.current is None:
            return
        _, flags, address = self.current
        x, y = address % self.width, address // self.width
        if y >= 512:
            x, y = 0, 0
        self.output.macroblock(header_record(x, y, 0, intra=flags & 1, mb_type=flags, quant=self.quant,
                                             status=status))

    def position(self, address):
        return address % self.width, address // self.width

    def skipped_macroblock(self, address):
        x, y = self.position(address)
        self.reset_dc()
        self.vector = [0, 0]
        self.output.macroblock(header_record(x, y, 0, skipped=1, quant=self.quant), [vector_record(0, 0, 0, 0)])

    # MACROBLOCK

    def macroblock(self, address):
        reader = self.reader
        picture = self.picture
        table = tables.MB_TYPE_I if picture["type"] == 1 else tables.MB_TYPE_P
        quant, forward, backward, pattern, intra = reader.vlc(table)
        flags = quant << 4 | forward << 3 | backward << 2 | pattern << 1 | intra
        self.current = ("pending", flags, address)
        if not picture["frame_pred_frame_dct"]:
            if forward or backward:
                if reader.u(2) != tables.FRAME_MOTION_FRAME:
                    raise Unsupported("field or dual prime motion")
            if intra or pattern:
                reader.u(1)
        if quant:
            self.quant = reader.u(5)
            if self.quant == 0:
                raise SyntaxFault("quantiser_scale_code")
        extra = []
        if forward:
            self.vector = [self.motion_component(0), self.motion_component(1)]
        else:
            self.vector = [0, 0]
        if picture["type"] == 2 and not intra:
            extra.append(vector_record(0, 0, self.vector[0], self.vector[1]))
        if pattern:
            cbp = reader.vlc(tables.CODED_BLOCK_PATTERN)
            if self.blocks == 6 and cbp == 0:
                raise SyntaxFault("coded_block_pattern zero in 4:2:0")
            mask = 0
            for block in range(6):
                if cbp & (32 >> block):
                    mask |= 1 << block
            if self.blocks >= 8:
                more = reader.u(2 if self.blocks == 8 else 6)
                width = self.blocks - 6
                for block in range(width):
                    if more & (1 << (width - 1 - block)):
                        mask |= 1 << (6 + block)
        elif intra:
            mask = (1 << self.blocks) - 1
        else:
            mask = 0
        if not intra:
            self.reset_dc()
        coefficients = [0] * (64 * self.blocks)
        for block in range(self.blocks):
            if mask & (1 << block):
                coefficients[64 * block:64 * block + 64] = self.block(block, intra)
        if reader.overrun:
            raise SyntaxFault("overrun")
        x, y = self.position(address)
        self.output.macroblock(header_record(x, y, 0, intra=intra, mb_type=flags, quant=self.quant, cbp=mask),
                               extra, coefficients)
        self.current = None

    def motion_component(self, component):
        reader = self.reader
        f_code = self.picture["f_code"][component]
        size = f_code - 1
        scale = 1 << size
        code = reader.vlc(tables.MOTION_CODE)
        residual = reader.u(size) if size and code else 0
        if scale == 1 or code == 0:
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

    def block(self, block, intra):
        reader = self.reader
        levels = [0] * 64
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
            if not 0 <= value < 1 << (8 + self.picture["intra_dc_precision"]):
                raise SyntaxFault("DC value out of range")
            self.dc_predictor[component] = value
            levels[0] = value
            position = 1
            table = tables.TABLE_ONE if self.picture["intra_vlc_format"] else tables.TABLE_ZERO
        else:
            table = tables.FIRST_NON_INTRA
        while True:
            entry = reader.vlc(table)
            table = tables.TABLE_ONE if intra and self.picture["intra_vlc_format"] else tables.TABLE_ZERO
            if entry == tables.END_OF_BLOCK:
                break
            if entry == tables.ESCAPE:
                run = reader.u(6)
                value = reader.u(12)
                if value == 0 or value == 0x800:
                    raise SyntaxFault("escape level")
                if value & 0x800:
                    value -= 0x1000
            else:
                run, value = entry
                if reader.u(1):
                    value = -value
            position += run
            if position > 63:
                raise SyntaxFault("coefficient beyond the block")
            levels[position] = value
            position += 1
            if reader.overrun:
                raise SyntaxFault("overrun")
        return levels
