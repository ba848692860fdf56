from . import h264_tables as tables
from .bitstream import BitReader, SyntaxFault, Unsupported
from .outputs import (Output, header_record, intra_record, vector_record, parameter_record,
                      STATUS_DECODED, STATUS_UNSUPPORTED, STATUS_SYNTAX)

SLICE_P = 0
SLICE_I = 2

# Profiles without chroma_format_idc and the fields after it. Every other profile_idc is parsed as a high one.
BASE_PROFILES = (66, 77, 88)
IGNORED_UNITS = (0, 6, 9, 10, 11, 12)
UNSUPPORTED_UNITS = (2, 3, 4, 14, 15, 20, 21)

# macroblock kinds
I4X4 = "I4x4"
I16X16 = "I16x16"
INTER = "inter"
SKIP = "skip"


class Beyond(SyntaxFault):
    """A macroblock address beyond the picture, which sends no header record."""


class Truncated(SyntaxFault):
    """A read past the end of the unit or an invalid residual code, whose macroblock has sent its header record
    already."""


def parameter_fields(slice_header):
    """Bits 87:0 of the H.264 parameter record."""
    h = slice_header
    fields = h["nal_ref_idc"] << 86
    fields |= h["deblocking_idc"] << 84
    fields |= (h["references"] - 1 if h["slice_type"] == SLICE_P else 0) << 82
    fields |= (h["height"] - 1) << 73
    fields |= (h["width"] - 1) << 64
    fields |= h["idr"] << 63
    fields |= h["pps_id"] << 61
    fields |= h["constrained_intra_pred"] << 60
    fields |= (h["alpha"] & 15) << 56
    fields |= (h["beta"] & 15) << 52
    fields |= (h["second_chroma_offset"] & 31) << 47
    fields |= (h["chroma_offset"] & 31) << 42
    fields |= (h["log2_max_frame_num"] - 4) << 38
    fields |= h["max_num_ref_frames"] << 33
    fields |= h["no_output"] << 32
    fields |= h["poc_lsb"] << 16
    fields |= h["idr_pic_id"] & 0xFFFF if h["idr"] else h["frame_num"]
    return fields


def slice_parameter_record(slice_header):
    return parameter_record(1, slice_header["slice_type"] == SLICE_I, parameter_fields(slice_header))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - 0x100000000 if value & 0x80000000 else value


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def luma_position(block):
    x = 8 * ((block // 4) % 2) + 4 * ((block % 4) % 2)
    y = 8 * ((block // 4) // 2) + 4 * ((block % 4) // 2)
    return x, y


def luma_block(x, y):
    return 8 * (y // 8) + 4 * (x // 8) + 2 * ((y % 8) // 4) + ((x % 8) // 4)


class Neighbour:
    def __init__(self, available=False, reference=-1, vector=(0, 0)):
        self.available = available
        self.reference = reference
        self.vector = vector


class Macroblock:
    def __init__(self, address):
        self.address = address
        self.kind = None
        self.mb_type = 0
        self.intra = False
        self.skipped = False
        self.cbp = 0
        self.chroma_mode = 0
        self.luma_counts = [0] * 16
        self.chroma_counts = [[0] * 4, [0] * 4]
        self.modes = [2] * 16
        self.references = [None] * 16
        self.vectors = [None] * 16


class H264Decoder:
    def __init__(self, output=None):
        self.output = output if output is not None else Output()
        self.sps = {}
        self.pps = {}

    # UNITS

    def decode_unit(self, data):
        reader = BitReader(data)
        status = STATUS_DECODED
        count = 0
        try:
            if reader.u(1):
                raise SyntaxFault("forbidden_zero_bit")
            nal_ref_idc = reader.u(2)
            nal_type = reader.u(5)
            if nal_type == 7:
                self.sequence_parameter_set(reader)
            elif nal_type == 8:
                self.picture_parameter_set(reader)
            elif nal_type in (1, 5):
                count, status = self.slice(reader, nal_ref_idc, nal_type)
            elif nal_type in UNSUPPORTED_UNITS:
                raise Unsupported("nal_unit_type %d" % nal_type)
        except Unsupported:
            status = STATUS_UNSUPPORTED
        except SyntaxFault:
            status = STATUS_SYNTAX
        # A read past the end outranks unsupported syntax, also syntax read from the zeros past the end.
        if reader.overrun:
            status = STATUS_SYNTAX
        self.output.unit_end(status, data, count)
        return status

    # PARAMETER SETS

    @staticmethod
    def unsupported_set(sets, identifier, reader, fault):
        """Keep the set as unsupported, unless it has read past its end: its unit then ends with status 2 and
        the set is dropped."""
        if not reader.overrun:
            sets[identifier] = fault
        raise fault

    def sequence_parameter_set(self, reader):
        sps = {}
        sps["profile_idc"] = reader.u(8)
        reader.u(8)
        sps["level_idc"] = reader.u(8)
        identifier = reader.ue()
        if identifier > 31:
            raise SyntaxFault("seq_parameter_set_id")
        # The block keeps one SPS, so a new one replaces it whatever its identifier.
        self.sps = {}
        sps["chroma_format_idc"] = 1
        if sps["profile_idc"] not in BASE_PROFILES:
            sps["chroma_format_idc"] = reader.ue()
            if sps["chroma_format_idc"] == 3:
                reader.u(1)
            luma_depth = reader.ue()
            chroma_depth = reader.ue()
            if sps["chroma_format_idc"] != 1:
                fault = Unsupported("chroma_format_idc %d" % sps["chroma_format_idc"])
                self.unsupported_set(self.sps, identifier, reader, fault)
            if luma_depth or chroma_depth:
                self.unsupported_set(self.sps, identifier, reader, Unsupported("bit depth"))
            if reader.u(1):
                self.unsupported_set(self.sps, identifier, reader, Unsupported("transform bypass"))
            if reader.u(1):
                self.unsupported_set(self.sps, identifier, reader, Unsupported("seq_scaling_matrix_present_flag 1"))
        sps["log2_max_frame_num"] = reader.ue() + 4
        if sps["log2_max_frame_num"] > 16:
            raise SyntaxFault("log2_max_frame_num_minus4")
        sps["pic_order_cnt_type"] = reader.ue()
        if sps["pic_order_cnt_type"] == 0:
            sps["log2_max_poc_lsb"] = reader.ue() + 4
            if sps["log2_max_poc_lsb"] > 16:
                raise SyntaxFault("log2_max_pic_order_cnt_lsb_minus4")
        elif sps["pic_order_cnt_type"] == 1:
            sps["delta_pic_order_always_zero_flag"] = reader.u(1)
            reader.se()
            reader.se()
            cycle = reader.ue()
            if cycle > 255:
                raise SyntaxFault("num_ref_frames_in_pic_order_cnt_cycle")
            for _ in range(cycle):
                reader.se()
        elif sps["pic_order_cnt_type"] != 2:
            raise SyntaxFault("pic_order_cnt_type")
        sps["max_num_ref_frames"] = reader.ue()
        if sps["max_num_ref_frames"] > 16:
            raise SyntaxFault("max_num_ref_frames")
        if reader.u(1):
            self.unsupported_set(self.sps, identifier, reader, Unsupported("gaps_in_frame_num_value_allowed_flag 1"))
        sps["width"] = reader.ue() + 1
        sps["height"] = reader.ue() + 1
        frame_mbs_only = reader.u(1)
        if not frame_mbs_only:
            self.unsupported_set(self.sps, identifier, reader, Unsupported("frame_mbs_only_flag 0"))
        reader.u(1)
        if reader.u(1):
            for _ in range(4):
                reader.ue()
        # Fields after vui_parameters_present_flag are not needed, so a VUI is skipped unread.
        if reader.u(1):
            sps["vui"] = True
            reader.overrun = False
        elif reader.overrun:
            raise SyntaxFault("overrun")
        if sps["width"] > 512 or sps["height"] > 512:
            self.unsupported_set(self.sps, identifier, reader, Unsupported("picture size"))
        self.sps[identifier] = sps

    def picture_parameter_set(self, reader):
        pps = {}
        identifier = reader.ue()
        if identifier > 255:
            raise SyntaxFault("pic_parameter_set_id")
        if identifier > 3:
            raise Unsupported("pic_parameter_set_id above 3")
        self.pps.pop(identifier, None)
        pps["sps"] = reader.ue()
        if pps["sps"] > 31:
            raise SyntaxFault("seq_parameter_set_id")
        if reader.u(1):
            self.unsupported_set(self.pps, identifier, reader, Unsupported("entropy_coding_mode_flag 1"))
        pps["bottom_field_pic_order_in_frame_present_flag"] = reader.u(1)
        if reader.ue() != 0:
            self.unsupported_set(self.pps, identifier, reader, Unsupported("num_slice_groups_minus1"))
        pps["num_ref_idx_active"] = reader.ue() + 1
        reader.ue()
        pps["weighted_pred_flag"] = reader.u(1)
        reader.u(2)
        pps["pic_init_qp"] = 26 + reader.se()
        reader.se()
        pps["chroma_offset"] = reader.se()
        pps["deblocking_filter_control_present_flag"] = reader.u(1)
        pps["constrained_intra_pred_flag"] = reader.u(1)
        pps["redundant_pic_cnt_present_flag"] = reader.u(1)
        pps["second_chroma_offset"] = pps["chroma_offset"]
        if reader.more_rbsp_data():
            if reader.u(1):
                self.unsupported_set(self.pps, identifier, reader, Unsupported("transform_8x8_mode_flag 1"))
            if reader.u(1):
                self.unsupported_set(self.pps, identifier, reader, Unsupported("pic_scaling_matrix_present_flag 1"))
            pps["second_chroma_offset"] = reader.se()
        if pps["num_ref_idx_active"] > 32 or not 0 <= pps["pic_init_qp"] <= 51:
            raise SyntaxFault("picture parameter range")
        if not -12 <= pps["chroma_offset"] <= 12 or not -12 <= pps["second_chroma_offset"] <= 12:
            raise SyntaxFault("chroma_qp_index_offset")
        if reader.overrun:
            raise SyntaxFault("overrun")
        self.pps[identifier] = pps

    # SLICE HEADER

    def slice(self, reader, nal_ref_idc, nal_type):
        header = {}
        header["first_mb"] = reader.ue()
        slice_type = reader.ue()
        if slice_type > 9:
            raise SyntaxFault("slice_type")
        slice_type %= 5
        if slice_type not in (SLICE_P, SLICE_I):
            raise Unsupported("slice_type %d" % slice_type)
        pps_id = reader.ue()
        if pps_id > 3:
            raise Unsupported("pic_parameter_set_id above 3")
        pps = self.pps.get(pps_id)
        if pps is None:
            raise SyntaxFault("missing picture parameter set")
        if isinstance(pps, Unsupported):
            raise Unsupported("picture parameter set")
        sps = self.sps.get(pps["sps"])
        if sps is None:
            raise SyntaxFault("missing sequence parameter set")
        if isinstance(sps, Unsupported):
            raise Unsupported("sequence parameter set")
        header["frame_num"] = reader.u(sps["log2_max_frame_num"])
        header["idr_pic_id"] = 0
        if nal_type == 5:
            header["idr_pic_id"] = reader.ue()
        header["poc_lsb"] = 0
        if sps["pic_order_cnt_type"] == 0:
            header["poc_lsb"] = reader.u(sps["log2_max_poc_lsb"])
            if pps["bottom_field_pic_order_in_frame_present_flag"]:
                reader.se()
        elif sps["pic_order_cnt_type"] == 1 and not sps["delta_pic_order_always_zero_flag"]:
            reader.se()
            if pps["bottom_field_pic_order_in_frame_present_flag"]:
                reader.se()
        if pps["redundant_pic_cnt_present_flag"] and reader.ue():
            raise Unsupported("redundant slice")
        references = pps["num_ref_idx_active"]
        if slice_type == SLICE_P:
            if reader.u(1):
                references = reader.ue() + 1
                if references > 32:
                    raise SyntaxFault("num_ref_idx_l0_active_minus1")
            if reader.u(1):
                raise Unsupported("ref_pic_list_modification_flag_l0 1")
            if pps["weighted_pred_flag"]:
                pred_weight_table(reader, references)
        header["no_output"] = 0
        if nal_ref_idc:
            if nal_type == 5:
                header["no_output"] = reader.u(1)
                if reader.u(1):
                    raise Unsupported("long_term_reference_flag 1")
            elif reader.u(1):
                raise Unsupported("adaptive_ref_pic_marking_mode_flag 1")
        qp = pps["pic_init_qp"] + reader.se()
        if not 0 <= qp <= 51:
            raise SyntaxFault("slice_qp_delta")
        header["deblocking_idc"] = 0
        header["alpha"] = 0
        header["beta"] = 0
        if pps["deblocking_filter_control_present_flag"]:
            header["deblocking_idc"] = reader.ue()
            if header["deblocking_idc"] > 2:
                raise SyntaxFault("disable_deblocking_filter_idc")
            if header["deblocking_idc"] != 1:
                header["alpha"] = reader.se()
                header["beta"] = reader.se()
                if not -6 <= header["alpha"] <= 6 or not -6 <= header["beta"] <= 6:
                    raise SyntaxFault("deblocking filter offset")
        if reader.overrun:
            raise SyntaxFault("overrun")
        if slice_type == SLICE_P and references > 4:
            raise Unsupported("more than four reference pictures")
        if slice_type == SLICE_P and pps["weighted_pred_flag"]:
            raise Unsupported("explicit weighted prediction")
        if header["first_mb"] >= sps["width"] * sps["height"]:
            raise SyntaxFault("first_mb_in_slice beyond the picture")
        header["slice_type"] = slice_type
        header["references"] = references
        header["qp"] = qp
        header["width"] = sps["width"]
        header["height"] = sps["height"]
        header["size"] = sps["width"] * sps["height"]
        header["constrained_intra_pred"] = pps["constrained_intra_pred_flag"]
        header["nal_ref_idc"] = nal_ref_idc
        header["idr"] = 1 if nal_type == 5 else 0
        header["pps_id"] = pps_id
        header["chroma_offset"] = pps["chroma_offset"]
        header["second_chroma_offset"] = pps["second_chroma_offset"]
        header["log2_max_frame_num"] = sps["log2_max_frame_num"]
        header["max_num_ref_frames"] = sps["max_num_ref_frames"]
        self.output.parameters(slice_parameter_record(header))
        return SliceDecoder(self.output, reader, header).run()


def pred_weight_table(reader, references):
    reader.ue()
    reader.ue()
    for _ in range(references):
        if reader.u(1):
            reader.se()
            reader.se()
        if reader.u(1):
            for _ in range(4):
                reader.se()


class SliceDecoder:
    def __init__(self, output, reader, header):
        self.output = output
        self.reader = reader
        self.header = header
        self.width = header["width"]
        self.macroblocks = {}
        self.qp = header["qp"]
        self.current = None

    # SLICE DATA

    def run(self):
        reader = self.reader
        address = self.header["first_mb"]
        count = 0
        more = True
        try:
            while more:
                if self.header["slice_type"] != SLICE_I:
                    run = reader.ue()
                    if reader.overrun:
                        raise Truncated("mb_skip_run")
                    if address + run > self.header["size"]:
                        raise Beyond("mb_skip_run beyond the picture")
                    for _ in range(run):
                        self.check_address(address)
                        self.skipped_macroblock(address)
                        count += 1
                        address += 1
                    if run:
                        more = reader.more_rbsp_data()
                if more:
                    self.check_address(address)
                    self.macroblock(address)
                    count += 1
                more = reader.more_rbsp_data()
                address += 1
        except Unsupported:
            status = STATUS_SYNTAX if reader.overrun else STATUS_UNSUPPORTED
            self.fault_header(status)
            return count, status
        except (Beyond, Truncated):
            return count, STATUS_SYNTAX
        except SyntaxFault:
            self.fault_header(STATUS_SYNTAX)
            return count, STATUS_SYNTAX
        return count, STATUS_DECODED

    def check_address(self, address):
        self.current = Macroblock(address)
        if address >= self.header["size"]:
            raise Beyond("macroblock address beyond the picture")

    def fault_header(self, status):
        mb = self.current
        if mb is None:
            return
        x, y = mb.address % self.width, mb.address // self.width
        word = header_record(x, y, 1, intra=mb.intra, mb_type=mb.mb_type, quant=self.qp & 63, status=status)
        self.output.macroblock(word)

    def emit(self, mb, coefficients):
        extra = []
        if mb.kind == I4X4:
            extra.append(intra_record(mb.modes))
        elif mb.kind in (INTER, SKIP):
            partitions = [0] if mb.kind == SKIP or mb.mb_type == 0 else [0, 8]
            for index, block in enumerate(partitions):
                vector = mb.vectors[block]
                extra.append(vector_record(index, mb.references[block], vector[0], vector[1]))
        word = header_record(mb.address % self.width, mb.address // self.width, 1, skipped=mb.skipped,
                             intra=mb.intra, mb_type=mb.mb_type, quant=self.qp & 63, cbp=mb.cbp,
                             chroma_mode=mb.chroma_mode)
        self.output.macroblock(word, extra, coefficients)

    # NEIGHBOURS

    def neighbour_address(self, x, y, limit):
        """Macroblock address and position inside it for a location relative to the current macroblock."""
        address = self.current.address
        width = self.width
        if y > limit - 1:
            return None, 0, 0
        if x < 0 and y < 0:
            candidate = address - width - 1 if address % width else None
        elif x < 0:
            candidate = address - 1 if address % width else None
        elif x <= limit - 1 and y < 0:
            candidate = address - width
        elif x <= limit - 1:
            return self.current, x, y
        elif y < 0:
            candidate = address - width + 1 if (address + 1) % width else None
        else:
            candidate = None
        if candidate is None or candidate < 0 or candidate not in self.macroblocks:
            return None, 0, 0
        return self.macroblocks[candidate], (x + limit) % limit, (y + limit) % limit

    def luma_count(self, block):
        x, y = luma_position(block)
        counts = []
        for nx, ny in ((x - 1, y), (x, y - 1)):
            mb, wx, wy = self.neighbour_address(nx, ny, 16)
            if mb is None:
                continue
            if mb.kind == SKIP:
                counts.append(0)
            else:
                counts.append(mb.luma_counts[luma_block(wx, wy)])
        return combine_counts(counts)

    def chroma_count(self, component, block):
        x, y = 4 * (block % 2), 4 * (block // 2)
        counts = []
        for nx, ny in ((x - 1, y), (x, y - 1)):
            mb, wx, wy = self.neighbour_address(nx, ny, 8)
            if mb is None:
                continue
            if mb.kind == SKIP:
                counts.append(0)
            else:
                counts.append(mb.chroma_counts[component][2 * (wy // 4) + (wx // 4)])
        return combine_counts(counts)

    # MACROBLOCK LAYER

    def macroblock(self, address):
        reader = self.reader
        mb = self.current
        mb_type = reader.ue()
        mb.mb_type = min(mb_type, 63)
        intra_type = mb_type
        if self.header["slice_type"] == SLICE_P:
            if mb_type > 30:
                raise SyntaxFault("mb_type")
            intra_type = mb_type - 5
        elif mb_type > 25:
            raise SyntaxFault("mb_type")
        mb.intra = intra_type >= 0
        if intra_type == 25:
            raise Unsupported("I_PCM")
        if mb_type in (2, 3, 4) and not mb.intra:
            raise Unsupported("P macroblock type %d" % mb_type)
        # intra_chroma_pred_mode above 3 is not checked, and its two low bits are sent.
        if mb.intra and intra_type == 0:
            mb.kind = I4X4
            self.intra_modes(mb)
            mb.chroma_mode = reader.ue() & 3
        elif mb.intra:
            mb.kind = I16X16
            mb.chroma_mode = reader.ue() & 3
        else:
            mb.kind = INTER
            self.inter_prediction(mb)
        if mb.kind == I16X16:
            mb.cbp = (15 if intra_type >= 13 else 0) | ((intra_type - 1) // 4 % 3) << 4
        else:
            # The block takes code numbers above 47 as pattern 0.
            code = reader.ue()
            mb.cbp = (tables.CBP_INTRA if mb.intra else tables.CBP_INTER)[code] if code <= 47 else 0
        coefficients = [0] * 384
        if mb.cbp or mb.kind == I16X16:
            # mb_qp_delta is not checked. QP_Y is taken into 0 to 51 by one step of 52, which is exact for
            # every delta in range, and kept in 32 bits.
            qp = wrap32(self.qp + reader.se())
            if not 0 <= qp <= 51:
                qp = wrap32(qp + 52 if qp < 0 else qp - 52)
            self.qp = qp
            fault = self.residual(mb, coefficients)
        else:
            fault = False
        if reader.overrun or fault:
            word = header_record(address % self.width, address // self.width, 1, intra=mb.intra,
                                 mb_type=mb.mb_type, quant=self.qp & 63, cbp=mb.cbp,
                                 chroma_mode=mb.chroma_mode if mb.intra else 0, status=STATUS_SYNTAX)
            self.output.macroblock(word)
            raise Truncated("residual fault or read past the end of the unit")
        self.macroblocks[address] = mb
        self.emit(mb, coefficients)

    def intra_modes(self, mb):
        reader = self.reader
        constrained = self.header["constrained_intra_pred"]
        for block in range(16):
            predicted_flag = reader.u(1)
            remaining = 0 if predicted_flag else reader.u(3)
            x, y = luma_position(block)
            neighbours = [self.neighbour_address(x - 1, y, 16), self.neighbour_address(x, y - 1, 16)]
            dc_only = False
            for neighbour, _, _ in neighbours:
                if neighbour is None:
                    dc_only = True
                elif constrained and neighbour.kind in (INTER, SKIP):
                    dc_only = True
            modes = []
            for neighbour, wx, wy in neighbours:
                if dc_only or neighbour.kind != I4X4:
                    modes.append(2)
                else:
                    modes.append(neighbour.modes[luma_block(wx, wy)])
            predicted = min(modes)
            if predicted_flag:
                mb.modes[block] = predicted
            else:
                mb.modes[block] = remaining if remaining < predicted else remaining + 1

    def inter_prediction(self, mb):
        reader = self.reader
        partitions = 1 if mb.mb_type == 0 else 2
        largest = self.header["references"] - 1
        references = []
        for _ in range(partitions):
            reference = reader.te(largest) if largest > 0 else 0
            if reference > largest:
                raise SyntaxFault("ref_idx_l0")
            references.append(reference)
        differences = []
        for _ in range(partitions):
            differences.append((reader.se(), reader.se()))
        for index in range(partitions):
            if partitions == 1:
                predictor = self.predict_vector(0, 0, 16, references[index], None, 0)
                blocks = range(16)
            else:
                predictor = self.predict_vector(0, 8 * index, 16, references[index], "16x8", index)
                blocks = range(8 * index, 8 * index + 8)
            vector = (wrap16(predictor[0] + differences[index][0]), wrap16(predictor[1] + differences[index][1]))
            for block in blocks:
                mb.references[block] = references[index]
                mb.vectors[block] = vector

    def skipped_macroblock(self, address):
        mb = self.current
        mb.kind = SKIP
        mb.skipped = True
        a = self.partition_neighbour(-1, 0)
        b = self.partition_neighbour(0, -1)
        if not a.available or not b.available:
            vector = (0, 0)
        elif a.reference == 0 and a.vector == (0, 0):
            vector = (0, 0)
        elif b.reference == 0 and b.vector == (0, 0):
            vector = (0, 0)
        else:
            vector = self.predict_vector(0, 0, 16, 0, None, 0)
        for block in range(16):
            mb.references[block] = 0
            mb.vectors[block] = vector
        self.macroblocks[address] = mb
        self.emit(mb, None)

    # MOTION VECTOR PREDICTION

    def partition_neighbour(self, x, y):
        mb, wx, wy = self.neighbour_address(x, y, 16)
        if mb is None:
            return Neighbour()
        if mb.intra:
            return Neighbour(True)
        block = luma_block(wx, wy)
        if mb.vectors[block] is None:
            return Neighbour()
        return Neighbour(True, mb.references[block], mb.vectors[block])

    def predict_vector(self, x, y, width, reference, shape, index):
        a = self.partition_neighbour(x - 1, y)
        b = self.partition_neighbour(x, y - 1)
        c = self.partition_neighbour(x + width, y - 1)
        if not c.available:
            c = self.partition_neighbour(x - 1, y - 1)
        if shape == "16x8":
            if index == 0 and b.reference == reference:
                return b.vector
            if index == 1 and a.reference == reference:
                return a.vector
        if not b.available and not c.available and a.available:
            b = a
            c = a
        matches = [n for n in (a, b, c) if n.reference == reference]
        if len(matches) == 1:
            return matches[0].vector
        return tuple(sorted(n.vector[k] for n in (a, b, c))[1] for k in range(2))

    # RESIDUAL

    def residual(self, mb, coefficients):
        """True when the residual holds an invalid code or reads past the end of the unit. The block decodes on
        after either, but the macroblock sends its header alone and ends the unit, so the model stops there."""
        try:
            self.residual_blocks(mb, coefficients)
        except SyntaxFault:
            return True
        return False

    def residual_blocks(self, mb, coefficients):
        luma_pattern = mb.cbp & 15
        chroma_pattern = mb.cbp >> 4
        if mb.kind == I16X16:
            levels, _ = self.residual_block(self.luma_count(0), 0, 15, 16)
            for index in range(16):
                coefficients[16 * index] = levels[index]
        for block in range(16):
            if not luma_pattern & (1 << (block // 4)):
                mb.luma_counts[block] = 0
                continue
            count_context = self.luma_count(block)
            if mb.kind == I16X16:
                levels, total = self.residual_block(count_context, 0, 14, 15)
                coefficients[16 * block + 1:16 * block + 16] = levels
            else:
                levels, total = self.residual_block(count_context, 0, 15, 16)
                coefficients[16 * block:16 * block + 16] = levels
            mb.luma_counts[block] = total
        if chroma_pattern & 3:
            for component in range(2):
                levels, _ = self.residual_block(-1, 0, 3, 4)
                for index in range(4):
                    coefficients[256 + 64 * component + 16 * index] = levels[index]
        for component in range(2):
            for block in range(4):
                if chroma_pattern & 2:
                    levels, total = self.residual_block(self.chroma_count(component, block), 0, 14, 15)
                    start = 256 + 64 * component + 16 * block
                    coefficients[start + 1:start + 16] = levels
                    mb.chroma_counts[component][block] = total

    def code(self, table, invalid_length):
        """A CAVLC code. The block takes an invalid one as invalid_length bits, so one that reaches past the
        end of the unit counts as a read past the end."""
        reader = self.reader
        try:
            return reader.vlc(table)
        except SyntaxFault:
            if reader.pos + table.lengths[-1] > reader.size:
                reader.pos += invalid_length
                reader.overrun = True
            raise

    def residual_block(self, count_context, start, end, largest):
        reader = self.reader
        levels = [0] * largest
        total, ones = self.code(tables.coeff_token_table(count_context), 16)
        if total > largest:
            raise SyntaxFault("TotalCoeff beyond the block")
        if total == 0:
            return levels, 0
        values = []
        suffix_length = 1 if total > 10 and ones < 3 else 0
        for index in range(total):
            if index < ones:
                values.append(-1 if reader.u(1) else 1)
                continue
            prefix = 0
            while reader.u(1) == 0:
                prefix += 1
                if prefix > 19 or reader.overrun:
                    raise SyntaxFault("level_prefix above 19")
            code = min(15, prefix) << suffix_length
            if suffix_length > 0 or prefix >= 14:
                if prefix == 14 and suffix_length == 0:
                    size = 4
                elif prefix >= 15:
                    size = prefix - 3
                else:
                    size = suffix_length
                if size:
                    code += reader.u(size)
            if prefix >= 15 and suffix_length == 0:
                code += 15
            if prefix >= 16:
                code += (1 << (prefix - 3)) - 4096
            if index == ones and ones < 3:
                code += 2
            value = (code + 2) >> 1 if code % 2 == 0 else (-code - 1) >> 1
            if not -0x8000 <= value <= 0x7FFF:
                raise SyntaxFault("level beyond 16 bits")
            values.append(value)
            if suffix_length == 0:
                suffix_length = 1
            if abs(value) > (3 << (suffix_length - 1)) and suffix_length < 6:
                suffix_length += 1
        if total < end - start + 1:
            if largest == 4:
                zeros = self.code(tables.CHROMA_DC_ZEROS[total - 1], 0)
            else:
                zeros = self.code(tables.TOTAL_ZEROS[total - 1], 0)
        else:
            zeros = 0
        if total + zeros > end - start + 1:
            raise SyntaxFault("total_zeros beyond the block")
        runs = []
        for _ in range(total - 1):
            if zeros > 0:
                run = self.code(tables.RUN_BEFORE[min(zeros, 7) - 1], 0)
                if run > zeros:
                    raise SyntaxFault("run_before")
            else:
                run = 0
            runs.append(run)
            zeros -= run
        runs.append(zeros)
        position = -1
        for index in range(total - 1, -1, -1):
            position += runs[index] + 1
            levels[start + position] = values[index]
        return levels, total


def combine_counts(counts):
    if len(counts) == 2:
        return (counts[0] + counts[1] + 1) >> 1
    if counts:
        return counts[0]
    return 0
