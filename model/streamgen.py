import argparse
import copy
import os
import random
import sys

from . import damage
from . import h264_plans as plans
from . import h264_tables as tables
from .bitstream import BitWriter, CodeTable
from .decode import decode_units
from .h264_encoder import H264Encoder, SLICE_I, SLICE_P, level_fields
from .mpeg2_encoder import Mpeg2Encoder, Mpeg2Macroblock, start_code
from .h264_tables import CBP_INTRA
from .outputs import Output, header_record, vector_record, stream_beats, stream_lines, coef_lines, record_lines

CASES = {}
# Cases with no video syntax for the model to decode: the field-rate streams and the microcode case.
PROGRAM_CASES = ("fl_rate", "eg_rate", "vlc_rate", "microcode", "loop_counts", "commit_word", "held_headers",
                 "held_headers_mpeg2")
GENERATOR = "python3 -m model.streamgen --all"


def case(name, seed):
    def register(function):
        CASES[name] = (function, seed)
        return function
    return register


class CaseResult:
    def __init__(self, stream_format, units, expect, info=None, extra_files=None, outputs=True, values=None,
                 rule=None):
        self.values = values
        self.rule = rule
        self.stream_format = stream_format
        self.units = units
        self.expect = expect
        self.info = info or []
        self.extra_files = extra_files or {}
        self.outputs = outputs


# H.264 CASES

def split(total, parts, rng):
    cuts = sorted(rng.sample(range(1, total), parts - 1))
    bounds = [0] + cuts + [total]
    return [(bounds[index], bounds[index + 1]) for index in range(parts)]


@case("workload", 1001)
def workload(rng):
    expect = Output()
    encoder = H264Encoder(rng, expect)
    width, height = 60, 5
    encoder.sequence_parameter_set(profile=100, level=62, width=width, height=height, poc_type=0)
    encoder.picture_parameter_set(init_qp=30, extension=True)
    encoder.new_picture()
    density = plans.Density(block=0.33, counts=(1, 1, 1, 2, 2, 3), ones=0.8, large=0.02, huge=0.002,
                            chroma=0.3, chroma_ac=0.3, qp_delta=0.05, keep=0.75)
    for start, end in split(width * height, 3, rng):
        macroblocks = []
        for _ in range(start, end):
            if rng.random() < 0.92:
                macroblocks.append(plans.intra4x4(rng, density))
            else:
                macroblocks.append(plans.intra16x16(rng, density))
        encoder.slice(macroblocks, start, SLICE_I, idr=True, nal_ref_idc=3, qp=28 + rng.randint(-2, 2))
    bits = encoder.mb_bits
    info = [("mb_bits_mean", "%.1f" % (sum(bits) / len(bits))), ("mb_bits_min", min(bits)),
            ("mb_bits_max", max(bits))]
    return CaseResult("h264", encoder.units, expect, info)


def vector_target(rng, references, large=0.2):
    """Reference index and a vector rule for one inter partition."""
    reference = 0 if rng.random() < 0.5 else rng.randrange(references)
    draw = rng.random()
    if draw < 0.25:
        return reference, lambda predicted: predicted
    if draw < 0.35:
        return reference, (0, 0)
    if draw < 1.0 - large:
        dx, dy = rng.randint(-40, 40), rng.randint(-24, 24)
        return reference, lambda predicted: clamp_vector(predicted, (predicted[0] + dx, predicted[1] + dy))
    target = (rng.choice([rng.randint(-32768, -8193), rng.randint(8192, 32767), rng.randint(-32768, 32767)]),
              rng.randint(-8192, 8191))
    return reference, lambda predicted: clamp_vector(predicted, target)


def clamp_vector(predicted, target):
    """Keep the vector in 16 bits and its difference within the range that mvd_l0 allows."""
    result = []
    for component, limit in zip(range(2), (32767, 8191)):
        value = max(-limit - 1, min(limit, target[component]))
        value = max(predicted[component] - 32768, min(predicted[component] + 32767, value))
        result.append(value)
    return tuple(result)


def p_macroblock(rng, density, references, intra=0.1, split=0.3, mode=plans.SMALL):
    draw = rng.random()
    if draw < intra / 2:
        return plans.intra4x4(rng, density, mode)
    if draw < intra:
        return plans.intra16x16(rng, density, mode)
    if rng.random() < split:
        return plans.inter(rng, density, "16x8", [vector_target(rng, references), vector_target(rng, references)],
                           mode)
    return plans.inter(rng, density, "16x16", [vector_target(rng, references)], mode)


@case("h264_p", 1002)
def h264_p(rng):
    expect = Output()
    encoder = H264Encoder(rng, expect)
    width, height = 480, 2
    encoder.sequence_parameter_set(profile=77, level=62, width=width, height=height, poc_type=2,
                                   log2_max_frame_num=5)
    encoder.picture_parameter_set(identifier=0, references=4, init_qp=32)
    encoder.picture_parameter_set(identifier=1, references=2, init_qp=40, constrained=1, deblocking=0)
    density = plans.Density(block=0.25, counts=(1, 1, 2, 3, 5), ones=0.7, large=0.05, chroma=0.3,
                            chroma_ac=0.3, qp_delta=0.15, keep=0.6)

    # IDR picture, one short I slice
    encoder.new_picture()
    macroblocks = [plans.intra4x4(rng, density) if rng.random() < 0.7 else plans.intra16x16(rng, density)
                   for _ in range(12)]
    encoder.slice(macroblocks, 0, SLICE_I, idr=True, nal_ref_idc=3, qp=30)

    # P picture: slices across both rows, dense near the row ends; the second and third start in column 31
    # of a 32-column group of the upper vector bits
    encoder.new_picture()
    coded_near = set(range(0, 30)) | set(range(180, 200)) | set(range(405, 425)) | set(range(440, 520))
    coded_near |= set(range(930, 960))

    def p_plans(first, last, references, skip_far=0.97, skip_near=0.3):
        result = []
        for address in range(first, last):
            near = address in coded_near
            if rng.random() < (skip_near if near else skip_far):
                result.append(plans.skip())
            else:
                result.append(p_macroblock(rng, density, references))
        return result

    encoder.slice(p_plans(0, 191, 4), 0, SLICE_P, pps=0, frame_num=1, qp=30)
    encoder.slice(p_plans(191, 415, 2), 191, SLICE_P, pps=1, frame_num=1, qp=44, references=2, nal_ref_idc=0)
    tail = p_plans(415, 958, 4)
    # last column of both rows, where C is outside the picture and D stands in
    tail[479 - 415] = plans.inter(rng, density, "16x16", [vector_target(rng, 4, large=0.5)])
    tail[478 - 415] = plans.inter(rng, density, "16x8", [vector_target(rng, 4), vector_target(rng, 4)])
    tail.append(plans.inter(rng, density, "16x8", [(0, (1234, -567)), vector_target(rng, 4)]))
    tail.append(plans.inter(rng, density, "16x16", [vector_target(rng, 4, large=1.0)]))
    encoder.slice(tail, 415, SLICE_P, pps=0, frame_num=1, qp=26)

    # next P picture: one reference, then an unsupported partition that ends the unit
    encoder.new_picture()
    last = [p_macroblock(rng, density, 1) for _ in range(6)] + [plans.skip(), plans.skip()]
    last += [plans.MacroblockPlan("P8x16")] + [p_macroblock(rng, density, 1) for _ in range(3)]
    encoder.slice(last, 0, SLICE_P, pps=0, frame_num=2, qp=36, references=1, garbage_after=8)
    skipped = sum(1 for _, word in expect.records if word >> 92 == 1 and (word >> 72) & 1)
    return CaseResult("h264", encoder.units, expect, [("skipped", skipped)])


@case("dc_after_dense", 1003)
def dc_after_dense(rng):
    expect = Output()
    encoder = H264Encoder(rng, expect)
    encoder.sequence_parameter_set(profile=100, level=62, width=8, height=2, poc_type=1)
    encoder.picture_parameter_set(references=2, init_qp=24)
    density = plans.Density(ones=0.5, large=0.05, huge=0.01)
    dc_only = lambda: plans.intra16x16(rng, density, plans.DC_ONLY, dc_count=16)

    # dense, any, DC only: the DC-only macroblock lands in the dense one's store half
    encoder.new_picture()
    row = [plans.intra4x4(rng, density, plans.DENSE), plans.intra4x4(rng, density), dc_only(),
           plans.intra16x16(rng, density, plans.DENSE), plans.intra16x16(rng, density), dc_only(),
           plans.intra4x4(rng, density, plans.DENSE), dc_only()]
    encoder.slice(row, 0, SLICE_I, idr=True, nal_ref_idc=3)

    encoder.new_picture()
    dense_inter = lambda: plans.inter(rng, density, "16x16", [vector_target(rng, 2)], plans.DENSE)
    small_inter = lambda: plans.inter(rng, density, "16x8", [vector_target(rng, 2), vector_target(rng, 2)])
    row = [dense_inter(), small_inter(), dc_only(), dense_inter(), plans.skip(), small_inter(), dc_only(),
           dense_inter(), plans.skip(), dc_only(), dense_inter(), plans.skip(), plans.skip(), dc_only()]
    encoder.slice(row, 0, SLICE_P, frame_num=1)
    return CaseResult("h264", encoder.units, expect)


@case("drain", 1004)
def drain(rng):
    # P_L0_16x16 macroblocks with a zero vector difference and no residual take five bits each, so they
    # parse in far fewer cycles than their 48 beats take to drain, even at eight lanes.
    expect = Output()
    encoder = H264Encoder(rng, expect)
    width, height = 20, 6
    encoder.sequence_parameter_set(profile=66, level=62, width=width, height=height, poc_type=2)
    encoder.picture_parameter_set(init_qp=28, deblocking=0)
    density = plans.Density(block=0.0, chroma=0.0, empty_pattern=0.0, qp_delta=0.0)
    encoder.new_picture()
    encoder.slice([plans.intra16x16(rng, density)], 0, SLICE_I, idr=True, nal_ref_idc=3)
    encoder.new_picture()
    macroblocks = [plans.inter(rng, density, "16x16", [(0, (0, 0))]) for _ in range(width * height)]
    encoder.slice(macroblocks, 0, SLICE_P, frame_num=1)
    bits = encoder.mb_bits
    return CaseResult("h264", encoder.units, expect, [("mb_bits_mean", "%.1f" % (sum(bits) / len(bits)))])


@case("cavlc", 1006)
def cavlc(rng):
    # Every pair of TotalCoeff and total_zeros of 4x4 luma blocks, of chroma AC blocks and of chroma DC, in
    # intra 4x4 macroblocks whose blocks are all coded, so nC also takes every range.
    expect = Output()
    encoder = H264Encoder(rng, expect)
    width, height = 8, 2
    encoder.sequence_parameter_set(profile=77, level=62, width=width, height=height, poc_type=2)
    encoder.picture_parameter_set(init_qp=28)
    density = plans.Density(ones=0.5, large=0.1)

    def pairs(size):
        result = [(total, zeros) for total in range(1, size + 1) for zeros in range(size - total + 1)]
        rng.shuffle(result)
        return result

    def levels_of(size, total, zeros):
        last = total + zeros - 1
        positions = rng.sample(range(last), total - 1) + [last]
        levels = [0] * size
        for position in positions:
            levels[position] = plans.level(rng, density) or 1
        return levels

    luma = pairs(16)
    chroma_ac = pairs(15)
    chroma_dc = pairs(4)
    macroblocks = []
    for index in range(width * height):
        blocks = [levels_of(16, *luma[(16 * index + block) % len(luma)]) for block in range(16)]
        dc = [levels_of(4, *chroma_dc[(2 * index + component) % len(chroma_dc)]) for component in range(2)]
        ac = [[levels_of(15, *chroma_ac[(8 * index + 4 * component + block) % len(chroma_ac)])
               for block in range(4)] for component in range(2)]
        macroblocks.append(plans.MacroblockPlan("I4x4", luma=blocks, chroma_dc=dc, chroma_ac=ac, cbp=47, qp_delta=0,
                                                keep=0.5))
    encoder.new_picture()
    encoder.slice(macroblocks, 0, SLICE_I, idr=True, nal_ref_idc=3)
    return CaseResult("h264", encoder.units, expect)


@case("tokens", 1009)
def tokens(rng):
    # Every coeff_token of the four luma tables. In each macroblock the luma blocks form a checkerboard:
    # carrier blocks hold one count, and each test block, whose left and upper neighbours are carriers,
    # takes a pair of TotalCoeff and TrailingOnes still to be sent in the table that its nC selects. The
    # carriers' count changes by macroblock row, so that nC covers every table. Chroma DC blocks of no
    # coefficient come in the last macroblocks.
    expect = Output()
    encoder = H264Encoder(rng, expect)
    width, height = 8, 6
    encoder.sequence_parameter_set(profile=77, level=62, width=width, height=height, poc_type=2)
    encoder.picture_parameter_set(init_qp=28)
    density = plans.Density(ones=0.3, large=0.05)
    carriers = (0, 2, 3, 5, 10, 12)
    pairs = [(total, ones) for total in range(17) for ones in range(min(3, total) + 1)]
    left = {table: list(pairs) for table in range(4)}
    for table in left.values():
        rng.shuffle(table)
    counts = {}

    def table_of(gx, gy):
        near = [counts[cell] for cell in ((gx - 1, gy), (gx, gy - 1)) if cell in counts]
        nc = (sum(near) + 1) >> 1 if len(near) == 2 else (near[0] if near else 0)
        return 0 if nc < 2 else 1 if nc < 4 else 2 if nc < 8 else 3

    def levels_of(total, ones):
        positions = sorted(rng.sample(range(16), total))
        levels = [0] * 16
        for rank, position in enumerate(reversed(positions)):
            sign = -1 if rng.random() < 0.5 else 1
            if rank < ones:
                levels[position] = sign
            elif rank == ones and ones < 3:
                levels[position] = sign * rng.randint(2, 6)
            else:
                levels[position] = plans.level(rng, density) or sign
        return levels

    macroblocks = []
    for index in range(width * height):
        carrier = carriers[index // width]
        blocks = []
        for block in range(16):
            x = 2 * ((block // 4) % 2) + block % 2
            y = 2 * (block // 8) + (block % 4) // 2
            gx, gy = 4 * (index % width) + x, 4 * (index // width) + y
            if (x + y) % 2:
                pair = (carrier, rng.randint(0, min(3, carrier)))
            else:
                pending = left[table_of(gx, gy)]
                pair = pending.pop() if pending else rng.choice(pairs)
            counts[(gx, gy)] = pair[0]
            blocks.append(levels_of(*pair))
        chroma = index >= width * height - 2
        dc = [[0, 0, 0, 0], [1, 0, -2, 0]] if chroma else [[0] * 4, [0] * 4]
        ac = [[[0] * 15 for _ in range(4)] for _ in range(2)]
        macroblocks.append(plans.MacroblockPlan("I4x4", luma=blocks, chroma_dc=dc, chroma_ac=ac,
                                                cbp=31 if chroma else 15, qp_delta=0, keep=0.5))
    encoder.new_picture()
    encoder.slice(macroblocks, 0, SLICE_I, idr=True, nal_ref_idc=3)
    missing = sum(len(table) for table in left.values())
    if missing:
        raise SystemExit("tokens: %d pairs of TotalCoeff and TrailingOnes not sent" % missing)
    return CaseResult("h264", encoder.units, expect)


@case("narrow", 1007)
def narrow(rng):
    # Two macroblocks wide, so every macroblock of the right column predicts with D in place of C, from
    # vectors that are mostly large.
    expect = Output()
    encoder = H264Encoder(rng, expect)
    width, height = 2, 12
    encoder.sequence_parameter_set(profile=77, level=62, width=width, height=height, poc_type=2)
    encoder.picture_parameter_set(init_qp=28)
    density = plans.Density(block=0.2, qp_delta=0.0)
    encoder.new_picture()
    encoder.slice([plans.intra4x4(rng, density) for _ in range(width * height)], 0, SLICE_I, idr=True,
                  nal_ref_idc=3)
    for frame in (1, 2):
        encoder.new_picture()
        macroblocks = []
        for _ in range(width * height):
            if rng.random() < 0.5:
                macroblocks.append(plans.inter(rng, density, "16x16", [vector_target(rng, 1, large=0.6)]))
            else:
                macroblocks.append(plans.inter(rng, density, "16x8", [vector_target(rng, 1, large=0.6),
                                                                      vector_target(rng, 1, large=0.6)]))
        encoder.slice(macroblocks, 0, SLICE_P, frame_num=frame)
    return CaseResult("h264", encoder.units, expect)


@case("above", 1010)
def above(rng):
    # Forty columns of P macroblocks on one reference: 16x8 ones, whose upper partition predicts from the
    # above macroblock's vector alone, and 16x16 ones, which take the median with the above-right vector.
    # Vector signs and the upper bits of large components vary by column, across the 32-column groups of
    # the upper bits.
    expect = Output()
    encoder = H264Encoder(rng, expect)
    width, height = 40, 3
    encoder.sequence_parameter_set(profile=77, level=62, width=width, height=height, poc_type=2)
    encoder.picture_parameter_set(init_qp=28, deblocking=0)
    density = plans.Density(block=0.0, chroma=0.0, empty_pattern=0.0, qp_delta=0.0)
    encoder.new_picture()
    encoder.slice([plans.intra16x16(rng, density)], 0, SLICE_I, idr=True, nal_ref_idc=3)
    encoder.new_picture()
    macroblocks = []
    for _ in range(width * height):
        if rng.random() < 0.5:
            macroblocks.append(plans.inter(rng, density, "16x8", [vector_target(rng, 1, large=0.3) for _ in range(2)]))
        else:
            macroblocks.append(plans.inter(rng, density, "16x16", [vector_target(rng, 1, large=0.3)]))
    encoder.slice(macroblocks, 0, SLICE_P, frame_num=1)
    return CaseResult("h264", encoder.units, expect)


@case("short", 1005)
def short(rng):
    expect = Output()
    encoder = H264Encoder(rng, expect)
    encoder.sequence_parameter_set(profile=77, level=62, width=6, height=1, poc_type=0)
    encoder.picture_parameter_set(init_qp=26)
    encoder.new_picture()
    density = plans.Density(block=0.4, chroma=0.5)
    macroblocks = [plans.intra4x4(rng, density), plans.intra16x16(rng, density), plans.intra4x4(rng, density),
                   plans.intra4x4(rng, density)]
    encoder.slice(macroblocks, 0, SLICE_I, idr=True, nal_ref_idc=3)
    return CaseResult("h264", encoder.units, expect)


@case("held_unit_ends", 1012)
def held_unit_ends(rng):
    # Slices of a picture two macroblocks wide, each followed by a NAL unit of type 20, which ends at once
    # with status 1. The backpressure run holds the records back for long runs, so that a slice's unit-end
    # record waits while the next unit ends.
    expect = Output()
    encoder = H264Encoder(rng, expect)
    encoder.sequence_parameter_set(profile=77, level=62, width=2, height=1, poc_type=2)
    encoder.picture_parameter_set(init_qp=28)
    density = plans.Density(block=0.2, qp_delta=0.0)
    for _ in range(24):
        encoder.new_picture()
        encoder.slice([plans.intra4x4(rng, density) for _ in range(2)], 0, SLICE_I, idr=True, nal_ref_idc=3)
        writer = BitWriter()
        for _ in range(rng.randint(0, 19)):
            writer.u(8, rng.randrange(256))
        expect.unit_end(1, encoder.nal(writer, rng.randint(0, 3), 20), 0)
    statuses = [(word >> 46) & 3 for _, word in expect.records if word >> 92 == 15]
    if statuses[2:] != [0, 1] * 24:
        raise SystemExit("held_unit_ends: unit statuses %s" % statuses)
    return CaseResult("h264", encoder.units, expect)


# One P slice of an 8K-class picture whose data is a single skip run longer than 16 bits can count.
SKIP_WIDTH, SKIP_HEIGHT, SKIP_RUN = 512, 136, 69632


@case("long_skip_run", 1013)
def long_skip_run(rng):
    expect = Output()
    encoder = H264Encoder(rng, expect)
    encoder.sequence_parameter_set(profile=100, level=62, width=SKIP_WIDTH, height=SKIP_HEIGHT, poc_type=2)
    encoder.picture_parameter_set(init_qp=30)
    encoder.new_picture()
    encoder.slice([plans.skip()] * SKIP_RUN, 0, SLICE_P, frame_num=1)
    first = next(index for index, (_, word) in enumerate(expect.records) if word >> 92 == 1)
    rule = dict(at=first, first_mb=0, macroblocks=SKIP_RUN, width=SKIP_WIDTH)
    return CaseResult("h264", encoder.units, expect, rule=rule)


@case("h264_truncated", 1011)
def h264_truncated(rng):
    # Units are cut after their encode, so the expected outputs are the model's, checked here against the
    # specification's outcome for a read past the end of a unit.
    encoder = H264Encoder(rng, Output())
    width, height = 8, 4
    encoder.sequence_parameter_set(profile=77, level=62, width=width, height=height, poc_type=2)
    encoder.picture_parameter_set(identifier=0, references=1, init_qp=28)
    encoder.picture_parameter_set(identifier=1, references=2, init_qp=30)
    encoder.picture_parameter_set(identifier=2, references=1, init_qp=24)
    density = plans.Density(block=0.6, chroma=0.5, chroma_ac=0.5)
    cut_units = []
    header_units = []

    def cut_slice(macroblocks, first, slice_type, index, **fields):
        before = len(encoder.mb_bits)
        header_bits, _ = encoder.slice(macroblocks, first, slice_type, **fields)
        bits = encoder.mb_bits[before:]
        offset = header_bits + sum(bits[:index]) + bits[index] // 2
        encoder.units[-1] = encoder.units[-1][:1 + offset // 8]
        cut_units.append(len(encoder.units) - 1)

    # I slices cut inside a macroblock, each followed by a whole one
    encoder.new_picture(pps=0)
    cut_slice([plans.intra4x4(rng, density) for _ in range(16)], 0, SLICE_I, 5, idr=True, nal_ref_idc=3)
    encoder.slice([plans.intra4x4(rng, density) for _ in range(16)], 16, SLICE_I, idr=True, nal_ref_idc=3)
    cut_slice([plans.intra16x16(rng, density) for _ in range(8)], 8, SLICE_I, 2, idr=True, nal_ref_idc=3)

    # P slices cut inside a macroblock, on one and on two reference pictures
    encoder.new_picture(pps=0)
    mixed = [plans.skip() if rng.random() < 0.3 else plans.inter(rng, density, "16x16", [vector_target(rng, 1)])
             for _ in range(16)]
    cut_slice(mixed, 0, SLICE_P, 4, pps=0, frame_num=1)
    mixed = [plans.inter(rng, density, "16x8", [vector_target(rng, 2), vector_target(rng, 2)])
             for _ in range(16)]
    cut_slice(mixed, 16, SLICE_P, 3, pps=1, frame_num=1)
    encoder.slice([plans.skip() for _ in range(32)], 0, SLICE_P, pps=0, frame_num=2)

    # a picture parameter set cut short, and a slice on it
    encoder.picture_parameter_set(identifier=2, references=1, init_qp=24)
    encoder.units[-1] = encoder.units[-1][:2]
    header_units.append(len(encoder.units) - 1)
    encoder.new_picture(pps=2)
    encoder.slice([plans.intra4x4(rng, density) for _ in range(4)], 0, SLICE_I, pps=2, idr=True, nal_ref_idc=3)

    # Parameter sets that read an unsupported value past their end are dropped, so a slice on one ends with
    # status 2. The PPS ends before num_slice_groups_minus1, the SPS before frame_mbs_only_flag.
    def slice_on(identifier):
        writer = BitWriter()
        writer.ue(0)
        writer.ue(SLICE_I + 5)
        writer.ue(identifier)
        writer.trailing_bits()
        encoder.nal(writer, 3, 5)
        header_units.append(len(encoder.units) - 1)

    writer = BitWriter()
    writer.ue(3)
    writer.ue(0)
    writer.u(2, 0)
    encoder.nal(writer, 3, 8)
    header_units.append(len(encoder.units) - 1)
    slice_on(3)
    writer = BitWriter()
    for value in (77, 0, 62):
        writer.u(8, value)
    for _ in range(5):
        writer.ue(0)
    writer.u(1, 0)
    writer.ue(15)
    writer.ue(15)
    encoder.nal(writer, 3, 7)
    header_units.append(len(encoder.units) - 1)
    slice_on(0)

    expect = decode_units(encoder.units, "h264")
    check_truncated(expect, encoder.units, cut_units, header_units)
    return CaseResult("h264", encoder.units, expect, [("cut_units", " ".join(map(str, cut_units)))])


def h264_raw_slice(encoder, bits):
    """An IDR I slice at address 0 on picture parameter set 0 (no deblocking fields, order type 2) whose
    macroblock layer is given as bits."""
    sps = encoder.sps[encoder.pps[0]["sps"]]
    writer = BitWriter()
    writer.ue(0)
    writer.ue(SLICE_I + 5)
    writer.ue(0)
    writer.u(sps["log2_max_frame_num"], 0)
    writer.ue(0)
    writer.u(2, 0)
    writer.se(0)
    writer.string(bits)
    writer.trailing_bits()
    encoder.nal(writer, 3, 5)


@case("h264_residual", 1012)
def h264_residual(rng):
    """Each invalid residual code in a slice of its own, between two macroblocks that decode. The
    macroblock that holds it sends its header with status 2, and its unit ends there."""
    encoder = H264Encoder(rng, Output())
    encoder.sequence_parameter_set(profile=77, level=62, width=4, height=2, poc_type=2)
    encoder.picture_parameter_set(init_qp=28, deblocking=0)
    writer = BitWriter()
    writer.ue(3)
    plain = "".join(map(str, writer.bits))      # I_16x16_2_0_0
    writer = BitWriter()
    writer.ue(15)
    coded = "".join(map(str, writer.bits))      # I_16x16_2_0_1, with luma AC
    empty = plain + "1" + "1" + "1"             # intra_chroma_pred_mode, mb_qp_delta, no DC coefficient
    faults = [
        # coeff_token that no table holds (nC 0)
        plain + "11" + "0000000000000000" + "1111",
        # TotalCoeff 16 in an AC block of 15
        coded + "11" + "1" + "0000000000000100" + "1" * 16,
        # total_zeros that the table for TotalCoeff 1 lacks
        plain + "11" + "01" + "0" + "000000000" + "1111",
        # TotalCoeff 1 and total_zeros 15 in an AC block of 15
        coded + "11" + "1" + "01" + "0" + "000000001" + "1" * 15,
        # run_before that the table for zerosLeft above 6 lacks (TotalCoeff 2, total_zeros 10)
        plain + "11" + "001" + "00" + "00010" + "00000000000" + "1111",
        # run_before 8 with 7 zeros left (TotalCoeff 2, total_zeros 7)
        plain + "11" + "001" + "00" + "0011" + "00001" + "1111",
        # level_prefix of 20 zeros (TotalCoeff 1, no trailing ones)
        plain + "11" + "000101" + "0" * 20 + "1" + "0" * 17 + "1111",
    ]
    fault_units = []
    for fault in faults:
        h264_raw_slice(encoder, empty + fault + empty)
        fault_units.append(len(encoder.units) - 1)
    h264_raw_slice(encoder, empty * 3)
    expect = decode_units(encoder.units, "h264")
    check_truncated(expect, encoder.units, fault_units, [], "h264_residual", 2)
    return CaseResult("h264", encoder.units, expect, [("fault_units", " ".join(map(str, fault_units)))])


def check_truncated(expect, units, cut_units, header_units, name="h264_truncated", expected_headers=None):
    groups = []
    current = []
    for _, word in expect.records:
        current.append(word)
        if word >> 92 == 15:
            groups.append(current)
            current = []
    if len(groups) != len(units):
        raise SystemExit("%s: %d unit-end records for %d units" % (name, len(groups), len(units)))
    for index in cut_units:
        words = groups[index]
        headers = [word for word in words if word >> 92 == 1]
        statuses = [(word >> 45) & 3 for word in headers]
        if not headers or statuses[-1] != 2 or any(statuses[:-1]) or words[-2] != headers[-1]:
            raise SystemExit("%s: unit %d does not end in a macroblock with status 2" % (name, index))
        if (words[-1] >> 46) & 3 != 2 or words[-1] & 0xFFFF != len(headers) - 1:
            raise SystemExit("%s: unit %d has the wrong unit-end record" % (name, index))
        if expected_headers is not None and len(headers) != expected_headers:
            raise SystemExit("%s: unit %d sends %d headers" % (name, index, len(headers)))
    for index in header_units:
        if len(groups[index]) != 1 or (groups[index][0] >> 46) & 3 != 2:
            raise SystemExit("%s: header unit %d does not end with status 2 alone" % (name, index))


# LONG LEVELS

def level_of_code(code):
    return (code + 2) >> 1 if code % 2 == 0 else -((code + 1) >> 1)


def long_code_range(prefix, suffix_length, adjust):
    """First and last levelCode of a level_prefix from 15 to 19. Prefix 19 stops at 65,535, the last code
    whose level fits 16 bits."""
    size = prefix - 3
    first = (15 << suffix_length) + (15 if suffix_length == 0 else 0) + (2 if adjust else 0)
    if prefix >= 16:
        first += (1 << size) - 4096
    last = first + (1 << size) - 1
    if prefix == 19:
        last = 0xFFFF
    return first, last


def edge_levels(prefix, suffix_length, adjust):
    """The lowest and highest level of each sign that the prefix codes."""
    first, last = long_code_range(prefix, suffix_length, adjust)
    return [level_of_code(code) for code in (first, first + 1, last - 1 if prefix < 19 else 0xFFFC, last)]


def long_level(rng, suffix_length, adjust, prefix=None, highest=19):
    first, last = long_code_range(prefix or rng.randint(15, highest), suffix_length, adjust)
    code = 0xFFFE
    while code == 0xFFFE:
        code = rng.randint(first, last)
    return level_of_code(code)


def level_bits(value, suffix_length, adjust, prefix=None):
    """The code of a level, checked against the prefix that it is meant to have."""
    code = 2 * value - 2 if value > 0 else -2 * value - 1
    if adjust:
        code -= 2
    found, suffix, size = level_fields(code, suffix_length, True)
    if prefix is not None and found != prefix:
        raise SystemExit("h264_long_levels: level %d takes prefix %d, not %d" % (value, found, prefix))
    return "0" * found + "1" + (format(suffix, "0%db" % size) if size else "")


def prefix19_bits(code, suffix_length, adjust):
    """A prefix-19 code for any levelCode of its range, also one beyond 16 bits."""
    first = long_code_range(19, suffix_length, adjust)[0]
    return "0" * 19 + "1" + format(code - first, "016b")


def ones_block(rng, size, value, ones):
    """A block whose first coded level follows the given number of trailing ones."""
    positions = sorted(rng.sample(range(size), ones + 1))
    block = [0] * size
    block[positions[0]] = value
    for position in positions[1:]:
        block[position] = rng.choice((-1, 1))
    return block


def ramp_block(rng, size, first=None, later=(), highest=19):
    """A full block of long levels. Its five first coded levels raise suffixLength from 1 to 6, so the
    levels in later come at suffixLength 6, and random long ones fill the rest."""
    coded = [first or long_level(rng, 1, True, highest=highest)]
    coded += [long_level(rng, length, False, highest=highest) for length in range(2, 6)]
    coded += list(later)
    while len(coded) < size:
        coded.append(long_level(rng, 6, False, highest=highest))
    return list(reversed(coded))


def mixed_block(rng, size, count, share):
    """count levels, each long with the given chance, at the suffixLength that the levels before give."""
    suffix_length = 1 if count > 10 else 0
    coded = []
    for index in range(count):
        if rng.random() < share:
            value = long_level(rng, suffix_length, index == 0)
        else:
            value = rng.choice((-1, 1)) * rng.randint(2 if index == 0 else 1, 20)
        coded.append(value)
        if suffix_length == 0:
            suffix_length = 1
        if abs(value) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1
    block = [0] * size
    for position, value in zip(sorted(rng.sample(range(size), count), reverse=True), coded):
        block[position] = value
    return block


def mixed_chroma(rng):
    dc = [mixed_block(rng, 4, rng.randint(1, 4), 0.5) for _ in range(2)]
    ac = [[mixed_block(rng, 15, rng.randint(1, 15), 0.4) if rng.random() < 0.5 else [0] * 15
           for _ in range(4)] for _ in range(2)]
    return dc, ac


def long_intra4x4(rng, luma):
    dc, ac = mixed_chroma(rng)
    return plans.MacroblockPlan("I4x4", luma=luma, chroma_dc=dc, chroma_ac=ac, cbp=47, qp_delta=0, keep=0.5)


def long_intra16x16(rng):
    luma = [[0] * 16 for _ in range(16)]
    dc = ramp_block(rng, 16) if rng.random() < 0.5 else mixed_block(rng, 16, rng.randint(1, 16), 0.5)
    for block in range(16):
        luma[block][0] = dc[block]
        if rng.random() < 0.5:
            luma[block][1:] = mixed_block(rng, 15, rng.randint(1, 15), 0.3)
    dc, ac = mixed_chroma(rng)
    return plans.MacroblockPlan("I16x16", luma=luma, chroma_dc=dc, chroma_ac=ac, chroma_pattern=2, qp_delta=0)


@case("h264_long_levels", 1013)
def h264_long_levels(rng):
    """Levels of level_prefix 15 to 19 at the edges of each prefix's range, codes at the end of a unit and
    cut by it, and codes out of range, each fault in a slice of its own."""
    expect = Output()
    encoder = H264Encoder(rng, expect)
    width, height = 4, 2
    encoder.sequence_parameter_set(profile=100, level=62, width=width, height=height, poc_type=2)
    encoder.picture_parameter_set(init_qp=28, deblocking=0)

    def intra_slice(macroblocks):
        encoder.new_picture()
        header_bits, _ = encoder.slice(macroblocks, 0, SLICE_I, idr=True, nal_ref_idc=3)
        return header_bits

    def luma_macroblocks(blocks):
        while len(blocks) % 16:
            ones = rng.randint(0, 3)
            blocks.append(ones_block(rng, 16, long_level(rng, 0, ones < 3), ones))
        return [long_intra4x4(rng, blocks[start:start + 16]) for start in range(0, len(blocks), 16)]

    # edges of every prefix at suffixLength 0, after three trailing ones and after fewer (levelCode + 2)
    edges = [value for prefix in range(15, 20) for value in edge_levels(prefix, 0, False)]
    intra_slice(luma_macroblocks([ones_block(rng, 16, value, 3) for value in edges]))
    blocks = []
    for prefix in range(15, 20):
        for index, value in enumerate(edge_levels(prefix, 0, True)):
            blocks.append(ones_block(rng, 16, value, (prefix + index) % 3))
    intra_slice(luma_macroblocks(blocks))

    # edges at suffixLength 6, and at suffixLength 1 with the +2 for blocks of more than ten levels
    edges = [value for prefix in range(15, 20) for value in edge_levels(prefix, 6, False)]
    blocks = [ramp_block(rng, 16, later=edges[:11]), ramp_block(rng, 16, later=edges[11:])]
    for prefix in range(15, 20):
        for value in edge_levels(prefix, 1, True):
            blocks.append(mixed_block(rng, 16, 11, 0.0))
            coded = [position for position in range(16) if blocks[-1][position]]
            blocks[-1][coded[-1]] = value
    intra_slice(luma_macroblocks(blocks))

    # long levels of every kind of block, mixed with short ones
    intra_slice([long_intra16x16(rng), long_intra16x16(rng), long_intra4x4(rng, [mixed_block(
        rng, 16, rng.randint(1, 16), 0.4) for _ in range(16)])])

    # A slice whose last code is a long level at suffixLength 6, the last level of a full block. The
    # single level of the first block (1 to 8 bits) puts the end of that code at the given bit of a byte.
    def ending_slice(value, prefix, end_bit, first=None, highest=19):
        level_bits(value, 6, False, prefix)
        luma = [None] + [mixed_block(rng, 16, rng.randint(1, 4), 0.0) for _ in range(14)]
        later = [long_level(rng, 6, False, highest=highest) for _ in range(10)] + [value]
        luma.append(ramp_block(rng, 16, later=later, highest=highest))

        def macroblocks(align):
            blocks = [[align] + [0] * 15] + luma[1:]
            plan = plans.MacroblockPlan("I4x4", luma=blocks, chroma_dc=[[0] * 4] * 2,
                                        chroma_ac=[[[0] * 15] * 4] * 2, cbp=15, qp_delta=0, keep=0.5)
            return ([first] if first else []) + [plan]

        aligners = (2, -2, 3, -3, 4, -4, 5, -5)
        trial = copy.deepcopy(encoder)
        trial.new_picture()
        before = len(trial.mb_bits)
        header_bits, _ = trial.slice(macroblocks(aligners[0]), 0, SLICE_I, idr=True, nal_ref_idc=3)
        end = header_bits + sum(trial.mb_bits[before:])
        before = len(encoder.mb_bits)
        header_bits = intra_slice(macroblocks(aligners[(end_bit - end) % 8]))
        end = header_bits + sum(encoder.mb_bits[before:])
        if end % 8 != end_bit % 8:
            raise SystemExit("h264_long_levels: code ends at bit %d" % end)
        return end

    # codes that end the slice data, so that the stop bit ends the unit or starts its last byte
    ending_slice(-0x8000, 19, 7)
    ending_slice(level_of_code(62399), 18, 0)
    ending_slice(0x7FFF, 19, 0)

    # Units that end on the last bit of a long code, with no stop bit, decode as release 1.0 decodes a
    # prefix-17 code there. The last one has no code longer than that.
    for value, prefix, highest in ((-0x8000, 19, 19), (14817, 18, 19), (-14816, 17, 17)):
        ending_slice(value, prefix, 0, highest=highest)
        encoder.units[-1] = encoder.units[-1][:-1]
    valid_records = len(expect.records)
    valid_beats = len(expect.beats)

    # codes cut by the end of the unit: level, prefix, and bits of the code kept
    cut_units = []
    for value, prefix, kept in ((-0x8000, 19, 8), (-0x8000, 19, 18), (0x7FFF, 19, 20), (-0x8000, 19, 28),
                                (0x7FFF, 19, 35), (level_of_code(62399), 18, 19), (14817, 18, 33)):
        length = 2 * prefix - 2
        end = ending_slice(value, prefix, length - kept, first=long_intra16x16(rng))
        cut = end - length + kept
        if cut % 8:
            raise SystemExit("h264_long_levels: cut at bit %d" % cut)
        encoder.units[-1] = encoder.units[-1][:1 + cut // 8]
        cut_units.append(len(encoder.units) - 1)

    # codes out of range, and prefixes of 20 or more, each between two macroblocks that decode
    token = tables.coeff_token_table(0).encode
    plain = "00100"                             # I_16x16_2_0_0
    empty = plain + "1" + "1" + "1"             # intra_chroma_pred_mode, mb_qp_delta, no DC coefficient
    three_ones = plain + "11" + token[(4, 3)] + "010"
    one_one = plain + "11" + token[(2, 1)] + "1"
    zeros_after = {4: tables.TOTAL_ZEROS[3].encode[0], 2: tables.TOTAL_ZEROS[1].encode[0]}
    ramp = [long_level(rng, 1, True)] + [long_level(rng, length, False) for length in range(2, 6)]
    ramp += [long_level(rng, 6, False) for _ in range(10)]
    full = plain + "11" + token[(16, 0)] + level_bits(ramp[0], 1, True) + "".join(
        level_bits(value, min(6, index + 2), False) for index, value in enumerate(ramp[1:]))
    # The largest codes of prefix 19 (levelCode 127,005 and 127,935) are in range in their low 16 bits.
    largest = [long_code_range(19, length, False)[0] + 0xFFFF for length in (0, 6)]
    faults = [
        three_ones + prefix19_bits(0xFFFE, 0, False) + zeros_after[4],      # 32,768
        one_one + prefix19_bits(0x10001, 0, True) + zeros_after[2],         # -32,769
        one_one + prefix19_bits(0x10000, 0, True) + zeros_after[2],         # 32,769
        full + prefix19_bits(0xFFFE, 6, False),                             # 32,768
        full + prefix19_bits(0x10001, 6, False),                            # -32,769
        three_ones + prefix19_bits(largest[0], 0, False) + zeros_after[4],
        full + prefix19_bits(largest[1], 6, False),
        one_one + "0" * 20 + "1" + "0" * 17 + zeros_after[2],
        three_ones + "0" * 20 + "1" + "1" * 17 + zeros_after[4],
        full + "0" * 25 + "1" + "1" * 16,
    ]
    fault_units = []
    for fault in faults:
        h264_raw_slice(encoder, empty + fault + empty)
        fault_units.append(len(encoder.units) - 1)

    # Profiles 66, 77 and 88 allow no prefix above 15, which the block does not check.
    encoder.sequence_parameter_set(profile=77, level=62, width=width, height=height, poc_type=2)
    encoder.picture_parameter_set(init_qp=28, deblocking=0)
    base_unit = len(encoder.units)
    h264_raw_slice(encoder, empty + plain + "11" + token[(1, 0)] + "0" * 18 + "1" + "0" * 15 + "1" +
                   one_one + prefix19_bits(0xFFFF, 0, True) + zeros_after[2] + empty)

    # a last group that decodes as the encoder wrote it
    records = len(expect.records)
    beats = len(expect.beats)
    encoder.sequence_parameter_set(profile=100, level=62, width=width, height=height, poc_type=2)
    encoder.picture_parameter_set(init_qp=28, deblocking=0)
    intra_slice([long_intra16x16(rng), long_intra4x4(rng, [mixed_block(rng, 16, rng.randint(1, 16), 0.4)
                                                            for _ in range(16)])])

    decoded = decode_units(encoder.units, "h264")
    tail_records = len(expect.records) - records
    tail_beats = len(expect.beats) - beats
    if (decoded.records[:valid_records] != expect.records[:valid_records] or
            decoded.beats[:valid_beats] != expect.beats[:valid_beats] or
            decoded.records[-tail_records:] != expect.records[-tail_records:] or
            decoded.beats[-tail_beats:] != expect.beats[-tail_beats:]):
        raise SystemExit("h264_long_levels: decoder disagrees with encoder")
    check_truncated(decoded, encoder.units, cut_units + fault_units, [], "h264_long_levels", 2)
    words = [word for _, word in decoded.records]
    ends = [index for index, word in enumerate(words) if word >> 92 == 15]
    if (words[ends[base_unit]] >> 46) & 3 != 0:
        raise SystemExit("h264_long_levels: prefixes 18 and 19 do not decode in profile 77")
    return CaseResult("h264", encoder.units, decoded, [("cut_units", " ".join(map(str, cut_units))),
                                                       ("fault_units", " ".join(map(str, fault_units))),
                                                       ("base_profile_unit", base_unit)])


@case("filler", 1008)
def filler(rng):
    # One filler data unit of four beats, the last one partly kept. The firmware ends the unit after its
    # header byte and discards the rest, so the sequencer reaches the unit boundary before the tlast beat.
    expect = Output()
    encoder = H264Encoder(rng, expect)
    writer = BitWriter()
    for _ in range(58):
        writer.u(8, 0xFF)
    writer.u(8, 0x80)
    data = encoder.nal(writer, 0, 12)
    expect.unit_end(0, data, 0)
    return CaseResult("h264", encoder.units, expect)


# FIELD RATE STREAMS

def pack_bits(bits):
    padded = bits + [0] * (-len(bits) % 8)
    return bytes(int("".join(map(str, padded[index:index + 8])), 2) for index in range(0, len(padded), 8))


@case("fl_rate", 3001)
def fl_rate(rng):
    words = 1200
    data = bytes(rng.randrange(256) for _ in range(16 * words))
    return CaseResult("raw", [data], None, [("fields", words * 4), ("code_bits", 32)], outputs=False)


EG_LENGTH = 5
EG_WORDS = 1100


@case("eg_rate", 3002)
def eg_rate(rng):
    count = EG_WORDS * 128 // EG_LENGTH
    low = (1 << (EG_LENGTH // 2)) - 1
    values = [rng.randint(low, 2 * low) for _ in range(count)]
    writer = BitWriter()
    for value in values:
        writer.ue(value)
    data = pack_bits(writer.bits)
    return CaseResult("raw", [data], None, [("fields", count), ("code_bits", EG_LENGTH),
                                            ("code", "ue"), ("code_numbers", "%d..%d" % (low, 2 * low))], outputs=False,
                      values=values)


VLC_TABLE = [
    ("00", 0), ("01", 1), ("100", 2), ("1010", 3), ("1011", 4), ("1100", 5), ("1101", 6), ("11100", 7),
    ("11101", 8), ("111100", 9), ("111101", 10), ("1111100", 11), ("1111101", 12), ("11111100", 13),
    ("11111101", 14), ("11111110", 15),
]
VLC_WORDS = 900


def vlc_table_text():
    lines = ["# generated by %s" % GENERATOR,
             "# code value, a prefix code of 16 entries, most significant bit first",
             "# the rate stream uses only the four 4-bit codes (values 3 to 6)"]
    lines += ["%s %d" % pair for pair in VLC_TABLE]
    return "\n".join(lines) + "\n"


@case("vlc_rate", 3003)
def vlc_rate(rng):
    count = VLC_WORDS * 128 // 4
    values = [rng.randint(3, 6) for _ in range(count)]
    table = CodeTable("vlc_rate", VLC_TABLE)
    writer = BitWriter()
    for value in values:
        writer.code(table, value)
    return CaseResult("raw", [pack_bits(writer.bits)], None, [("fields", count), ("code_bits", 4), ("code", "table.txt"),
                                                              ("values", "3..6")],
                      extra_files={"table.txt": vlc_table_text()}, outputs=False, values=values)


# MPEG-2 CASES

def mpeg2_levels(rng, count, first, large=0.08):
    levels = [0] * 64
    weights = [1.0 / (1 + index) for index in range(first, 64)]
    positions = set()
    while len(positions) < count:
        positions.add(rng.choices(range(first, 64), weights)[0])
    if rng.random() < 0.1:
        positions.add(rng.randint(40, 63))
    for position in positions:
        sign = -1 if rng.random() < 0.5 else 1
        draw = rng.random()
        if draw < large:
            levels[position] = sign * rng.randint(41, 2047)
        elif draw < 0.6:
            levels[position] = sign
        else:
            levels[position] = sign * rng.randint(2, 12)
    return levels


def mpeg2_macroblock(rng, picture_type, blocks, precision, counts=(0, 1, 2, 3, 5, 8)):
    quant = rng.randint(1, 31) if rng.random() < 0.12 else None
    middle = 1 << (precision + 7)
    if picture_type == 1 or rng.random() < 0.15:
        levels = {}
        for block in range(blocks):
            levels[block] = mpeg2_levels(rng, rng.choice(counts), 1)
            if rng.random() < 0.1:
                levels[block][0] = rng.randint(0, (1 << (8 + precision)) - 1)
            else:
                levels[block][0] = middle + rng.randint(-20, 20) * (1 << precision)
        return Mpeg2Macroblock(intra=True, quant=quant, blocks=levels, dct_type=rng.randint(0, 1))
    forward = rng.random() < 0.8
    levels = {}
    coded = rng.random() < 0.7 or not forward
    if coded:
        for block in range(blocks):
            if rng.random() < 0.5:
                levels[block] = mpeg2_levels(rng, rng.choice(counts[1:]), 0)
        if not levels:
            levels[rng.randrange(blocks)] = mpeg2_levels(rng, 1, 0)
    elif quant is not None:
        quant = None
    vector = None
    if forward:
        draw = rng.random()
        if draw < 0.6:
            vector = (rng.randint(-40, 40), rng.randint(-20, 20))
        else:
            vector = (rng.randint(-1024, 1023), rng.randint(-256, 255))
    return Mpeg2Macroblock(forward=forward, quant=quant, vector=vector, blocks=levels, dct_type=rng.randint(0, 1))


def mpeg2_slice_plans(rng, picture_type, blocks, precision, columns, skip=0.0, skip_run=None):
    result = []
    for index in range(columns):
        edge = index == 0 or index == columns - 1
        if not edge and picture_type == 2 and rng.random() < skip:
            result.append(Mpeg2Macroblock(skipped=True))
        else:
            result.append(mpeg2_macroblock(rng, picture_type, blocks, precision))
    if skip_run:
        start, length = skip_run
        for index in range(start, start + length):
            result[index] = Mpeg2Macroblock(skipped=True)
    return result


@case("mpeg2", 2001)
def mpeg2(rng):
    expect = Output()
    encoder = Mpeg2Encoder(rng, expect)
    encoder.sequence_header(720, 64, chroma_format=1)

    # I picture, table one, 10-bit DC
    encoder.picture_header(1, intra_dc_precision=2, frame_pred_frame_dct=1, intra_vlc_format=1, q_scale_type=1)
    encoder.slice(0, 12, 0, mpeg2_slice_plans(rng, 1, 6, 2, 45))
    encoder.slice(1, 5, 10, mpeg2_slice_plans(rng, 1, 6, 2, 30), extra_information=True)
    encoder.slice(2, 20, 38, mpeg2_slice_plans(rng, 1, 6, 2, 7))

    # P picture, field-capable syntax with frame motion, long skip runs
    encoder.picture_header(2, f_code=(7, 5), intra_dc_precision=0, frame_pred_frame_dct=0, alternate_scan=1,
                           extra_information=True)
    encoder.slice(0, 8, 0, mpeg2_slice_plans(rng, 2, 6, 0, 45, skip=0.2, skip_run=(3, 36)))
    encoder.slice(1, 16, 0, mpeg2_slice_plans(rng, 2, 6, 0, 45, skip=0.3))
    encoder.slice(3, 31, 20, mpeg2_slice_plans(rng, 2, 6, 0, 25, skip=0.2))
    return CaseResult("mpeg2", encoder.units, expect)


@case("mpeg2_chroma", 2002)
def mpeg2_chroma(rng):
    expect = Output()
    encoder = Mpeg2Encoder(rng, expect)
    for chroma_format, blocks in ((2, 8), (3, 12)):
        encoder.sequence_header(1024, 3008, chroma_format=chroma_format, matrices=chroma_format == 3)
        encoder.picture_header(1, intra_dc_precision=3, frame_pred_frame_dct=0)
        encoder.slice(150, 3, 5, mpeg2_slice_plans(rng, 1, blocks, 3, 4))
        encoder.picture_header(2, f_code=(9, 8), frame_pred_frame_dct=1, intra_vlc_format=1)
        encoder.slice(186, 9, 20, mpeg2_slice_plans(rng, 2, blocks, 0, 8, skip=0.3))
    return CaseResult("mpeg2", encoder.units, expect)


def mpeg2_group(encoder):
    writer = BitWriter()
    start_code(writer, 0xB8)
    writer.u(25, encoder.rng.randrange(1 << 25) | 1 << 12)
    writer.u(1, 1)
    writer.u(1, 0)
    encoder.unit(writer, 0xB8)


@case("held_unit_ends_mpeg2", 2005)
def held_unit_ends_mpeg2(rng):
    # Twelve groups of an I picture and a B picture with one slice each. The B picture and its slice end
    # with status 1, right after the I slice, whose unit-end record the backpressure run holds back.
    expect = Output()
    encoder = Mpeg2Encoder(rng, expect)
    encoder.sequence_header(352, 32)
    for _ in range(12):
        mpeg2_group(encoder)
        encoder.picture_header(1, intra_dc_precision=1)
        encoder.slice(0, rng.randint(2, 20), 0, mpeg2_slice_plans(rng, 1, 6, 1, 3))
        encoder.picture_header(3, status=1)
        mpeg2_raw_slice(encoder, 1, 9, "1")
        expect.unit_end(1, encoder.units[-1], 0)
    statuses = [(word >> 46) & 3 for _, word in expect.records if word >> 92 == 15]
    if statuses[1:] != [0, 0, 0, 1, 1] * 12:
        raise SystemExit("held_unit_ends_mpeg2: unit statuses %s" % statuses)
    return CaseResult("mpeg2", encoder.units, expect)


@case("mpeg2_chroma_matrices", 2006)
def mpeg2_chroma_matrices(rng):
    # A 4:2:2 sequence whose I pictures load the chroma matrices in a quant matrix extension, with the luma
    # matrices loaded in the first and left as they are in the second.
    expect = Output()
    encoder = Mpeg2Encoder(rng, expect)
    encoder.sequence_header(128, 32, chroma_format=2)
    mpeg2_group(encoder)
    for flags in ((1, 1, 1, 1), (0, 0, 1, 1)):
        encoder.picture_header(1, intra_dc_precision=2, quant_matrices=flags)
        encoder.slice(0, 8, 0, mpeg2_slice_plans(rng, 1, 8, 2, 3))
    kinds = [(word >> 68) & 15 for _, word in expect.records if word >> 92 == 5]
    if kinds != [5] * 8 + [10] * 8 + [4] * 8 + [8] * 8 + [4] * 8 + [8] * 8:
        raise SystemExit("mpeg2_chroma_matrices: matrix records %s" % kinds)
    return CaseResult("mpeg2", encoder.units, expect)


def mpeg2_raw_slice(encoder, row, quant, bits):
    writer = BitWriter()
    writer.align_zero()
    writer.u(24, 1)
    writer.u(8, row + 1)
    writer.u(5, quant)
    writer.u(1, 0)
    writer.string(bits)
    writer.align_zero()
    encoder.units.append(writer.tobytes())


def intra_macroblock(first_block, last_block=None):
    """An I picture macroblock of table zero with increment 1: DC sizes 0 and end of block, apart from the
    bits given for block 0 and block 5."""
    luma, chroma = "100" + "10", "00" + "10"
    return "1" + "1" + first_block + luma * 3 + chroma + (chroma if last_block is None else last_block)


def cut_slice(encoder, row, quant, plans, macroblock):
    """A slice cut inside the blocks of one macroblock, 24 bits after its header."""
    start = len(encoder.units)
    marks = []
    original = encoder.macroblock

    def marked(writer, plan, address):
        marks.append(len(writer))
        original(writer, plan, address)
        marks.append(len(writer))
    encoder.macroblock = marked
    encoder.slice(row, quant, 0, plans)
    encoder.macroblock = original
    begin, end = marks[2 * macroblock], marks[2 * macroblock + 1]
    cut = (begin + 24 + 7) // 8
    if 8 * cut >= end - 16:
        raise ValueError("macroblock too short to cut")
    encoder.units[start] = encoder.units[start][:cut]


@case("mpeg2_truncated", 2003)
def mpeg2_truncated(rng):
    """Cut units and the syntax faults that the block passes over, as the specification gives their results.
    The model's decode is the expected result, checked below for the cut slice."""
    encoder = Mpeg2Encoder(rng, Output())

    # a slice cut in its fourth macroblock, between two slices that decode
    encoder.sequence_header(720, 64, matrices=True)
    encoder.picture_header(1, intra_dc_precision=1, q_scale_type=1, alternate_scan=1)
    encoder.slice(0, 10, 0, mpeg2_slice_plans(rng, 1, 6, 1, 6))
    cut_slice(encoder, 1, 12, mpeg2_slice_plans(rng, 1, 6, 1, 6), 3)
    encoder.slice(2, 14, 0, mpeg2_slice_plans(rng, 1, 6, 1, 5))

    # P picture with dct_type and a quant matrix extension, a slice cut in its header and an empty slice
    encoder.picture_header(2, f_code=(4, 3), frame_pred_frame_dct=0, quant_matrices=(0, 1, 0, 0))
    encoder.slice(0, 9, 0, mpeg2_slice_plans(rng, 2, 6, 0, 45, skip=0.3))
    encoder.units.append(bytes([0, 0, 1, 2, 0x26]))
    mpeg2_raw_slice(encoder, 3, 9, "")

    # a B picture with a quant matrix extension is unsupported and sends its matrices, then a P picture
    encoder.picture_header(3, quant_matrices=(1, 0, 0, 0))
    mpeg2_raw_slice(encoder, 0, 9, "1")
    encoder.picture_header(2, f_code=(2, 2))
    # skipped macroblocks past the end of the row, and a macroblock after the last column (forward only, zero
    # vectors)
    forward = "001" + "1" + "1"
    mpeg2_raw_slice(encoder, 0, 9, "00000001000" + "0000111" + forward + "00001011" + forward)
    mpeg2_raw_slice(encoder, 1, 9, "00000001000" + "00001001" + forward + "1" + forward)

    # block faults, each in the second macroblock of its slice: a DC out of range, escape levels 0 and -2048,
    # a run beyond the block and a DCT code of twelve zeros
    encoder.picture_header(1)
    plain = intra_macroblock("100" + "10")
    for row, block in enumerate(("111111111" + "11111111111" + "10",
                                 "100" + "000001" + "000000" + "000000000000" + "10",
                                 "100" + "000001" + "000010" + "100000000000" + "10",
                                 "100" + "000001" + "111111" + "000000000101" + "10")):
        mpeg2_raw_slice(encoder, row, 9, plain + intra_macroblock(block) + plain)
    mpeg2_raw_slice(encoder, 0, 9, plain + intra_macroblock("100" + "10", "00" + "000000000000") + plain)

    # a picture unit with a stray start code decodes, a unit without its prefix is taken by its code
    writer_units = len(encoder.units)
    encoder.picture_header(1)
    encoder.units[writer_units] += bytes([0, 0, 1, 0xAF, 0x55])
    encoder.slice(1, 7, 40, mpeg2_slice_plans(rng, 1, 6, 0, 5))
    encoder.units.append(bytes([0, 0, 2, 0xB8, 0x12, 0x34]))

    # a picture cut in its quant matrix extension drops the sequence
    before = len(encoder.units)
    encoder.picture_header(2, f_code=(2, 2), quant_matrices=(1, 1, 0, 0))
    encoder.units[before] = encoder.units[before][:-40]
    mpeg2_raw_slice(encoder, 0, 9, "1")
    encoder.picture_header(1)

    # a sequence header cut in its intra matrix, then an interlaced sequence of 46 rows for 720 lines
    before = len(encoder.units)
    encoder.sequence_header(720, 64, matrices=True)
    encoder.units[before] = encoder.units[before][:30]
    encoder.sequence_header(352, 720, progressive=0)
    encoder.picture_header(1)
    encoder.slice(45, 6, 0, mpeg2_slice_plans(rng, 1, 6, 0, 3))
    mpeg2_raw_slice(encoder, 46, 9, "1")

    expect = decode_units(encoder.units, "mpeg2")
    cut = [word for last, word in expect.records if word >> 92 == 1 and (word >> 45) & 3 == 2]
    if not cut or (cut[0] >> 74) & 0x1FF != 1 or (cut[0] >> 83) & 0x1FF != 3:
        raise SystemExit("mpeg2_truncated: the cut slice does not end at its fourth macroblock")
    return CaseResult("mpeg2", encoder.units, expect)


@case("mpeg2_residual", 2004)
def mpeg2_residual(rng):
    """Each invalid block code or value in a slice of its own, in the second of three intra macroblocks. The
    first macroblock holds the last valid value of the same kind, the second sends its header with status 2,
    and its unit ends there. A slice of a P picture then keeps a vector component whose motion_code is 0."""
    encoder = Mpeg2Encoder(rng, Output())
    encoder.sequence_header(64, 32)
    encoder.picture_header(1)
    plain = "100" + "10"
    pairs = [
        # DC of 255, then 256 (intra_dc_precision 0)
        ("111110" + "1111111" + "10", "00" + "1" + "10"),
        # DC of 0, then -1
        ("1111110" + "01111111" + "10", "00" + "0" + "10"),
        # escape levels 2047 and 0
        ("100" + "000001" + "000000" + "011111111111" + "10", "100" + "000001" + "000000" + "000000000000" + "10"),
        # escape levels -2047 and -2048
        ("100" + "000001" + "000000" + "100000000001" + "10", "100" + "000001" + "000000" + "100000000000" + "10"),
        # a coefficient at position 63, then one at 64
        ("100" + "000001" + "111110" + "000000000101" + "10", "100" + "000001" + "111111" + "000000000101" + "10"),
        # a DCT code of twelve zeros
        (plain, "100" + "000000000000"),
    ]
    fault_units = []
    for valid, fault in pairs:
        mpeg2_raw_slice(encoder, 0, 9, intra_macroblock(valid) + intra_macroblock(fault) + intra_macroblock(plain))
        fault_units.append(len(encoder.units) - 1)
    mpeg2_raw_slice(encoder, 1, 9, intra_macroblock(plain) * 3)

    # DC of 2047, then 2048 (intra_dc_precision 3)
    encoder.picture_header(1, intra_dc_precision=3)
    mpeg2_raw_slice(encoder, 0, 9, intra_macroblock("111111110" + "1111111111" + "10")
                    + intra_macroblock("00" + "1" + "10") + intra_macroblock(plain))
    fault_units.append(len(encoder.units) - 1)
    mpeg2_raw_slice(encoder, 1, 9, intra_macroblock(plain) * 3)

    # a forward vector (1, 1), then one whose horizontal motion_code is 0, which keeps its predictor: (1, 2)
    encoder.picture_header(2, f_code=(2, 2))
    mpeg2_raw_slice(encoder, 0, 9, "1" + "001" + "010" + "0" + "010" + "0" + "1" + "001" + "1" + "010" + "0")
    expect = decode_units(encoder.units, "mpeg2")
    check_truncated(expect, encoder.units, fault_units, [], "mpeg2_residual", 2)
    vectors = [((word >> 68) & 0xFFFF, (word >> 52) & 0xFFFF) for _, word in expect.records if word >> 92 == 3]
    if vectors[-2:] != [(1, 1), (1, 2)]:
        raise SystemExit("mpeg2_residual: vectors %s" % vectors[-2:])
    return CaseResult("mpeg2", encoder.units, expect, [("fault_units", " ".join(map(str, fault_units)))])


# DAMAGED STREAMS
# Valid streams with flipped bits, cut units and stray start codes; the model's decode is the expected result.

@case("damaged_h264", 6001)
def damaged_h264(rng):
    units, expect, info, notes = damage.h264_case(rng)
    return CaseResult("h264", units, expect, info, extra_files={"units.txt": notes})


@case("damaged_mpeg2", 6002)
def damaged_mpeg2(rng):
    units, expect, info, notes = damage.mpeg2_case(rng, mpeg2_slice_plans)
    return CaseResult("mpeg2", units, expect, info, extra_files={"units.txt": notes})


# Unit 89 of this seed is a P slice cut at bit 47, so its mb_type 3 (unsupported) is read past the end and the
# macroblock and unit end with status 2. UNSUPPORTED must stay clear for it.
@case("damaged_h264_extra", 8001)
def damaged_h264_extra(rng):
    units, expect, info, notes = damage.h264_case(rng)
    return CaseResult("h264", units, expect, info, extra_files={"units.txt": notes})


# MICROCODE CASE
# A program of the instruction set with its own tables and one unit of fields. Each result register
# is copied into a header record's fields, so the records show every result.

OPS = {"nop": 0, "getu": 1, "peek": 2, "skip": 3, "ue": 4, "se": 5, "te": 6, "me": 7, "vlc": 8, "align": 9,
       "more": 10, "eou": 11, "nextunit": 12, "alu": 13, "loop": 14, "mbstart": 15, "mbend": 16, "unitend": 17,
       "m2mv": 23, "tstage": 25, "twrite": 26, "record": 27}
FLOWS = {"next": 0, "jump": 1, "bz": 2, "bnz": 3, "bneg": 4, "disp": 5, "call": 6, "ret": 7}
ALU = {"add": 0, "sub": 1, "and": 2, "or": 3, "xor": 4, "shl": 5, "shr": 6, "sar": 7, "mov": 8, "slt": 9,
       "seq": 10, "min": 11, "max": 12, "sltu": 13}
MB_X, MB_Y, PIC_W, MB_TYPE, CBP, QP, SLICE_XY, MODE, F_CODE = 16, 17, 18, 19, 20, 21, 22, 23, 24
RESULTS = (MB_Y, MB_TYPE, QP, CBP)
IMAGE_WORDS = 512


class Program:
    def __init__(self):
        self.words = []
        self.labels = {}

    def label(self, name):
        self.labels[name] = len(self.words)

    def emit(self, op, rd=0, ra=0, rb=0, flow="next", target=None, operand=0):
        self.words.append((OPS[op], rd, ra, rb, FLOWS[flow], target, operand))

    def alu(self, rd, ra, function, rb=0, immediate=None, flow="next", target=None):
        operand = ALU[function] << 16
        if immediate is not None:
            operand |= (1 << 20) | (immediate & 0xFFFF)
        self.emit("alu", rd, ra, rb, flow, target, operand)

    def stage(self, row, entries):
        """TSTAGE the eight 16-bit entries of a row, then TWRITE it. Slot 2 takes bits 31:0 only, so its
        bits 47:32 carry a pattern that must not reach the row."""
        value = sum(entry << (16 * index) for index, entry in enumerate(entries))
        for slot in range(3):
            data = (value >> (48 * slot)) & ((1 << 48) - 1)
            if slot == 2:
                data |= 0xA5A5 << 32
            self.words.append((OPS["tstage"], None, None, None, None, None, (slot << 48) | data))
        self.emit("twrite", operand=row)

    def image(self):
        lines = []
        for op, rd, ra, rb, flow, target, operand in self.words:
            if rd is None:
                word = (op << 59) | operand
            else:
                address = self.labels[target] if isinstance(target, str) else (target or 0)
                word = (op << 59) | (rd << 54) | (ra << 49) | (rb << 44) | (flow << 40) | (address << 31) | operand
            lines.append("%016x" % word)
        if len(lines) > IMAGE_WORDS:
            raise SystemExit("microcode case: program of %d words" % len(lines))
        idle = "%016x" % ((OPS["nop"] << 59) | (FLOWS["jump"] << 40) | (self.labels["idle"] << 31))
        return lines + [idle] * (IMAGE_WORDS - len(lines))


def leaf(length, value):
    return 0x8000 | (length << 11) | value


def node(index_bits, row):
    return ((index_bits - 1) << 12) | row


def descriptor(index_bits, row):
    return ((index_bits - 1) << 9) | row


MASK32 = 0xFFFFFFFF


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def alu_result(function, a, b):
    """The ALU functions of the instruction set on 32-bit values."""
    a &= MASK32
    b &= MASK32
    shift = b & 31
    results = {
        "add": a + b, "sub": a - b, "and": a & b, "or": a | b, "xor": a ^ b, "shl": a << shift,
        "shr": a >> shift, "sar": signed32(a) >> shift, "mov": b, "slt": int(signed32(a) < signed32(b)),
        "seq": int(a == b), "min": a if signed32(a) < signed32(b) else b,
        "max": b if signed32(a) < signed32(b) else a, "sltu": int(a < b),
    }
    return results[function] & MASK32


def fold(value):
    """The fold subroutine of the microcode case: every bit of a 32-bit value reaches the low six."""
    value &= MASK32
    shifted = value
    for _ in range(5):
        shifted >>= 6
        value ^= shifted
    return value


@case("microcode", 5001)
def microcode(rng):
    program = Program()
    writer = BitWriter()
    expect = Output()
    groups = []

    def record(values, status=0):
        """Copy r1 to r4 into MB_Y, MB_TYPE, QP and CBP and send them as one macroblock's header."""
        program.alu(MB_X, 0, "mov", immediate=len(groups))
        for register, source in zip((MB_Y, MB_TYPE, QP, CBP), (1, 2, 3, 4)):
            program.alu(register, 0, "mov", rb=source)
        program.emit("mbstart")
        program.emit("mbend", operand=(1 << 4) if status == 1 else 0)
        groups.append([value & mask for value, mask in zip(values, (0x1FF, 0x3F, 0x3F, 0x3F))] + [status])

    def clear(*registers):
        for register in registers:
            program.alu(register, 0, "mov", immediate=0)

    def folded_record(values):
        """Send the results in MB_Y, MB_TYPE, QP and CBP through the fold subroutine as one header."""
        program.alu(MB_X, 0, "mov", immediate=len(groups))
        program.emit("nop", flow="call", target="fold_record")
        groups.append([fold(value) & mask for value, mask in zip(values, (0x1FF, 0x3F, 0x3F, 0x3F))] + [0])

    program.alu(MODE, 0, "mov", immediate=3)
    program.alu(PIC_W, 0, "mov", immediate=16)
    program.alu(SLICE_XY, 0, "mov", immediate=0)

    # TABLES IN ROWS 400 TO 402
    # Three index bits at the first level; 100 and 101 lead to second levels of two bits and one bit, and
    # entry 1 of row 402 is a leaf that consumes no bit of its level.
    program.stage(400, [leaf(3, 5), leaf(3, 9), leaf(2, 17), leaf(2, 17), node(2, 401), node(1, 402), leaf(2, 50),
                        leaf(2, 50)])
    program.stage(401, [leaf(2, 33), leaf(2, 34), leaf(1, 35), leaf(1, 35), 0, 0, 0, 0])
    program.stage(402, [leaf(1, 40), leaf(0, 41), 0, 0, 0, 0, 0, 0])
    table = descriptor(3, 400)

    # TABLE-CODED FIELDS
    # The first of them is the first front-end command after the reset.
    codes = [("10001", 34), ("000", 5), ("101", 41), ("11", 50), ("1001", 35), ("01", 17), ("001", 9), ("1010", 40)]
    for group in range(2):
        values = []
        for register, (bits, value) in zip(RESULTS, codes[4 * group:4 * group + 4]):
            writer.string(bits)
            program.emit("vlc", rd=register, operand=table)
            values.append(value)
        folded_record(values)

    # EXP-GOLOMB FIELDS
    # Codes longer than 9 bits take two cycles; each follows one with another count of leading zeros.
    program.alu(9, 0, "mov", immediate=100)
    golomb = [("ue", 100), ("se", -20), ("ue", 200), ("te", 45), ("ue", 77), ("me", 33), ("se", 100), ("ue", 50)]
    for group in range(2):
        values = []
        for register, (kind, value) in zip(RESULTS, golomb[4 * group:4 * group + 4]):
            if kind == "se":
                writer.se(value)
                values.append(value)
            elif kind == "me":
                writer.ue(value)
                values.append(CBP_INTRA[value])
            else:
                writer.ue(value)
                values.append(value)
            program.emit(kind, rd=register, ra=9 if kind == "te" else 0)
        folded_record(values)

    # EXP-GOLOMB CODES OF EVERY LENGTH
    # Loops read ue(v) codes with 0 to 31 leading zeros and se(v) codes with 0 to 31, each of a random
    # value in its range; r13 and r14 take the exclusive or of the values.
    clear(13, 14)
    ue_total = 0
    se_total = 0
    for zeros in range(32):
        value = rng.randint((1 << zeros) - 1, (1 << (zeros + 1)) - 2)
        writer.ue(value)
        ue_total ^= value
    for zeros in range(32):
        code = rng.randint((1 << zeros) - 1, (1 << (zeros + 1)) - 2)
        value = (code + 1) // 2 if code % 2 else -(code // 2)
        writer.se(value)
        se_total ^= value & MASK32
    program.emit("loop", target="ue_lengths", operand=32)
    program.emit("ue", rd=11)
    program.label("ue_lengths")
    program.alu(13, 13, "xor", rb=11)
    program.emit("loop", target="se_lengths", operand=32)
    program.emit("se", rd=11)
    program.label("se_lengths")
    program.alu(14, 14, "xor", rb=11)
    for register, source in zip(RESULTS, (13, 14, 11)):
        program.alu(register, 0, "mov", rb=source)
    program.alu(CBP, 0, "mov", immediate=0)
    folded_record([ue_total, se_total, value, 0])

    # PEEK, SKIP, TE OF RANGE 1 AND A 32-BIT FIELD
    # Fields are written to the registers that the header record reads, and the results pass the fold
    # subroutine, so that every bit of the 32-bit field reaches the record.
    bits = [rng.randint(0, 1) for _ in range(37)]
    writer.string("".join(map(str, bits)))

    def bit_value(first, count):
        return int("".join(map(str, bits[first:first + count])), 2)

    program.alu(10, 0, "mov", immediate=1)
    program.emit("peek", rd=MB_Y, operand=4)
    program.emit("skip", operand=2)
    program.emit("te", rd=MB_TYPE, ra=10)
    program.emit("getu", rd=QP, operand=31)
    program.emit("getu", rd=CBP, operand=0)
    folded_record([bit_value(0, 5), 1 - bits[3], bit_value(4, 32), bits[36]])

    # EVERY ENTRY OF A ROW IN EACH TABLE MACRO
    # Rows 100 and 300 hold eight leaves of three bits with values of eleven random bits, and each entry
    # is looked up once, in a random order, so that every bit of both rows reaches a result.
    for row in (100, 300):
        entries = [rng.randrange(1 << 11) for _ in range(8)]
        program.stage(row, [leaf(3, value) for value in entries])
        order = list(range(8))
        rng.shuffle(order)
        for quarter in range(2):
            indices = order[4 * quarter:4 * quarter + 4]
            for register, index in zip(RESULTS, indices):
                writer.string(format(index, "03b"))
                program.emit("vlc", rd=register, operand=descriptor(3, row))
            folded_record([entries[index] for index in indices])

    # REGISTERS
    # Every register is written twice by a field and twice by the ALU, each time with every bit the
    # opposite of the last: random words by field, inverted by the ALU, the inverse words by field,
    # inverted again. After each inversion r1 takes the exclusive or of all registers, R0 included, which
    # must read as 0 after a field and an ALU write; r1 and three other registers go to a record, once
    # MODE, PIC_W and SLICE_XY hold their values again.
    words = [rng.randrange(1 << 32) for _ in range(32)]
    for inverse in (0, 1):
        registers = {0: 0}
        for register in range(32):
            value = words[register] ^ (MASK32 if inverse else 0)
            writer.u(32, value)
            program.emit("getu", rd=register, operand=31)
            if register:
                registers[register] = value
        for register in range(32):
            program.alu(register, register, "xor", immediate=-1)
            if register:
                registers[register] ^= MASK32
        for register in [0] + list(range(2, 32)):
            program.alu(1, 1, "xor", rb=register)
            registers[1] ^= registers[register]
        program.alu(MODE, 0, "mov", immediate=3)
        program.alu(PIC_W, 0, "mov", immediate=16)
        program.alu(SLICE_XY, 0, "mov", immediate=0)
        program.alu(MB_Y, 0, "mov", rb=1)
        folded_record([registers[1], registers[MB_TYPE], registers[QP], registers[CBP]])

    # END OF DATA
    # The unit ends with a plain byte and a byte holding the stop bit. The read past the end comes last in
    # the unit, because every macroblock after it has status 2.
    writer.align_zero()
    data = writer.tobytes() + bytes([0xA5, 0x80])
    program.emit("align")
    program.emit("eou", rd=1)
    program.emit("more", rd=2)
    program.emit("getu", rd=3, operand=7)
    program.emit("more", rd=4)
    record([0, 1, 0xA5, 0])
    program.emit("eou", rd=1)
    program.emit("getu", rd=2, operand=7)
    program.emit("eou", rd=3)
    record([0, 0x80, 1, 0])

    # SIGNED MINIMUM AND MAXIMUM
    program.alu(5, 0, "mov", immediate=-5)
    program.alu(6, 0, "mov", immediate=7)
    program.alu(MB_Y, 6, "min", immediate=-2)
    program.alu(MB_TYPE, 5, "max", immediate=3)
    program.alu(QP, 6, "max", immediate=-2)
    program.alu(CBP, 5, "min", immediate=3)
    folded_record([-2, 3, 7, -5])

    # LOOPS
    # Two loops that end on one address, a loop of count 0, and an inner loop that ends before the outer.
    # Once both loops are done, a jump to their last address runs it once as plain code.
    clear(1, 2, 3, 4, 7)
    program.alu(6, 0, "mov", immediate=2)
    program.emit("loop", target="shared_end", operand=11)
    program.alu(1, 1, "add", immediate=1)
    program.emit("loop", ra=6, target="shared_end")
    program.label("shared_end")
    program.alu(2, 2, "add", immediate=1)
    program.alu(0, 7, "add", immediate=0, flow="bnz", target="loops_done")
    program.alu(7, 0, "mov", immediate=1, flow="jump", target="shared_end")
    program.label("loops_done")
    program.emit("loop", target="skipped_end", operand=0)
    program.label("skipped_end")
    program.alu(3, 3, "add", immediate=1)
    program.emit("loop", target="outer_end", operand=2)
    program.emit("loop", target="inner_end", operand=7)
    program.label("inner_end")
    program.alu(4, 4, "add", immediate=1)
    program.label("outer_end")
    program.alu(4, 4, "add", immediate=10)
    record([11, 23, 0, 34])

    # CALLS FOUR DEEP AND DISPATCH
    clear(1, 2, 3, 4)
    program.emit("nop", flow="call", target="first_call")
    program.emit("nop", flow="call", target="dispatch_small")
    program.alu(4, 3, "mov", rb=3)
    program.emit("nop", flow="call", target="dispatch_large")
    record([1111, 0, 15, 2])

    # ALU FUNCTIONS
    # Operands of both signs, and shift counts above 31 of which only bits 4:0 count. The results pass
    # the fold subroutine. Functions 14 and 15 are not defined and not tried.
    values = {0: 0}

    def compute(rd, ra, function, rb=0, immediate=None):
        if immediate is None:
            b = values[rb]
        else:
            b = immediate & 0xFFFF
            b |= 0xFFFF0000 if b & 0x8000 else 0
        program.alu(rd, ra, function, rb=rb, immediate=immediate)
        values[rd] = alu_result(function, values[ra], b) if rd else 0
        return values[rd]

    for register, high, low in ((5, 0x8765, 0x4321), (6, 0x1234, 0x5678)):
        compute(register, 0, "mov", immediate=high)
        compute(register, register, "shl", immediate=16)
        compute(register, register, "or", immediate=low)
    compute(7, 0, "mov", immediate=35)
    compute(8, 0, "mov", immediate=-16)
    alu_groups = [
        [(5, "sub", 6, None), (5, "and", 6, None), (5, "or", 6, None), (5, "xor", 6, None)],
        [(5, "shl", 7, None), (5, "shr", 7, None), (5, "sar", 7, None), (6, "sar", 8, None)],
        [(5, "slt", 6, None), (6, "slt", 5, None), (5, "sltu", 6, None), (6, "sltu", 5, None)],
        [(5, "add", 6, None), (6, "sub", 5, None), (8, "shr", 8, None), (5, "seq", 6, None)],
        [(8, "slt", 0, -15), (6, "sltu", 0, -1), (5, "min", 6, None), (5, "max", 6, None)],
    ]
    for group in alu_groups:
        results = [compute(rd, ra, function, rb, immediate)
                   for rd, (ra, function, rb, immediate) in zip(RESULTS, group)]
        folded_record(results)

    # BRANCHES
    # Each branch skips one add of 4 when taken, so a counter gains 1 for a taken branch and 5 for one
    # not taken. DISP of a negative result takes the last entry, as the minimum is unsigned.
    clear(1, 2, 3, 4)
    program.emit("nop", flow="call", target="dispatch_negative")
    program.alu(4, 0, "mov", rb=3)
    clear(3)
    branches = [(1, "bz", 0, 0), (1, "bz", 5, None), (2, "bneg", 5, None), (2, "bneg", 6, None),
                (3, "bnz", 0, 0), (3, "bnz", 8, None)]
    for index, (counter, flow, rb, immediate) in enumerate(branches):
        label = "branch_%d" % index
        program.alu(0, 0, "mov", rb=rb, immediate=immediate, flow=flow, target=label)
        program.alu(counter, counter, "add", immediate=4)
        program.label(label)
        program.alu(counter, counter, "add", immediate=1)
    record([6, 6, 6, 15])

    # END OF THE UNIT
    # A macroblock with status 1 is not counted. Two RECORDs follow its header in order; the second reads
    # the first one's rd again, which RECORD must not write. A field then reads past the end of data:
    # zeros, the overrun event, EOU of 3, and status 2 for the next macroblock. The unit's status is 2.
    clear(1, 2, 3, 4)
    record([0, 0, 0, 0], status=1)
    program.emit("record", rd=8, ra=5, rb=6, operand=4)
    program.emit("record", rd=8, ra=6, rb=5, operand=5 | 1 << 4)
    raw = [(0, 4 << 92 | (values[8] & 0xFFFFFFF) << 64 | values[5] << 32 | values[6]),
           (1, 5 << 92 | (values[8] & 0xFFFFFFF) << 64 | values[6] << 32 | values[5])]
    program.emit("getu", rd=2, operand=7)
    program.emit("eou", rd=3)
    record([0, 0, 3, 0], status=2)
    program.emit("unitend", operand=2)
    program.label("idle")
    program.emit("nextunit", flow="jump", target="idle", operand=1)

    # SUBROUTINES
    for depth, name in enumerate(("first_call", "second_call", "third_call", "fourth_call")):
        program.label(name)
        program.alu(1, 1, "add", immediate=10 ** (3 - depth))
        if depth < 3:
            program.emit("nop", flow="call", target=("second_call", "third_call", "fourth_call")[depth])
        program.emit("nop", flow="ret")
    program.label("dispatch_small")
    program.alu(0, 0, "mov", immediate=2, flow="disp", target="dispatch_table")
    program.label("dispatch_large")
    program.alu(0, 0, "mov", immediate=20, flow="disp", target="dispatch_table")
    program.label("dispatch_negative")
    program.alu(0, 0, "mov", rb=5, flow="disp", target="dispatch_table")
    program.label("dispatch_table")
    for value in range(16):
        program.alu(3, 0, "mov", immediate=value, flow="ret")

    # FOLD AND RECORD
    # MB_Y, MB_TYPE, QP and CBP each take the exclusive or of their six-bit groups in their low bits, and
    # are sent as one macroblock's header.
    program.label("fold_record")
    for register in RESULTS:
        program.alu(12, 0, "mov", rb=register)
        program.emit("loop", target="fold_%d" % register, operand=5)
        program.alu(12, 12, "shr", immediate=6)
        program.label("fold_%d" % register)
        program.alu(register, register, "xor", rb=12)
    program.emit("mbstart")
    program.emit("mbend")
    program.emit("nop", flow="ret")

    for index, (mb_y, mb_type, quant, cbp, status) in enumerate(groups):
        expect.macroblock(header_record(index, mb_y, 1, mb_type=mb_type, quant=quant, cbp=cbp, status=status))
        if index == len(groups) - 2:
            expect.records.extend(raw)
    expect.unit_end(2, data, sum(1 for group in groups if group[4] == 0))
    image = "".join(line + "\n" for line in program.image())
    return CaseResult("program", [data], expect, [("program_words", len(program.words))],
                      extra_files={"image.hex": image})


# Register counts beyond 16 bits; the low halves stay below 0x8000, as the immediate is sign-extended.
LOOP_COUNTS = (65536, 65537, 70000, 131075)


@case("loop_counts", 5002)
def loop_counts(rng):
    """A macroblock with status 2 in a unit that ends with UNITEND 1, which must set SYNTAX_ERROR alone. Then
    LOOP with its count in a register and a body of one ADD, and one RECORD a count with the index, the
    passes and the count."""
    program = Program()
    expect = Output()
    units = [bytes(rng.randrange(256) for _ in range(4)) for _ in range(2)]
    program.alu(MODE, 0, "mov", immediate=3)
    program.alu(PIC_W, 0, "mov", immediate=16)
    program.alu(SLICE_XY, 0, "mov", immediate=0)

    # STATUS 2 UNDER UNITEND 1
    program.emit("getu", rd=8, operand=7)
    program.alu(MB_X, 0, "mov", immediate=5)
    program.alu(MB_Y, 0, "mov", immediate=2)
    for register in (MB_TYPE, QP, CBP):
        program.alu(register, 0, "mov", immediate=0)
    program.emit("mbstart")
    program.emit("mbend", operand=1 << 5)
    program.emit("unitend", operand=1)
    program.emit("nextunit", operand=1)
    expect.macroblock(header_record(5, 2, 1, status=2))
    expect.unit_end(2, units[0], 0)

    # COUNTS
    program.emit("getu", rd=8, operand=7)
    for index, count in enumerate(LOOP_COUNTS):
        program.alu(6, 0, "mov", immediate=count >> 16)
        program.alu(6, 6, "shl", immediate=16)
        program.alu(6, 6, "or", immediate=count & 0xFFFF)
        program.alu(1, 0, "mov", immediate=0)
        program.alu(7, 0, "mov", immediate=index)
        program.emit("loop", ra=6, target="count_%d" % index)
        program.label("count_%d" % index)
        program.alu(1, 1, "add", immediate=1)
        program.emit("record", rd=7, ra=1, rb=6, operand=4 | 1 << 4)
        expect.records.append((1, 4 << 92 | index << 64 | count << 32 | count))
    program.emit("unitend", operand=0)
    program.label("idle")
    program.emit("nextunit", flow="jump", target="idle", operand=1)
    expect.unit_end(0, units[1], 0)
    image = "".join(line + "\n" for line in program.image())
    return CaseResult("program", units, expect, [("program_words", len(program.words)),
                                                 ("loop_counts", " ".join(map(str, LOOP_COUNTS)))],
                      extra_files={"image.hex": image})


# The word that the axil run offers while the sequencer runs, changed in bit 0, which is bit 0 of its
# immediate.
COMMIT_WORD = 300
COMMIT_VALUE = 0x2C5A


@case("commit_word", 5003)
def commit_word(rng):
    """One unit after every reset runs word COMMIT_WORD, a MOV of a constant, and sends the constant in a
    RECORD. Until the unit arrives the sequencer waits at NEXTUNIT with the run permit high."""
    program = Program()
    expect = Output()
    unit = bytes(rng.randrange(256) for _ in range(8))
    program.emit("nextunit")
    program.emit("nop", flow="jump", target="commit")
    while len(program.words) < COMMIT_WORD:
        program.emit("nop", flow="jump", target="idle")
    program.label("commit")
    program.alu(5, 0, "mov", immediate=COMMIT_VALUE)
    program.emit("record", ra=5, operand=4 | 1 << 4)
    program.emit("unitend")
    program.label("idle")
    program.emit("nextunit", flow="jump", target="idle", operand=1)
    expect.records.append((1, 4 << 92 | COMMIT_VALUE << 32))
    expect.unit_end(0, unit, 0)
    image = program.image()
    if int(image[COMMIT_WORD], 16) & 0xFFFF != COMMIT_VALUE:
        raise SystemExit("commit_word: word %d is not the MOV of the constant" % COMMIT_WORD)
    changed = record_lines([(1, 4 << 92 | (COMMIT_VALUE ^ 1) << 32)])[0]
    return CaseResult("program", [unit], expect, [("program_words", len(program.words)),
                                                  ("commit_word", COMMIT_WORD), ("changed_record", changed)],
                      extra_files={"image.hex": "".join(line + "\n" for line in image)})


# HEADER RECORDS UNDER LONG HOLDS
# Each unit of two bytes {8 * i, 0x80} sends the headers of macroblocks 8 * i, 8 * i + 1 (skipped) and
# 8 * i + 2 in row 3 from three MBENDs with no MBSTART between them. The backpressure run holds the records
# back, so that an MBEND waits while the header of the one before it is still at the port.
HELD_UNITS = 30
HELD_ROW = 3
HELD_MOTION_CODE = 3


def held_headers_program(mpeg2):
    """The MPEG-2 program also moves the horizontal predictor by a motion code of 3 in each unit, and its
    first MBEND sends the vector record."""
    program = Program()
    program.alu(MODE, 0, "mov", immediate=2 if mpeg2 else 3)
    program.alu(PIC_W, 0, "mov", immediate=240)
    program.alu(SLICE_XY, 0, "mov", immediate=0)
    for register in (MB_TYPE, QP, CBP):
        program.alu(register, 0, "mov", immediate=0)
    if mpeg2:
        program.alu(F_CODE, 0, "mov", immediate=0x11)
        program.alu(2, 0, "mov", immediate=HELD_MOTION_CODE)
    program.emit("nextunit")
    program.label("unit")
    program.emit("getu", rd=1, operand=7)
    program.alu(MB_X, 0, "mov", rb=1)
    program.alu(MB_Y, 0, "mov", immediate=HELD_ROW)
    program.emit("mbstart")
    if mpeg2:
        program.emit("m2mv", ra=2)
    program.emit("mbend", operand=4 if mpeg2 else 0)
    program.alu(MB_X, MB_X, "add", immediate=1)
    program.emit("mbend", operand=1)
    program.alu(MB_X, MB_X, "add", immediate=1)
    program.emit("mbend")
    program.emit("unitend")
    program.label("idle")
    program.emit("nextunit", flow="jump", target="unit", operand=1)
    return program


def held_headers_result(mpeg2):
    program = held_headers_program(mpeg2)
    expect = Output()
    units = [bytes([8 * index, 0x80]) for index in range(HELD_UNITS)]
    h264 = 0 if mpeg2 else 1
    vector = 0
    for unit in units:
        first = unit[0]
        if mpeg2:
            # f_code 1: the predictor stays within -16 to 15
            vector += HELD_MOTION_CODE
            if vector > 15:
                vector -= 32
            expect.macroblock(header_record(first, HELD_ROW, h264), [vector_record(0, 0, vector, 0)])
        else:
            expect.macroblock(header_record(first, HELD_ROW, h264))
        expect.macroblock(header_record(first + 1, HELD_ROW, h264, skipped=1))
        expect.macroblock(header_record(first + 2, HELD_ROW, h264))
        expect.unit_end(0, unit, 3)
    image = "".join(line + "\n" for line in program.image())
    return CaseResult("program", units, expect, [("program_words", len(program.words))],
                      extra_files={"image.hex": image})


@case("held_headers", 5004)
def held_headers(rng):
    return held_headers_result(mpeg2=False)


@case("held_headers_mpeg2", 5005)
def held_headers_mpeg2(rng):
    return held_headers_result(mpeg2=True)


# OUTPUT

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def build(name):
    function, seed = CASES[name]
    rng = random.Random(seed)
    result = function(rng)
    if result.outputs and result.stream_format != "program":
        decoded = decode_units(result.units, result.stream_format)
        problems = first_difference(result.expect, decoded)
        if problems:
            raise SystemExit("%s: decoder disagrees with encoder: %s" % (name, problems))
    return result, seed


def first_difference(expect, decoded):
    from .outputs import describe_record
    for label, want, got in (("record", expect.records, decoded.records), ("beat", expect.beats, decoded.beats)):
        for index in range(max(len(want), len(got))):
            a = want[index] if index < len(want) else None
            b = got[index] if index < len(got) else None
            if a != b:
                if label == "record":
                    a = a and (a[0], describe_record(a[1]))
                    b = b and (b[0], describe_record(b[1]))
                else:
                    a = a and (a[0], "%032x" % a[1])
                    b = b and (b[0], "%032x" % b[1])
                return "%s %d expected %s decoded %s" % (label, index, a, b)
    return None


def rule_records(rule, header, vector):
    """The header and vector records of a run of skipped macroblocks, from their position alone."""
    records = []
    for address in range(rule["first_mb"], rule["first_mb"] + rule["macroblocks"]):
        x, y = address % rule["width"], address // rule["width"]
        records.append((header[0], header[1] | x << 83 | y << 74))
        records.append(vector)
    return records


def expand_rule(records, info):
    """rec.hex of a case with a rule, with the run put back."""
    rule = dict(at=int(info["rule_at"]), first_mb=int(info["rule_first_mb"]),
                macroblocks=int(info["rule_macroblocks"]), width=int(info["rule_width"]))
    header, vector = [(int(info[key][:1], 16), int(info[key][1:], 16)) for key in ("rule_header", "rule_vector")]
    return records[:rule["at"]] + rule_records(rule, header, vector) + records[rule["at"]:]


def cut_rule(records, rule):
    """Records without the run, and the run's templates: its first header with no position, and its vector
    record. Every record of the run must follow from them."""
    at, count = rule["at"], 2 * rule["macroblocks"]
    last, word = records[at]
    header = (last, word & ~(0x3FFFF << 74))
    vector = records[at + 1]
    if records[at:at + count] != rule_records(rule, header, vector):
        raise SystemExit("records of the run do not follow its rule")
    return records[:at] + records[at + count:], header, vector


def write_case(name, root):
    result, seed = build(name)
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    beats = stream_beats(result.units)
    write_lines(os.path.join(directory, "stream.hex"), stream_lines(beats))
    expect = result.expect
    if result.rule:
        # The run is left out of rec.hex and the bench sends it by rule. With no coef.hex, the firmware
        # check passes over the case.
        if expect.beats:
            raise SystemExit("%s: a case with records by rule has coefficient beats" % name)
        records, header, vector = cut_rule(expect.records, result.rule)
        write_lines(os.path.join(directory, "rec.hex"), record_lines(records))
        result.info += [("rule_at", result.rule["at"]), ("rule_first_mb", result.rule["first_mb"]),
                        ("rule_macroblocks", result.rule["macroblocks"]), ("rule_width", result.rule["width"]),
                        ("rule_header", record_lines([header])[0]), ("rule_vector", record_lines([vector])[0])]
    elif result.outputs:
        write_lines(os.path.join(directory, "coef.hex"), coef_lines(expect.beats))
        write_lines(os.path.join(directory, "rec.hex"), record_lines(expect.records))
    else:
        # Rate firmware reads every field of its one unit and then ends the unit, so the only
        # result is the unit-end record that every unit sends.
        write_lines(os.path.join(directory, "coef.hex"), [])
        ending = Output()
        for unit in result.units:
            ending.unit_end(0, unit, 0)
        write_lines(os.path.join(directory, "rec.hex"), record_lines(ending.records))
    for file_name, text in result.extra_files.items():
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write(text)
    bits = sum(8 * len(unit) for unit in result.units)
    macroblocks = sum(1 for last, word in expect.records if word >> 92 == 1) if expect else 0
    lines = [("generator", GENERATOR), ("seed", seed), ("format", result.stream_format),
             ("units", len(result.units)), ("words", len(beats)), ("bits", bits)]
    if result.outputs:
        lines += [("macroblocks", macroblocks), ("beats", len(expect.beats)), ("records", len(expect.records))]
        if macroblocks:
            lines.append(("stream_bits_per_mb", "%.1f" % (bits / macroblocks)))
    lines += result.info
    write_lines(os.path.join(directory, "info.txt"), ["%s %s" % pair for pair in lines])
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.streamgen")
    parser.add_argument("--all", action="store_true", help="write every case")
    parser.add_argument("--case", action="append", default=[], help="write one case")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_args(argv)
    if arguments.list:
        print("\n".join(CASES))
        return 0
    names = list(CASES) if arguments.all else arguments.case
    if not names:
        parser.error("name a case or give --all")
    for name in names:
        if name not in CASES:
            parser.error("no case " + name)
        lines = write_case(name, os.path.normpath(arguments.out))
        print(name + ": " + ", ".join("%s %s" % pair for pair in lines[2:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
