from . import mpeg2_tables as tables
from .bitstream import BitWriter
from .outputs import header_record, vector_record, parameter_record, matrix_record

BLOCKS = {1: 6, 2: 8, 3: 12}


class Mpeg2Macroblock:
    """Syntax decisions for one MPEG-2 macroblock."""

    def __init__(self, skipped=False, intra=False, forward=False, quant=None, vector=None, blocks=None,
                 dct_type=0):
        self.skipped = skipped
        self.intra = intra
        self.forward = forward
        self.quant = quant              # new quantiser_scale_code or None
        self.vector = vector            # target vector (horizontal, vertical) in half samples
        self.blocks = blocks or {}      # block index to 64 levels in scan order
        self.dct_type = dct_type


def picture_fields(picture, sequence):
    """Bits 87:0 of the MPEG-2 parameter record."""
    fields = picture["flags"] << 64 | sequence["width"] << 32 | sequence["height"] << 16
    return fields | sequence["chroma_format"] << 1 | (1 if sequence["vertical"] <= 2800 else 0)


def start_code(writer, value):
    writer.align_zero()
    writer.u(24, 1)
    writer.u(8, value)


class Mpeg2Encoder:
    def __init__(self, rng, expect):
        self.rng = rng
        self.expect = expect
        self.units = []
        self.sequence = None
        self.picture = None

    def unit(self, writer, code, count=0, status=0):
        writer.align_zero()
        self.units.append(writer.tobytes())
        self.expect.unit_end(status, self.units[-1], count)

    def matrix(self, writer, matrices):
        """64 random matrix values and their eight quantiser matrix records."""
        values = [self.rng.randint(1, 255) for _ in range(64)]
        for value in values:
            writer.u(8, value)
        for part in range(8):
            word = 0
            for value in values[8 * part:8 * part + 8]:
                word = word << 8 | value
            self.expect.parameters(matrix_record(matrices, part, word))

    def sequence_header(self, horizontal, vertical, chroma_format=1, user_data=False, matrices=False,
                        progressive=1):
        rng = self.rng
        writer = BitWriter()
        start_code(writer, 0xB3)
        writer.u(12, horizontal & 0xFFF)
        writer.u(12, vertical & 0xFFF)
        writer.u(4, 1)
        writer.u(4, 3)
        writer.u(18, rng.randrange(1, 1 << 18))
        writer.u(1, 1)
        writer.u(10, rng.randrange(1 << 10))
        writer.u(1, 0)
        for flags in (0x5, 0xA):
            writer.u(1, matrices)
            if matrices:
                self.matrix(writer, flags)
        start_code(writer, 0xB5)
        writer.u(4, 1)
        writer.u(8, 0x44 if chroma_format == 1 else 0x14)
        writer.u(1, progressive)
        writer.u(2, chroma_format)
        writer.u(2, horizontal >> 12)
        writer.u(2, vertical >> 12)
        writer.u(12, 0)
        writer.u(1, 1)
        writer.u(8, 0)
        writer.u(1, 0)
        writer.u(2, 0)
        writer.u(5, 0)
        if user_data:
            start_code(writer, 0xB2)
            for _ in range(rng.randint(1, 6)):
                writer.u(8, rng.randint(1, 255))
        height = (vertical + 15) // 16 if progressive else 2 * ((vertical + 31) // 32)
        self.sequence = dict(width=(horizontal + 15) // 16, height=height, vertical=vertical,
                             blocks=BLOCKS[chroma_format], chroma_format=chroma_format)
        self.unit(writer, 0xB3)

    def picture_header(self, coding_type, f_code=(15, 15), intra_dc_precision=0, frame_pred_frame_dct=1,
                       q_scale_type=0, intra_vlc_format=0, alternate_scan=0, extra_information=False,
                       quant_matrices=None, top_field_first=0, status=0):
        """quant_matrices, when given, holds the four load flags of a quant matrix extension."""
        rng = self.rng
        writer = BitWriter()
        start_code(writer, 0x00)
        writer.u(10, rng.randrange(1 << 10))
        writer.u(3, coding_type)
        writer.u(16, 0xFFFF)
        for _ in range({2: 1, 3: 2}.get(coding_type, 0)):
            writer.u(1, 0)
            writer.u(3, 7)
        if extra_information:
            writer.u(1, 1)
            writer.u(8, rng.randrange(256))
        writer.u(1, 0)
        start_code(writer, 0xB5)
        writer.u(4, 8)
        writer.u(4, f_code[0])
        writer.u(4, f_code[1])
        writer.u(4, 15)
        writer.u(4, 15)
        flags = intra_dc_precision << 8 | 3 << 6 | top_field_first << 5 | frame_pred_frame_dct << 4
        flags |= q_scale_type << 2 | intra_vlc_format << 1 | alternate_scan
        writer.u(10, flags)
        writer.u(1, 0)
        writer.u(1, 1)
        writer.u(1, 1)
        writer.u(1, 0)
        if quant_matrices is not None:
            start_code(writer, 0xB5)
            writer.u(4, 3)
            for load, matrices in zip(quant_matrices, (0x5, 0xA, 0x4, 0x8)):
                writer.u(1, load)
                if load:
                    self.matrix(writer, matrices)
        self.picture = dict(type=coding_type, f_code=f_code, precision=intra_dc_precision,
                            frame_pred_frame_dct=frame_pred_frame_dct, intra_vlc_format=intra_vlc_format,
                            flags=flags)
        if status:
            self.picture = None
        self.unit(writer, 0x00, status=status)

    # SLICE

    def slice(self, row, quant, first_column, plans, extra_information=False):
        """plans holds one Mpeg2Macroblock per address from first_column on, skipped ones included."""
        rng = self.rng
        sequence = self.sequence
        writer = BitWriter()
        code = (row & 127) + 1
        start_code(writer, code)
        if sequence["vertical"] > 2800:
            writer.u(3, row >> 7)
        writer.u(5, quant)
        if extra_information:
            writer.u(1, 1)
            writer.u(1, 0)
            writer.u(7, 0)
            for _ in range(rng.randint(0, 2)):
                writer.u(1, 1)
                writer.u(8, rng.randrange(256))
        writer.u(1, 0)
        fields = picture_fields(self.picture, sequence)
        self.expect.parameters(parameter_record(0, self.picture["type"] == 1, fields))
        self.quant = quant
        self.reset_dc()
        self.vector = [0, 0]
        address = row * sequence["width"] + first_column
        previous = row * sequence["width"] - 1
        for plan in plans:
            if plan.skipped:
                self.reset_dc()
                self.vector = [0, 0]
                x, y = address % sequence["width"], address // sequence["width"]
                self.expect.macroblock(header_record(x, y, 0, skipped=1, quant=self.quant),
                                       [vector_record(0, 0, 0, 0)])
            else:
                increment = address - previous
                while increment > 33:
                    writer.string("0000 0001 000")
                    increment -= 33
                writer.code(tables.ADDRESS_INCREMENT, increment)
                self.macroblock(writer, plan, address)
                previous = address
            address += 1
        self.unit(writer, code, len(plans))

    def reset_dc(self):
        self.dc_predictor = [1 << (self.picture["precision"] + 7)] * 3

    def macroblock(self, writer, plan, address):
        picture = self.picture
        sequence = self.sequence
        count = sequence["blocks"]
        pattern = not plan.intra and any(plan.blocks.get(block) for block in range(count))
        quant = plan.quant is not None
        flags = (quant, 1 if plan.forward else 0, 0, 1 if pattern else 0, 1 if plan.intra else 0)
        table = tables.MB_TYPE_I if picture["type"] == 1 else tables.MB_TYPE_P
        writer.code(table, flags)
        dct_type = 0
        if not picture["frame_pred_frame_dct"]:
            if plan.forward:
                writer.u(2, tables.FRAME_MOTION_FRAME)
            if plan.intra or pattern:
                writer.u(1, plan.dct_type)
                dct_type = plan.dct_type
        if quant:
            writer.u(5, plan.quant)
            self.quant = plan.quant
        extra = []
        if plan.forward:
            self.vector = [self.motion_component(writer, component, plan.vector[component]) for component in range(2)]
        else:
            self.vector = [0, 0]
        if picture["type"] == 2 and not plan.intra:
            extra.append(vector_record(0, 0, self.vector[0], self.vector[1]))
        mask = 0
        for block in range(count):
            if plan.intra or plan.blocks.get(block):
                mask |= 1 << block
        if pattern:
            cbp = 0
            for block in range(6):
                if mask & (1 << block):
                    cbp |= 32 >> block
            writer.code(tables.CODED_BLOCK_PATTERN, cbp)
            if count > 6:
                more = 0
                for block in range(6, count):
                    if mask & (1 << block):
                        more |= 1 << (count - 1 - block)
                writer.u(count - 6, more)
        if not plan.intra:
            self.reset_dc()
        coefficients = [0] * (64 * count)
        for block in range(count):
            if mask & (1 << block):
                levels = plan.blocks.get(block) or [0] * 64
                if plan.intra:
                    levels = list(levels)
                    levels[0] = self.dc_value(writer, block, levels[0])
                self.block(writer, levels, plan.intra)
                coefficients[64 * block:64 * block + 64] = levels
        x, y = address % sequence["width"], address // sequence["width"]
        flag_word = dct_type << 5 | quant << 4 | flags[1] << 3 | flags[3] << 1 | flags[4]
        self.expect.macroblock(header_record(x, y, 0, intra=plan.intra, mb_type=flag_word, quant=self.quant,
                                             cbp=mask), extra, coefficients)

    def motion_component(self, writer, component, target):
        f_code = self.picture["f_code"][component]
        size = f_code - 1
        scale = 1 << size
        low, high = -16 * scale, 16 * scale - 1
        target = max(low, min(high, target))
        delta = target - self.vector[component]
        delta = ((delta + 16 * scale) % (32 * scale)) - 16 * scale
        if delta == 0:
            writer.code(tables.MOTION_CODE, 0)
            return target
        magnitude = abs(delta) - 1
        code = magnitude // scale + 1
        residual = magnitude % scale
        writer.code(tables.MOTION_CODE, code if delta > 0 else -code)
        if size:
            writer.u(size, residual)
        return target

    def dc_value(self, writer, block, wanted):
        """Code the DC of an intra block, returning the value the decoder rebuilds."""
        component = 0 if block < 4 else 1 + (block - 4) % 2
        limit = (1 << (8 + self.picture["precision"])) - 1
        value = max(0, min(limit, wanted))
        difference = value - self.dc_predictor[component]
        size = abs(difference).bit_length()
        writer.code(tables.DC_SIZE_LUMA if block < 4 else tables.DC_SIZE_CHROMA, size)
        if size:
            writer.u(size, difference if difference > 0 else difference + (1 << size) - 1)
        self.dc_predictor[component] = value
        return value

    def block(self, writer, levels, intra):
        if intra:
            table = tables.TABLE_ONE if self.picture["intra_vlc_format"] else tables.TABLE_ZERO
            start = 1
        else:
            table = tables.FIRST_NON_INTRA
            start = 0
        run = 0
        for position in range(start, 64):
            value = levels[position]
            if not value:
                run += 1
                continue
            key = (run, abs(value))
            if key in table.encode:
                writer.string(table.encode[key])
                writer.u(1, 1 if value < 0 else 0)
            else:
                writer.string(table.encode[tables.ESCAPE])
                writer.u(6, run)
                writer.u(12, value & 0xFFF)
            run = 0
            table = tables.TABLE_ONE if intra and self.picture["intra_vlc_format"] else tables.TABLE_ZERO
        writer.string(table.encode[tables.END_OF_BLOCK])
