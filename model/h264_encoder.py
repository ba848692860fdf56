from . import h264_tables as tables
from .bitstream import BitWriter
from .outputs import header_record, intra_record, vector_record
from .h264 import slice_parameter_record

SLICE_P = 0
SLICE_I = 2


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# The encoder keeps its own picture-wide grids of 4x4 blocks and finds neighbours by sample position,
# so that its context handling is independent of the decoder's address arithmetic.

class Grid:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        cells = width * 4 * height * 4
        self.mb_slice = [-1] * (width * height)
        self.mb_kind = [None] * (width * height)
        self.count = [0] * cells
        self.mode = [2] * cells
        self.reference = [-1] * cells
        self.vector = [None] * cells
        self.chroma_count = [[0] * (width * height * 4), [0] * (width * height * 4)]

    def cell(self, gx, gy):
        return gy * self.width * 4 + gx

    def mb_of_cell(self, gx, gy, scale):
        if gx < 0 or gy < 0 or gx >= self.width * scale or gy >= self.height * scale:
            return None
        return (gy // scale) * self.width + gx // scale

    def available(self, gx, gy, slice_id, scale=4):
        mb = self.mb_of_cell(gx, gy, scale)
        return mb is not None and self.mb_slice[mb] == slice_id


def luma_cell(block):
    x = 2 * ((block // 4) % 2) + ((block % 4) % 2)
    y = 2 * ((block // 4) // 2) + ((block % 4) // 2)
    return x, y


# LEVEL CODING

def level_fields(code, suffix_length, allow_long):
    """Return (level_prefix, suffix bits, suffix size) for a levelCode."""
    if suffix_length == 0:
        if code < 14:
            return code, 0, 0
        if code < 30:
            return 14, code - 14, 4
        rest = code - 30
    else:
        if code < (15 << suffix_length):
            return code >> suffix_length, code & ((1 << suffix_length) - 1), suffix_length
        rest = code - (15 << suffix_length)
    if rest < 4096:
        return 15, rest, 12
    if not allow_long:
        return None
    prefix = 16
    while rest >= (1 << (prefix - 2)) - 4096:
        prefix += 1
    if prefix > 19:
        return None
    return prefix, rest - ((1 << (prefix - 3)) - 4096), prefix - 3


def level_fits(values, ones, allow_long):
    """Check that every level of a block (highest frequency first) has a code."""
    suffix_length = 1 if len(values) > 10 and ones < 3 else 0
    for index, value in enumerate(values):
        if index < ones:
            continue
        if not -0x8000 <= value <= 0x7FFF:
            return False
        code = 2 * value - 2 if value > 0 else -2 * value - 1
        if index == ones and ones < 3:
            code -= 2
        if level_fields(code, suffix_length, allow_long) is None:
            return False
        if suffix_length == 0:
            suffix_length = 1
        if abs(value) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1
    return True


def write_block(writer, levels, count_context, allow_long):
    """CAVLC residual block, returning TotalCoeff."""
    positions = [index for index, value in enumerate(levels) if value]
    total = len(positions)
    values = [levels[index] for index in reversed(positions)]
    ones = 0
    for value in values:
        if abs(value) != 1 or ones == 3:
            break
        ones += 1
    if count_context == -1:
        table = tables.CHROMA_DC_TOKEN
    else:
        table = tables.coeff_token_table(count_context)
    writer.code(table, (total, ones))
    if total == 0:
        return 0
    suffix_length = 1 if total > 10 and ones < 3 else 0
    for index, value in enumerate(values):
        if index < ones:
            writer.u(1, 1 if value < 0 else 0)
            continue
        code = 2 * value - 2 if value > 0 else -2 * value - 1
        if index == ones and ones < 3:
            code -= 2
        fields = level_fields(code, suffix_length, allow_long)
        if fields is None or not -0x8000 <= value <= 0x7FFF:
            raise ValueError("level %d has no code" % value)
        prefix, suffix, size = fields
        writer.u(prefix, 0)
        writer.u(1, 1)
        writer.u(size, suffix)
        if suffix_length == 0:
            suffix_length = 1
        if abs(value) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1
    zeros = positions[-1] + 1 - total
    if total < len(levels):
        if len(levels) == 4:
            writer.code(tables.CHROMA_DC_ZEROS[total - 1], zeros)
        else:
            writer.code(tables.TOTAL_ZEROS[total - 1], zeros)
    descending = list(reversed(positions))
    for index in range(total - 1):
        if zeros == 0:
            break
        run = descending[index] - descending[index + 1] - 1
        writer.code(tables.RUN_BEFORE[min(zeros, 7) - 1], run)
        zeros -= run
    return total


def count_of(values):
    return sum(1 for value in values if value)


# MACROBLOCK DECISIONS

class MacroblockPlan:
    """Syntax decisions for one macroblock, chosen by the case before encoding."""

    def __init__(self, kind, **fields):
        self.kind = kind            # I4x4, I16x16, P16x16, P16x8, P8x16, skip
        self.fields = fields


class H264Encoder:
    def __init__(self, rng, expect):
        self.rng = rng
        self.expect = expect
        self.units = []
        self.sps = {}
        self.pps = {}
        self.grid = None
        self.slice_id = 0
        self.mb_bits = []

    # PARAMETER SETS

    def nal(self, writer, nal_ref_idc, nal_type):
        head = (nal_ref_idc << 5) | nal_type
        data = bytes([head]) + writer.tobytes()
        self.units.append(data)
        return data

    def sequence_parameter_set(self, identifier=0, profile=77, level=62, width=60, height=5,
                               log2_max_frame_num=4, poc_type=0, log2_max_poc_lsb=6, extra_high=False):
        writer = BitWriter()
        writer.u(8, profile)
        writer.u(8, 0)
        writer.u(8, level)
        writer.ue(identifier)
        if profile in (100, 110, 122, 244):
            writer.ue(1)
            writer.ue(0)
            writer.ue(0)
            writer.u(1, 0)
            writer.u(1, 1 if extra_high else 0)
            if extra_high:
                for index in range(8):
                    present = self.rng.random() < 0.5
                    writer.u(1, present)
                    if present:
                        last = 8
                        following = 8
                        for _ in range(16 if index < 6 else 64):
                            if following:
                                delta = self.rng.randint(-8, 8)
                                writer.se(delta)
                                following = (last + delta + 256) % 256
                            last = following if following else last
        writer.ue(log2_max_frame_num - 4)
        writer.ue(poc_type)
        if poc_type == 0:
            writer.ue(log2_max_poc_lsb - 4)
        elif poc_type == 1:
            writer.u(1, 0)
            writer.se(self.rng.randint(-3, 3))
            writer.se(self.rng.randint(-3, 3))
            cycle = self.rng.randint(0, 3)
            writer.ue(cycle)
            for _ in range(cycle):
                writer.se(self.rng.randint(-4, 4))
        writer.ue(4)
        writer.u(1, 0)
        writer.ue(width - 1)
        writer.ue(height - 1)
        writer.u(1, 1)
        writer.u(1, 1)
        cropping = self.rng.random() < 0.5
        writer.u(1, cropping)
        if cropping:
            for value in (0, self.rng.randint(0, 3), 0, self.rng.randint(0, 3)):
                writer.ue(value)
        writer.u(1, 0)
        writer.trailing_bits()
        self.sps[identifier] = dict(profile=profile, width=width, height=height,
                                    log2_max_frame_num=log2_max_frame_num, poc_type=poc_type,
                                    log2_max_poc_lsb=log2_max_poc_lsb)
        self.expect.unit_end(0, self.nal(writer, 3, 7), 0)

    def picture_parameter_set(self, identifier=0, sps=0, references=1, init_qp=26, constrained=0,
                              deblocking=1, extension=False, bottom_field_poc=0):
        writer = BitWriter()
        writer.ue(identifier)
        writer.ue(sps)
        writer.u(1, 0)
        writer.u(1, bottom_field_poc)
        writer.ue(0)
        writer.ue(references - 1)
        writer.ue(0)
        writer.u(1, 0)
        writer.u(2, 0)
        writer.se(init_qp - 26)
        writer.se(0)
        chroma_offset = self.rng.randint(-2, 2)
        writer.se(chroma_offset)
        writer.u(1, deblocking)
        writer.u(1, constrained)
        writer.u(1, 0)
        second_chroma_offset = chroma_offset
        if extension:
            writer.u(1, 0)
            writer.u(1, 0)
            second_chroma_offset = self.rng.randint(-2, 2)
            writer.se(second_chroma_offset)
        writer.trailing_bits()
        self.pps[identifier] = dict(sps=sps, references=references, init_qp=init_qp, constrained=constrained,
                                    deblocking=deblocking, bottom_field_poc=bottom_field_poc,
                                    chroma_offset=chroma_offset, second_chroma_offset=second_chroma_offset)
        self.expect.unit_end(0, self.nal(writer, 3, 8), 0)

    def new_picture(self, pps=0):
        sps = self.sps[self.pps[pps]["sps"]]
        self.grid = Grid(sps["width"], sps["height"])

    # SLICE

    def slice(self, plans, first_mb, slice_type, pps=0, idr=False, frame_num=0, qp=None, references=None,
              nal_ref_idc=2, trailing_skips=0, garbage_after=None):
        """Encode one slice; plans holds one MacroblockPlan per macroblock in order, skips included."""
        rng = self.rng
        pps_set = self.pps[pps]
        sps = self.sps[pps_set["sps"]]
        self.slice_id += 1
        writer = BitWriter()
        writer.ue(first_mb)
        writer.ue(slice_type + (5 if rng.random() < 0.5 else 0))
        writer.ue(pps)
        header = dict(slice_type=slice_type, nal_ref_idc=nal_ref_idc, idr=1 if idr else 0, pps_id=pps,
                      width=sps["width"], height=sps["height"], constrained_intra_pred=pps_set["constrained"],
                      chroma_offset=pps_set["chroma_offset"],
                      second_chroma_offset=pps_set["second_chroma_offset"], no_output=0,
                      log2_max_frame_num=sps["log2_max_frame_num"], max_num_ref_frames=4, poc_lsb=0,
                      idr_pic_id=0, deblocking_idc=0, alpha=0, beta=0)
        header["frame_num"] = frame_num % (1 << sps["log2_max_frame_num"])
        writer.u(sps["log2_max_frame_num"], header["frame_num"])
        if idr:
            header["idr_pic_id"] = rng.randint(0, 3)
            writer.ue(header["idr_pic_id"])
        if sps["poc_type"] == 0:
            header["poc_lsb"] = rng.randrange(1 << sps["log2_max_poc_lsb"])
            writer.u(sps["log2_max_poc_lsb"], header["poc_lsb"])
            if pps_set["bottom_field_poc"]:
                writer.se(rng.randint(-2, 2))
        elif sps["poc_type"] == 1:
            writer.se(rng.randint(-2, 2))
            if pps_set["bottom_field_poc"]:
                writer.se(rng.randint(-2, 2))
        active = pps_set["references"]
        if slice_type == SLICE_P:
            override = references is not None and references != active
            writer.u(1, override)
            if override:
                active = references
                writer.ue(active - 1)
            writer.u(1, 0)          # ref_pic_list_modification_flag_l0
        if nal_ref_idc:
            if idr:
                writer.u(1, 0)      # no_output_of_prior_pics_flag
                writer.u(1, 0)
            else:
                writer.u(1, 0)      # adaptive_ref_pic_marking_mode_flag
        if qp is None:
            qp = pps_set["init_qp"]
        writer.se(qp - pps_set["init_qp"])
        if pps_set["deblocking"]:
            disable = rng.randint(0, 2)
            header["deblocking_idc"] = disable
            writer.ue(disable)
            if disable != 1:
                header["alpha"] = rng.randint(-6, 6)
                header["beta"] = rng.randint(-6, 6)
                writer.se(header["alpha"])
                writer.se(header["beta"])
        header["references"] = active
        self.expect.parameters(slice_parameter_record(header))
        header_bits = len(writer)
        state = SliceState(self, writer, slice_type, first_mb, qp, active, pps_set["constrained"],
                           sps["profile"] >= 100)
        count, status = state.encode(plans, trailing_skips)
        if garbage_after:
            for _ in range(garbage_after):
                writer.u(8, rng.randrange(256))
        writer.trailing_bits()
        head = self.nal(writer, nal_ref_idc, 5 if idr else 1)
        self.expect.unit_end(status, head, count)
        self.mb_bits.extend(state.mb_bits)
        return header_bits, len(writer)


class SliceState:
    def __init__(self, encoder, writer, slice_type, first_mb, qp, references, constrained, allow_long):
        self.encoder = encoder
        self.grid = encoder.grid
        self.rng = encoder.rng
        self.expect = encoder.expect
        self.writer = writer
        self.slice_type = slice_type
        self.address = first_mb
        self.qp = qp
        self.references = references
        self.constrained = constrained
        self.allow_long = allow_long
        self.slice_id = encoder.slice_id
        self.mb_bits = []

    def encode(self, plans, trailing_skips):
        writer = self.writer
        skips = 0
        count = 0
        for plan in plans:
            if plan.kind == "skip":
                self.skip_macroblock()
                skips += 1
                count += 1
                continue
            start = len(writer)
            if self.slice_type == SLICE_P:
                writer.ue(skips)
            skips = 0
            if plan.kind == "P8x16":
                self.unsupported_macroblock(plan)
                return count, 1
            self.macroblock(plan)
            count += 1
            self.mb_bits.append(len(writer) - start)
        if skips:
            writer.ue(skips)
        return count, 0

    # NEIGHBOURS

    def mb_position(self):
        width = self.grid.width
        return self.address % width, self.address // width

    def usable(self, gx, gy, scale=4):
        """Neighbouring samples usable for intra prediction."""
        grid = self.grid
        if not grid.available(gx, gy, self.slice_id, scale):
            return False
        mb = grid.mb_of_cell(gx, gy, scale)
        return not (self.constrained and grid.mb_kind[mb] in ("P", "skip"))

    def count_context(self, gx, gy, counts, scale):
        found = []
        for nx, ny in ((gx - 1, gy), (gx, gy - 1)):
            if self.grid.available(nx, ny, self.slice_id, scale):
                mb = self.grid.mb_of_cell(nx, ny, scale)
                if self.grid.mb_kind[mb] == "skip":
                    found.append(0)
                else:
                    found.append(counts[ny * self.grid.width * scale + nx])
        if len(found) == 2:
            return (found[0] + found[1] + 1) >> 1
        return found[0] if found else 0

    def motion_neighbour(self, gx, gy):
        grid = self.grid
        if not grid.available(gx, gy, self.slice_id):
            return False, -1, (0, 0)
        mb = grid.mb_of_cell(gx, gy, 4)
        if grid.mb_kind[mb] in ("I4x4", "I16x16"):
            return True, -1, (0, 0)
        cell = grid.cell(gx, gy)
        if grid.vector[cell] is None:
            return False, -1, (0, 0)
        return True, grid.reference[cell], grid.vector[cell]

    def predictor(self, gx, gy, cells_wide, reference, lower=None):
        a = self.motion_neighbour(gx - 1, gy)
        b = self.motion_neighbour(gx, gy - 1)
        c = self.motion_neighbour(gx + cells_wide, gy - 1)
        if not c[0]:
            c = self.motion_neighbour(gx - 1, gy - 1)
        if lower is False and b[1] == reference:
            return b[2]
        if lower is True and a[1] == reference:
            return a[2]
        if not b[0] and not c[0] and a[0]:
            b = c = a
        same = [n for n in (a, b, c) if n[1] == reference]
        if len(same) == 1:
            return same[0][2]
        xs = sorted(n[2][0] for n in (a, b, c))
        ys = sorted(n[2][1] for n in (a, b, c))
        return xs[1], ys[1]

    # MACROBLOCKS

    def begin(self, kind):
        grid = self.grid
        mb = self.address
        grid.mb_slice[mb] = self.slice_id
        grid.mb_kind[mb] = kind
        mx, my = self.mb_position()
        for y in range(4):
            for x in range(4):
                cell = grid.cell(mx * 4 + x, my * 4 + y)
                grid.count[cell] = 0
                grid.mode[cell] = 2
                grid.reference[cell] = -1
                grid.vector[cell] = None
        for component in range(2):
            for y in range(2):
                for x in range(2):
                    grid.chroma_count[component][(my * 2 + y) * grid.width * 2 + mx * 2 + x] = 0
        return mx, my

    def skip_macroblock(self):
        grid = self.grid
        mx, my = self.begin("skip")
        gx, gy = mx * 4, my * 4
        a = self.motion_neighbour(gx - 1, gy)
        b = self.motion_neighbour(gx, gy - 1)
        if not a[0] or not b[0]:
            vector = (0, 0)
        elif a[1] == 0 and a[2] == (0, 0):
            vector = (0, 0)
        elif b[1] == 0 and b[2] == (0, 0):
            vector = (0, 0)
        else:
            vector = self.predictor(gx, gy, 4, 0)
        self.set_motion(gx, gy, 4, 4, 0, vector)
        self.expect.macroblock(header_record(mx, my, 1, skipped=1, quant=self.qp),
                               [vector_record(0, 0, vector[0], vector[1])])
        self.address += 1

    def set_motion(self, gx, gy, wide, high, reference, vector):
        grid = self.grid
        for y in range(high):
            for x in range(wide):
                cell = grid.cell(gx + x, gy + y)
                grid.reference[cell] = reference
                grid.vector[cell] = vector

    def unsupported_macroblock(self, plan):
        """P_L0_L0_8x16: written in full, the decoder stops at its mb_type."""
        writer = self.writer
        mx, my = self.mb_position()
        writer.ue(2)
        for _ in range(2):
            if self.references > 1:
                writer.te(self.references - 1, self.rng.randrange(self.references))
        for _ in range(4):
            writer.se(self.rng.randint(-64, 64))
        writer.ue(0)
        self.expect.macroblock(header_record(mx, my, 1, mb_type=2, quant=self.qp, status=1))

    def macroblock(self, plan):
        writer = self.writer
        rng = self.rng
        fields = plan.fields
        kind = plan.kind
        intra = kind in ("I4x4", "I16x16")
        mx, my = self.begin(kind if intra else "P")
        gx0, gy0 = mx * 4, my * 4
        offset = 5 if self.slice_type == SLICE_P and intra else 0
        extra = []
        chroma_mode = 0
        left = self.usable(gx0 - 1, gy0)
        top = self.usable(gx0, gy0 - 1)
        corner = self.usable(gx0 - 1, gy0 - 1)

        # TYPE AND PREDICTION
        if kind == "I16x16":
            allowed = [2] + ([0] if top else []) + ([1] if left else []) + ([3] if top and left and corner else [])
            prediction = fields.get("prediction")
            if prediction not in allowed:
                prediction = rng.choice(allowed)
            luma = fields["luma"]
            chroma_pattern = fields["chroma_pattern"]
            luma_coded = any(count_of(block[1:]) for block in luma)
            mb_type = 1 + prediction + 4 * chroma_pattern + (12 if luma_coded else 0)
            cbp = (15 if luma_coded else 0) | chroma_pattern << 4
            writer.ue(mb_type + offset)
        elif kind == "I4x4":
            mb_type = 0
            writer.ue(offset)
            modes = []
            for block in range(16):
                x, y = luma_cell(block)
                gx, gy = gx0 + x, gy0 + y
                modes.append(self.intra_mode(gx, gy, fields.get("keep", 0.5)))
            extra.append(intra_record(modes))
            cbp = fields["cbp"]
        else:
            mb_type = 0 if kind == "P16x16" else 1
            writer.ue(mb_type)
            cbp = fields["cbp"]
            partitions = fields["partitions"]
            if self.references > 1:
                for reference, _ in partitions:
                    writer.te(self.references - 1, reference)
            for index, (reference, target) in enumerate(partitions):
                gy = gy0 + 2 * index
                high = 4 if kind == "P16x16" else 2
                lower = None if kind == "P16x16" else index == 1
                predicted = self.predictor(gx0, gy, 4, reference, lower)
                vector = target(predicted) if callable(target) else target
                vector = (wrap16(vector[0]), wrap16(vector[1]))
                writer.se(vector[0] - predicted[0])
                writer.se(vector[1] - predicted[1])
                self.set_motion(gx0, gy, 4, high, reference, vector)
                extra.append(vector_record(index, reference, vector[0], vector[1]))
        if intra:
            allowed = [0] + ([1] if left else []) + ([2] if top else []) + ([3] if top and left and corner else [])
            chroma_mode = fields.get("chroma_mode")
            if chroma_mode not in allowed:
                chroma_mode = rng.choice(allowed)
            writer.ue(chroma_mode)

        # PATTERN AND QUANTISER
        if kind != "I16x16":
            table = tables.CBP_INTRA_CODE if intra else tables.CBP_INTER_CODE
            writer.ue(table[cbp])
        if cbp or kind == "I16x16":
            delta = fields.get("qp_delta", 0)
            writer.se(delta)
            self.qp = (self.qp + delta + 52) % 52

        # RESIDUAL
        coefficients = [0] * 384
        if cbp or kind == "I16x16":
            self.residual(kind, cbp, fields, coefficients)
        self.expect.macroblock(
            header_record(mx, my, 1, intra=intra, mb_type=mb_type + offset, quant=self.qp, cbp=cbp,
                          chroma_mode=chroma_mode), extra, coefficients)
        self.address += 1

    def intra_mode(self, gx, gy, keep):
        grid = self.grid
        rng = self.rng
        left = self.usable(gx - 1, gy)
        top = self.usable(gx, gy - 1)
        corner = self.usable(gx - 1, gy - 1)
        allowed = [2]
        if top:
            allowed += [0, 3, 7]
        if left:
            allowed += [1, 8]
        if top and left and corner:
            allowed += [4, 5, 6]
        if left and top:
            neighbours = []
            for nx, ny in ((gx - 1, gy), (gx, gy - 1)):
                mb = grid.mb_of_cell(nx, ny, 4)
                neighbours.append(grid.mode[grid.cell(nx, ny)] if grid.mb_kind[mb] == "I4x4" else 2)
            predicted = min(neighbours)
        else:
            predicted = 2
        if predicted in allowed and rng.random() < keep:
            mode = predicted
        else:
            mode = rng.choice(allowed)
        if mode == predicted:
            self.writer.u(1, 1)
        else:
            self.writer.u(1, 0)
            self.writer.u(3, mode if mode < predicted else mode - 1)
        grid.mode[grid.cell(gx, gy)] = mode
        return mode

    def residual(self, kind, cbp, fields, coefficients):
        grid = self.grid
        writer = self.writer
        mx, my = self.mb_position()
        gx0, gy0 = mx * 4, my * 4
        luma = fields["luma"]
        chroma_dc = fields["chroma_dc"]
        chroma_ac = fields["chroma_ac"]
        if kind == "I16x16":
            dc = [luma[block][0] for block in range(16)]
            write_block(writer, dc, self.count_context(gx0, gy0, grid.count, 4), self.allow_long)
            for block in range(16):
                coefficients[16 * block] = dc[block]
        for block in range(16):
            x, y = luma_cell(block)
            cell = grid.cell(gx0 + x, gy0 + y)
            if not cbp & (1 << (block // 4)):
                continue
            context = self.count_context(gx0 + x, gy0 + y, grid.count, 4)
            if kind == "I16x16":
                levels = luma[block][1:]
                coefficients[16 * block + 1:16 * block + 16] = levels
            else:
                levels = luma[block]
                coefficients[16 * block:16 * block + 16] = levels
            grid.count[cell] = write_block(writer, levels, context, self.allow_long)
        chroma_pattern = cbp >> 4
        if chroma_pattern:
            for component in range(2):
                write_block(writer, chroma_dc[component], -1, self.allow_long)
                for block in range(4):
                    coefficients[256 + 64 * component + 16 * block] = chroma_dc[component][block]
        if chroma_pattern == 2:
            counts = grid.chroma_count
            for component in range(2):
                for block in range(4):
                    cx, cy = mx * 2 + block % 2, my * 2 + block // 2
                    context = self.count_context(cx, cy, counts[component], 2)
                    levels = chroma_ac[component][block]
                    start = 256 + 64 * component + 16 * block
                    coefficients[start + 1:start + 16] = levels
                    counts[component][cy * grid.width * 2 + cx] = write_block(writer, levels, context,
                                                                             self.allow_long)
