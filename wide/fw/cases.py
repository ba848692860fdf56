import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from model import h264_plans as plans                                    # noqa: E402
from model.bitstream import BitWriter                                    # noqa: E402
from model.decode import decode_units                                    # noqa: E402
from model.h264_encoder import H264Encoder, SLICE_I, SLICE_P             # noqa: E402
from model.mpeg2_encoder import Mpeg2Encoder, start_code, picture_fields  # noqa: E402
from model import mpeg2_tables as tables                                  # noqa: E402
from model.h264 import slice_parameter_record                             # noqa: E402
from model.outputs import (Output, header_record, vector_record, stream_beats, stream_lines, coef_lines,  # noqa: E402
                           record_lines, parameter_record)
from model.streamgen import vector_target, first_difference, mpeg2_slice_plans, partition_plan   # noqa: E402

GENERATOR = "python3 -m fw.cases"
SEED = 4001


def header_variants(rng):
    """H.264 header syntax that the firmware parses but the other cases leave out."""
    expect = Output()
    encoder = H264Encoder(rng, expect)
    encoder.sequence_parameter_set(profile=100, level=40, width=11, height=3, log2_max_frame_num=9, poc_type=1)
    encoder.picture_parameter_set(identifier=3, references=3, init_qp=33, bottom_field_poc=1, extension=True)
    encoder.picture_parameter_set(identifier=2, references=1, init_qp=21, constrained=1, deblocking=0,
                                  bottom_field_poc=1)
    density = plans.Density(block=0.3, qp_delta=0.5)

    # I slices on both parameter sets, the second starting mid-row
    encoder.new_picture(pps=3)
    first = [plans.intra4x4(rng, density) if rng.random() < 0.6 else plans.intra16x16(rng, density)
             for _ in range(15)]
    encoder.slice(first, 0, SLICE_I, pps=3, idr=True, nal_ref_idc=1, qp=40)
    second = [plans.intra4x4(rng, density) for _ in range(18)]
    encoder.slice(second, 15, SLICE_I, pps=2, idr=True, nal_ref_idc=1, qp=12)

    # P slices, one with an overridden reference count, one not a reference
    encoder.new_picture(pps=3)
    mixed = []
    for _ in range(20):
        draw = rng.random()
        if draw < 0.3:
            mixed.append(plans.skip())
        elif draw < 0.6:
            mixed.append(plans.inter(rng, density, "16x16", [vector_target(rng, 2)]))
        elif draw < 0.85:
            mixed.append(plans.inter(rng, density, "16x8", [vector_target(rng, 2), vector_target(rng, 2)]))
        else:
            mixed.append(plans.intra4x4(rng, density))
    encoder.slice(mixed, 0, SLICE_P, pps=3, frame_num=1, qp=30, references=2, nal_ref_idc=2)
    rest = [plans.skip() if rng.random() < 0.4 else plans.inter(rng, density, "16x16", [vector_target(rng, 1)])
            for _ in range(13)]
    encoder.slice(rest, 20, SLICE_P, pps=2, frame_num=1, qp=20, nal_ref_idc=0)

    # non-IDR I slices with reference marking, then a new SPS with pic_order_cnt_lsb and its bottom delta
    for frame_num in (2, 3):
        encoder.new_picture(pps=3)
        for first in (0, 11, 22):
            wrapping = plans.Density(block=0.3, qp_delta=0.9)
            macroblocks = [plans.intra4x4(rng, wrapping) if rng.random() < 0.5 else plans.intra16x16(rng, wrapping)
                           for _ in range(11)]
            encoder.slice(macroblocks, first, SLICE_I, pps=3, frame_num=frame_num, nal_ref_idc=2, qp=50)
    encoder.sequence_parameter_set(profile=77, level=40, width=11, height=3, log2_max_frame_num=4, poc_type=0,
                                   log2_max_poc_lsb=9)
    encoder.picture_parameter_set(identifier=1, references=1, init_qp=2, bottom_field_poc=1)
    encoder.new_picture(pps=1)
    macroblocks = [plans.intra4x4(rng, plans.Density(qp_delta=0.9)) for _ in range(33)]
    encoder.slice(macroblocks, 0, SLICE_I, pps=1, idr=True, nal_ref_idc=3, qp=1)
    return encoder.units, expect


# UNSUPPORTED SYNTAX
# Units written bit by bit carry the status that the specification gives them, so the model's decode is
# checked against it as well.
UNSUPPORTED = 1
SYNTAX_ERROR = 2


def h264_unit(encoder, writer, nal_ref_idc, nal_type, status):
    writer.trailing_bits()
    encoder.expect.unit_end(status, encoder.nal(writer, nal_ref_idc, nal_type), 0)


def h264_sps(encoder, status, profile=77, chroma=1, luma_depth=0, chroma_depth=0, frame_mbs_only=1, width=11,
             height=3, identifier=0, poc_type=0, poc_cycle=0, bypass=0, scaling=0, frame_num_bits=4, references=4,
             gaps=0):
    writer = BitWriter()
    writer.u(8, profile)
    writer.u(8, 0)
    writer.u(8, 40)
    writer.ue(identifier)
    if profile == 100:
        writer.ue(chroma)
        if chroma == 3:
            writer.u(1, 0)
        writer.ue(luma_depth)
        writer.ue(chroma_depth)
        writer.u(1, bypass)
        writer.u(1, scaling)
    writer.ue(frame_num_bits - 4)
    writer.ue(poc_type)
    if poc_type == 0:
        writer.ue(2)            # log2_max_pic_order_cnt_lsb 6
    elif poc_type == 1:
        writer.u(1, 0)
        writer.se(1)
        writer.se(-1)
        writer.ue(poc_cycle)
        for _ in range(min(poc_cycle, 255)):
            writer.se(2)
    writer.ue(references)
    writer.u(1, gaps)
    writer.ue(width - 1)
    writer.ue(height - 1)
    writer.u(1, frame_mbs_only)
    if not frame_mbs_only:
        writer.u(1, 0)
    writer.u(3, 0b100)          # direct_8x8_inference_flag, no cropping, no VUI
    h264_unit(encoder, writer, 3, 7, status)


def h264_pps(encoder, identifier, status, cabac=0, slice_groups=0, transform_8x8=None, sps=0, references=1,
             init_qp=26, weighted=0, chroma=0, scaling=0, second_chroma=0):
    writer = BitWriter()
    writer.ue(identifier)
    writer.ue(sps)
    writer.u(1, cabac)
    writer.u(1, 0)
    writer.ue(slice_groups)
    if slice_groups:
        writer.ue(0)            # slice_group_map_type
        for _ in range(slice_groups + 1):
            writer.ue(3)
    writer.ue(references - 1)
    writer.ue(0)
    writer.u(1, weighted)
    writer.u(2, 0)
    writer.se(init_qp - 26)
    writer.se(0)
    writer.se(chroma)
    writer.u(3, 0b100)
    if transform_8x8 is not None:
        writer.u(1, transform_8x8)
        writer.u(1, scaling)
        writer.se(second_chroma)
    h264_unit(encoder, writer, 3, 8, status)


def h264_slice_header(encoder, slice_type, status, pps=0, references=None, first_mb=0, modification=0, adaptive=0,
                      qp_delta=0, deblocking=(1,), weighted=0):
    """A non-IDR slice header on the SPS of h264_sps and a PPS with deblocking fields, then one skip run."""
    writer = BitWriter()
    writer.ue(first_mb)
    writer.ue(slice_type)
    writer.ue(pps)
    writer.u(4, 1)
    writer.u(6, 0)
    if slice_type % 5 == SLICE_P:
        writer.u(1, references is not None)
        if references is not None:
            writer.ue(references - 1)
        writer.u(1, modification)
        if modification:
            writer.ue(0)
            writer.ue(0)
            writer.ue(3)
        if weighted:
            writer.string("1 1 0 0")    # both denominators 0, no weights for the one reference
    writer.u(1, adaptive)
    if adaptive:
        writer.ue(1)
        writer.ue(0)
        writer.ue(0)
    writer.se(qp_delta)
    writer.ue(deblocking[0])    # disable_deblocking_filter_idc
    for offset in deblocking[1:]:
        writer.se(offset)
    writer.ue(0)
    h264_unit(encoder, writer, 2, 1, status)


def unsupported_h264(rng):
    """Parameter sets and slices that the block does not support, each followed by syntax that it does."""
    expect = Output()
    encoder = H264Encoder(rng, expect)
    density = plans.Density(block=0.3, qp_delta=0.5)

    # slices before any parameter set
    h264_slice_header(encoder, 2, SYNTAX_ERROR)
    h264_pps(encoder, 0, 0)
    h264_slice_header(encoder, 2, SYNTAX_ERROR)

    encoder.sequence_parameter_set(profile=77, level=40, width=11, height=3, log2_max_frame_num=4, poc_type=0,
                                   log2_max_poc_lsb=6)
    encoder.picture_parameter_set(identifier=0, references=1)
    encoder.new_picture(pps=0)
    encoder.slice([plans.intra4x4(rng, density) for _ in range(5)], 0, SLICE_I, pps=0, idr=True, nal_ref_idc=1)

    # picture parameter sets, and slices on them
    for identifier, fields in ((1, dict(cabac=1)), (3, dict(slice_groups=1)), (3, dict(transform_8x8=1)),
                               (5, dict(cabac=1))):
        h264_pps(encoder, identifier, UNSUPPORTED, **fields)
        if identifier < 4:
            h264_slice_header(encoder, 2, UNSUPPORTED, pps=identifier)

    # B, SP and SI slices, a slice type beyond range, and more than 16 reference pictures
    for slice_type in (1, 3, 4, 6, 8, 9):
        h264_slice_header(encoder, slice_type, UNSUPPORTED)
    h264_slice_header(encoder, 12, SYNTAX_ERROR)
    h264_slice_header(encoder, 0, UNSUPPORTED, references=17)
    encoder.new_picture(pps=0)
    encoder.slice([partition_plan(rng, density, shape, 16) for shape in ("16x16", "8x8", "8x16", "16x8")], 0,
                  SLICE_P, pps=0, frame_num=1, references=16)

    # sequence parameter sets, each followed by a slice on it
    for fields in (dict(profile=100, chroma=2), dict(profile=100, chroma=0), dict(profile=100, chroma=3),
                   dict(profile=100, luma_depth=2), dict(profile=100, chroma_depth=1), dict(frame_mbs_only=0),
                   dict(width=513), dict(height=513), dict(profile=100, bypass=1), dict(profile=100, scaling=1),
                   dict(gaps=1)):
        h264_sps(encoder, UNSUPPORTED, **fields)
        h264_slice_header(encoder, 2, UNSUPPORTED)
    h264_sps(encoder, 0, width=512, height=512)

    # scaling matrices, weighted prediction, list modification and adaptive marking
    h264_pps(encoder, 1, UNSUPPORTED, transform_8x8=0, scaling=1)
    h264_slice_header(encoder, 2, UNSUPPORTED, pps=1)
    h264_pps(encoder, 2, 0, weighted=1)
    h264_slice_header(encoder, 0, UNSUPPORTED, pps=2, weighted=1)
    h264_slice_header(encoder, 0, UNSUPPORTED, modification=1)
    h264_slice_header(encoder, 2, UNSUPPORTED, adaptive=1)
    h264_sps(encoder, 0, profile=100)
    encoder.new_picture(pps=0)
    encoder.slice([plans.intra4x4(rng, density) for _ in range(5)], 0, SLICE_I, pps=0, idr=True, nal_ref_idc=1)
    return encoder.units, expect


def syntax_h264(rng):
    """Parameter set identifiers and fields out of range, and the limits of the kept parameter sets."""
    expect = Output()
    encoder = H264Encoder(rng, expect)
    density = plans.Density(block=0.3, qp_delta=0.5)
    sequence = dict(profile=77, level=40, width=11, height=3, log2_max_frame_num=4, poc_type=0, log2_max_poc_lsb=6)
    encoder.sequence_parameter_set(**sequence)
    encoder.picture_parameter_set(identifier=0, references=1)

    # an SPS identifier beyond 31 leaves the kept SPS, and pic_order_cnt_type 3 or a cycle of 256 removes it
    h264_sps(encoder, SYNTAX_ERROR, identifier=32)
    encoder.new_picture(pps=0)
    encoder.slice([plans.intra4x4(rng, density) for _ in range(4)], 0, SLICE_I, pps=0, idr=True, nal_ref_idc=1)
    h264_sps(encoder, SYNTAX_ERROR, poc_type=3)
    h264_slice_header(encoder, 2, SYNTAX_ERROR)
    encoder.sequence_parameter_set(**sequence)
    h264_sps(encoder, SYNTAX_ERROR, poc_type=1, poc_cycle=256)
    h264_slice_header(encoder, 2, SYNTAX_ERROR)
    h264_sps(encoder, 0, poc_type=1, poc_cycle=255)
    h264_sps(encoder, SYNTAX_ERROR, frame_num_bits=17)
    h264_sps(encoder, SYNTAX_ERROR, references=17)
    encoder.sequence_parameter_set(**sequence)

    # a forbidden_zero_bit set
    encoder.units.append(bytes([0xE7]) + encoder.units[-1][1:])
    expect.unit_end(SYNTAX_ERROR, encoder.units[-1], 0)

    # PPS identifiers above 3 are not kept, and fields out of range leave the identifier without a set
    h264_pps(encoder, 256, SYNTAX_ERROR)
    h264_pps(encoder, 4, UNSUPPORTED)
    h264_slice_header(encoder, 2, UNSUPPORTED, pps=4)
    h264_slice_header(encoder, 2, UNSUPPORTED, pps=9)
    h264_pps(encoder, 1, SYNTAX_ERROR, sps=32)
    h264_slice_header(encoder, 2, SYNTAX_ERROR, pps=1)
    h264_pps(encoder, 2, SYNTAX_ERROR, references=33)
    h264_slice_header(encoder, 2, SYNTAX_ERROR, pps=2)
    h264_pps(encoder, 2, UNSUPPORTED, references=33, transform_8x8=1)
    h264_slice_header(encoder, 2, UNSUPPORTED, pps=2)
    for init_qp in (-1, 52):
        h264_pps(encoder, 3, SYNTAX_ERROR, init_qp=init_qp)
        h264_slice_header(encoder, 2, SYNTAX_ERROR, pps=3)
    for fields in (dict(chroma=13), dict(chroma=-13), dict(transform_8x8=0, second_chroma=-13)):
        h264_pps(encoder, 3, SYNTAX_ERROR, **fields)
        h264_slice_header(encoder, 2, SYNTAX_ERROR, pps=3)

    # slice header fields out of range, and a first macroblock beyond the picture
    h264_pps(encoder, 3, 0)
    for fields in (dict(deblocking=(3,)), dict(deblocking=(0, 7, 0)), dict(deblocking=(2, 0, -7)),
                   dict(qp_delta=26), dict(first_mb=33)):
        h264_slice_header(encoder, 2, SYNTAX_ERROR, pps=3, **fields)
    encoder.new_picture(pps=0)
    encoder.slice([plans.intra4x4(rng, density) for _ in range(3)], 0, SLICE_I, pps=0, idr=True, nal_ref_idc=1)

    # one SPS is kept, so a PPS on another identifier finds none until that SPS arrives
    encoder.picture_parameter_set(identifier=3, sps=1, references=2, init_qp=51)
    h264_slice_header(encoder, 2, SYNTAX_ERROR, pps=3)
    encoder.sequence_parameter_set(identifier=1, **sequence)
    encoder.new_picture(pps=3)
    encoder.slice([plans.intra4x4(rng, density) for _ in range(5)], 0, SLICE_I, pps=3, idr=True, nal_ref_idc=1)
    h264_slice_header(encoder, 2, SYNTAX_ERROR, pps=0)
    return encoder.units, expect


# P MACROBLOCK TYPES, I_PCM AND THEIR FAULTS

RAW_SLICE = dict(nal_ref_idc=2, deblocking_idc=1, height=3, width=11, idr=0, pps_id=0, constrained_intra_pred=0,
                 alpha=0, beta=0, second_chroma_offset=0, chroma_offset=0, log2_max_frame_num=4,
                 max_num_ref_frames=4, no_output=0, poc_lsb=0, idr_pic_id=0, frame_num=1)


def h264_macroblock_fault(encoder, slice_type, references, body, mb_type, intra=0):
    """A slice of the SPS of h264_sps and PPS 0 of h264_pps whose first macroblock fails in its body, which
    sends the parameter record and the macroblock's header with status 2."""
    writer = BitWriter()
    writer.ue(0)
    writer.ue(slice_type)
    writer.ue(0)
    writer.u(4, 1)
    writer.u(6, 0)
    if slice_type == SLICE_P:
        writer.u(1, 1)
        writer.ue(references - 1)
        writer.u(1, 0)
    writer.u(1, 0)
    writer.se(0)
    writer.ue(1)
    if slice_type == SLICE_P:
        writer.ue(0)            # mb_skip_run
    writer.ue(mb_type)
    body(writer)
    header = dict(RAW_SLICE, slice_type=slice_type, references=references)
    encoder.expect.parameters(slice_parameter_record(header))
    encoder.expect.macroblock(header_record(0, 0, 1, intra=intra, mb_type=mb_type, quant=26, status=SYNTAX_ERROR))
    h264_unit(encoder, writer, 2, 1, SYNTAX_ERROR)


def partitions_h264(rng):
    """Every P macroblock type and sub-macroblock type against 1, 2 and 16 references, I_PCM in I and P
    slices, and the faults of their syntax."""
    expect = Output()
    encoder = H264Encoder(rng, expect)
    density = plans.Density(block=0.3, qp_delta=0.3)
    encoder.sequence_parameter_set(profile=77, level=40, width=11, height=3, log2_max_frame_num=4, poc_type=2)
    encoder.picture_parameter_set(identifier=0, references=1)
    encoder.picture_parameter_set(identifier=1, references=2, constrained=1)

    # each sub_mb_type in each quadrant, P_8x8ref0, both two-partition types and I_PCM beside them
    shapes = [("8x8", [0, 1, 2, 3]), ("8x8", [3, 2, 1, 0]), ("8x8", [1, 3, 0, 2]), ("8x8", [2, 0, 3, 1]),
              ("8x8ref0", [3, 3, 3, 3]), ("16x8", None), ("8x16", None), ("16x16", None)]
    for references, pps in ((1, 0), (2, 1), (16, 0)):
        encoder.new_picture(pps=pps)
        macroblocks = []
        for shape, sub_types in shapes + shapes[::-1]:
            macroblocks.append(partition_plan(rng, density, shape, references, sub_types))
            draw = rng.random()
            if draw < 0.15:
                macroblocks.append(plans.skip())
            elif draw < 0.3:
                macroblocks.append(plans.pcm(rng))
            elif draw < 0.4:
                macroblocks.append(plans.intra4x4(rng, density))
        encoder.slice(macroblocks[:33], 0, SLICE_P, pps=pps, frame_num=1, references=references)
    encoder.new_picture(pps=1)
    macroblocks = [plans.pcm(rng) if index % 3 == 1 else plans.intra4x4(rng, density) for index in range(33)]
    encoder.slice(macroblocks, 0, SLICE_I, pps=1, idr=True, nal_ref_idc=1)

    # faults: ref_idx_l0 beyond the active count in each type that has one, sub_mb_type 4, I_PCM cut short
    h264_sps(encoder, 0)
    h264_pps(encoder, 0, 0)
    h264_macroblock_fault(encoder, SLICE_P, 3, lambda writer: (writer.ue(1), writer.ue(3)), 1)
    h264_macroblock_fault(encoder, SLICE_P, 16, lambda writer: (writer.ue(16), writer.ue(0)), 2)
    h264_macroblock_fault(encoder, SLICE_P, 3, lambda writer: ([writer.ue(0) for _ in range(4)], writer.ue(2),
                                                               writer.ue(3)), 3)
    h264_macroblock_fault(encoder, SLICE_P, 2, lambda writer: [writer.ue(sub) for sub in (1, 4, 0, 0)], 3)
    h264_macroblock_fault(encoder, SLICE_P, 1, lambda writer: [writer.ue(sub) for sub in (0, 0, 0, 4)], 4)
    for slice_type, mb_type in ((SLICE_I, 25), (SLICE_P, 30)):
        h264_macroblock_fault(encoder, slice_type, 1, lambda writer: [writer.u(8, 0x5A) for _ in range(200)],
                              mb_type, intra=1)
    encoder.sequence_parameter_set(profile=77, level=40, width=11, height=3, log2_max_frame_num=4, poc_type=2)
    encoder.picture_parameter_set(identifier=0, references=1)
    encoder.new_picture(pps=0)
    encoder.slice([plans.pcm(rng), plans.intra4x4(rng, density)], 0, SLICE_I, pps=0, idr=True, nal_ref_idc=1)
    return encoder.units, expect


# CYCLES OF EACH MACROBLOCK TYPE
# One slice a type, of 33 macroblocks without residual, every vector its own prediction, so that each
# difference is a one-bit code, then one of P_Skip and one of P_Skip between P_8x8 macroblocks. The
# simulator's cycles of a slice divided by its macroblocks give the type's cycles.
TIMING_TYPES = [("16x16", None, 1), ("16x8", None, 1), ("8x16", None, 1), ("8x8", [0, 0, 0, 0], 1),
                ("8x8", [1, 1, 1, 1], 1), ("8x8", [2, 2, 2, 2], 1), ("8x8", [3, 3, 3, 3], 1),
                ("8x8ref0", [0, 0, 0, 0], 2), ("16x16", None, 16), ("16x8", None, 16), ("8x16", None, 16),
                ("8x8", [0, 0, 0, 0], 16), ("8x8", [3, 3, 3, 3], 16)]


def timing_h264(rng):
    expect = Output()
    encoder = H264Encoder(rng, expect)
    empty = plans.Density(block=0.0, chroma=0.0, empty_pattern=0.0, qp_delta=0.0)
    encoder.sequence_parameter_set(profile=77, level=40, width=11, height=3, log2_max_frame_num=4, poc_type=2)
    encoder.picture_parameter_set(identifier=0, references=1)

    def same(predicted):
        return predicted

    for shape, sub_types, references in TIMING_TYPES:
        encoder.new_picture(pps=0)
        if sub_types is None:
            partitions = [(references - 1, same)] * (1 if shape == "16x16" else 2)
        else:
            partitions = [(references - 1, [same] * (1, 2, 2, 4)[sub_type]) for sub_type in sub_types]
        macroblocks = [plans.inter(rng, empty, shape, partitions, sub_types=sub_types) for _ in range(33)]
        encoder.slice(macroblocks, 0, SLICE_P, pps=0, frame_num=1, references=references)
    for slice_type in (SLICE_I, SLICE_P):
        encoder.new_picture(pps=0)
        encoder.slice([plans.pcm(rng) for _ in range(33)], 0, slice_type, pps=0, idr=slice_type == SLICE_I,
                      frame_num=1, nal_ref_idc=1)

    # P_Skip alone, then each P_Skip after the sixteen vector records of a P_8x8 of 4x4 sub-partitions
    encoder.new_picture(pps=0)
    encoder.slice([plans.skip() for _ in range(33)], 0, SLICE_P, pps=0, frame_num=2)
    encoder.new_picture(pps=0)
    smallest = [(0, [same] * 4)] * 4
    alternating = [plans.skip() if index % 2 else plans.inter(rng, empty, "8x8", smallest, sub_types=[3, 3, 3, 3])
                   for index in range(33)]
    encoder.slice(alternating, 0, SLICE_P, pps=0, frame_num=2)
    return encoder.units, expect


def mpeg2_unit(encoder, writer, status):
    writer.align_zero()
    encoder.units.append(writer.tobytes())
    encoder.expect.unit_end(status, encoder.units[-1], 0)


def mpeg2_raw(encoder, code, status):
    writer = BitWriter()
    start_code(writer, code)
    writer.u(32, 0x12345678)
    writer.u(8, 0)
    mpeg2_unit(encoder, writer, status)


def mpeg2_slice_start(encoder, status):
    writer = BitWriter()
    start_code(writer, 0x01)
    writer.u(24, 0x208000)
    mpeg2_unit(encoder, writer, status)


def mpeg2_sequence(encoder, status, horizontal=352, vertical=64, extension=True, extensions=(), user_data=False,
                   marker=1, extension_marker=1, chroma=1, stray=None, tail=b""):
    writer = BitWriter()
    start_code(writer, 0xB3)
    writer.u(12, horizontal & 0xFFF)
    writer.u(12, vertical & 0xFFF)
    writer.u(8, 0x13)
    writer.u(18, 1000)
    writer.u(1, marker)
    writer.u(10, 100)
    writer.u(3, 0)
    if extension:
        start_code(writer, 0xB5)
        writer.u(4, 1)
        writer.u(8, 0x44)
        writer.u(1, 1)          # progressive_sequence
        writer.u(2, chroma)
        writer.u(2, horizontal >> 12)
        writer.u(2, vertical >> 12)
        writer.u(12, 0)
        writer.u(1, extension_marker)
        writer.u(16, 0)
    if user_data:
        start_code(writer, 0xB2)
        for value in (0x41, 0x01, 0xB5, 0x31):
            writer.u(8, value)
    for identifier in extensions:
        start_code(writer, 0xB5)
        writer.u(4, identifier)
        writer.u(20, 0x01234)
    if stray is not None:
        start_code(writer, stray)
        writer.u(16, 0xA5A5)
    for value in tail:
        writer.u(8, value)
    mpeg2_unit(encoder, writer, status)


def mpeg2_picture(encoder, status, coding_type, structure=3, concealment=0, f_code=(3, 3), stray=None,
                  stray_first=False):
    writer = BitWriter()
    start_code(writer, 0x00)
    writer.u(10, 1)
    writer.u(3, coding_type)
    writer.u(16, 0xFFFF)
    if coding_type in (2, 3):
        writer.u(4, 7)
    if coding_type == 3:
        writer.u(4, 7)
    writer.u(1, 0)
    if stray is not None and stray_first:
        start_code(writer, stray)
    start_code(writer, 0xB5)
    writer.u(4, 8)
    writer.u(8, f_code[0] << 4 | f_code[1])
    writer.u(8, 0xFF)
    writer.u(2, 0)
    writer.u(2, structure)
    writer.u(3, 0b010 | concealment)
    writer.u(7, 0b0000110)
    if stray is not None and not stray_first:
        start_code(writer, stray)
    mpeg2_unit(encoder, writer, status)


def unsupported_mpeg2(rng):
    """Units that the block does not support, each followed by syntax that it does."""
    expect = Output()
    encoder = Mpeg2Encoder(rng, expect)

    # a slice and a picture before any sequence header
    mpeg2_slice_start(encoder, UNSUPPORTED)
    mpeg2_raw(encoder, 0x00, SYNTAX_ERROR)
    encoder.sequence_header(352, 64)
    encoder.picture_header(1)
    encoder.slice(0, 12, 0, mpeg2_slice_plans(rng, 1, 6, 0, 4))

    # start codes that are not parsed
    for code in (0xB8, 0xB2, 0xB7):
        mpeg2_raw(encoder, code, 0)
    for code in (0xB0, 0xB1, 0xB4, 0xB5, 0xB6, 0xB9, 0xFF):
        mpeg2_raw(encoder, code, UNSUPPORTED)

    # pictures, each followed by a slice of it: B, D, types 0 and 5, field pictures, concealment vectors
    for coding_type, structure, concealment in ((3, 3, 0), (4, 3, 0), (0, 3, 0), (5, 3, 0), (1, 1, 0), (2, 2, 0),
                                                (1, 3, 1)):
        mpeg2_picture(encoder, UNSUPPORTED, coding_type, structure, concealment)
        mpeg2_slice_start(encoder, UNSUPPORTED)
    encoder.picture_header(2, f_code=(3, 3))
    encoder.slice(1, 8, 0, mpeg2_slice_plans(rng, 2, 6, 0, 4, skip=0.3))

    # sequence headers, each followed by a picture and a slice
    for fields in (dict(extension=False), dict(extensions=(5,)), dict(extensions=(2, 3)), dict(extensions=(4,)),
                   dict(extensions=(2, 7)), dict(horizontal=8193), dict(vertical=8208),
                   dict(user_data=True, extensions=(5,))):
        mpeg2_sequence(encoder, UNSUPPORTED, **fields)
        mpeg2_raw(encoder, 0x00, SYNTAX_ERROR)
        mpeg2_slice_start(encoder, UNSUPPORTED)
    mpeg2_sequence(encoder, 0, horizontal=8192, vertical=8192, user_data=True, extensions=(2, 0))
    mpeg2_sequence(encoder, 0, extensions=(2,))
    encoder.sequence_header(352, 64)
    encoder.picture_header(1)
    encoder.slice(0, 12, 0, mpeg2_slice_plans(rng, 1, 6, 0, 4))
    return encoder.units, expect


def stray_mpeg2(rng):
    """Start codes other than extension and user data start codes inside header units, each followed by the
    units that depend on the header."""
    expect = Output()
    encoder = Mpeg2Encoder(rng, expect)
    encoder.sequence_header(352, 64)

    # sequence headers: after the sequence extension, after user data, and a prefix in the last three bytes
    for fields in (dict(stray=0xB8), dict(extensions=(2,), stray=0x01), dict(user_data=True, stray=0xB3),
                   dict(tail=b"\x00\x00\x01")):
        mpeg2_sequence(encoder, SYNTAX_ERROR, **fields)
        mpeg2_raw(encoder, 0x00, SYNTAX_ERROR)
        mpeg2_slice_start(encoder, UNSUPPORTED)
    mpeg2_sequence(encoder, 0, user_data=True, extensions=(2,))
    encoder.sequence_header(352, 64)

    # pictures: ahead of the picture coding extension, after it, and in a picture that is not supported.
    # Each drops the sequence, so a sequence header follows.
    for coding_type, stray, first in ((1, 0xB3, True), (2, 0x00, False), (2, 0xAF, False), (3, 0xB7, False)):
        mpeg2_picture(encoder, SYNTAX_ERROR, coding_type, stray=stray, stray_first=first)
        mpeg2_slice_start(encoder, UNSUPPORTED)
        mpeg2_raw(encoder, 0x00, SYNTAX_ERROR)
        encoder.sequence_header(352, 64)
    encoder.picture_header(2, f_code=(3, 3))
    encoder.slice(0, 8, 0, mpeg2_slice_plans(rng, 2, 6, 0, 4, skip=0.3))
    return encoder.units, expect


def mpeg2_parameters(encoder):
    picture = encoder.picture
    encoder.expect.parameters(parameter_record(0, picture["type"] == 1, picture_fields(picture, encoder.sequence)))


def mpeg2_slice_raw(encoder, row, quant, bits, status, fault=None, count=0, fault_row=None):
    """A slice of hand-written macroblock bits, and the header record of the macroblock that fails."""
    writer = BitWriter()
    start_code(writer, row + 1)
    writer.u(5, quant)
    writer.u(1, 0)
    writer.string(bits)
    if quant:
        mpeg2_parameters(encoder)
    if fault is not None:
        x, mb_type, intra, fault_quant = fault
        encoder.expect.macroblock(header_record(x, row if fault_row is None else fault_row, 0, intra=intra,
                                                mb_type=mb_type, quant=fault_quant, status=status))
    writer.align_zero()
    encoder.units.append(writer.tobytes())
    encoder.expect.unit_end(status, encoder.units[-1], count)


def syntax_mpeg2(rng):
    """Header fields out of range and macroblock syntax errors, each followed by syntax that decodes."""
    expect = Output()
    encoder = Mpeg2Encoder(rng, expect)

    # sequence headers with a marker bit clear, chroma_format 0 or a size of 0, each followed by a picture
    # and a slice
    for fields in (dict(marker=0), dict(extension_marker=0), dict(chroma=0), dict(horizontal=0),
                   dict(vertical=0)):
        mpeg2_sequence(encoder, SYNTAX_ERROR, **fields)
        mpeg2_picture(encoder, SYNTAX_ERROR, 1)
        mpeg2_slice_start(encoder, UNSUPPORTED)
    encoder.sequence_header(352, 64)

    # forward f_code 0 and 10 in a P picture, and 0 in an I picture where it is not used. A picture that fails
    # drops its sequence, as it may have lost a matrix.
    for f_code in ((0, 3), (3, 10)):
        mpeg2_picture(encoder, SYNTAX_ERROR, 2, f_code=f_code)
        mpeg2_slice_start(encoder, UNSUPPORTED)
        mpeg2_picture(encoder, SYNTAX_ERROR, 1)
        encoder.sequence_header(352, 64)
    mpeg2_picture(encoder, 0, 1, f_code=(0, 0))

    # I picture: quantiser_scale_code 0 in a slice and in a macroblock, a first macroblock beyond the row,
    # a skipped macroblock, the stuffing code and an invalid macroblock_type
    encoder.picture_header(1)
    mpeg2_slice_raw(encoder, 0, 0, "11", SYNTAX_ERROR)
    mpeg2_slice_raw(encoder, 1, 9, "1" + "01" + "00000", SYNTAX_ERROR, fault=(0, 0x11, 0, 0))
    mpeg2_slice_raw(encoder, 2, 9, "00000100010" + "1", SYNTAX_ERROR, fault=(0, 0, 0, 9), fault_row=3)
    mpeg2_slice_raw(encoder, 3, 7, "00000001111" + "1", SYNTAX_ERROR, fault=(0, 0, 0, 7))
    mpeg2_slice_raw(encoder, 0, 7, "1" + "00" + "1111", SYNTAX_ERROR, fault=(0, 0, 0, 7))
    encoder.slice(1, 12, 0, mpeg2_slice_plans(rng, 1, 6, 0, 4))
    writer = BitWriter()
    start_code(writer, 3)
    writer.u(5, 10)
    writer.u(1, 0)
    mpeg2_parameters(encoder)
    encoder.quant = 10
    encoder.reset_dc()
    encoder.vector = [0, 0]
    writer.code(tables.ADDRESS_INCREMENT, 1)
    encoder.macroblock(writer, mpeg2_slice_plans(rng, 1, 6, 0, 1)[0], 2 * 22)
    writer.code(tables.ADDRESS_INCREMENT, 2)
    expect.macroblock(header_record(1, 2, 0, quant=10, status=SYNTAX_ERROR))
    writer.u(8, 0xFF)
    encoder.unit(writer, 3, 1, SYNTAX_ERROR)

    # P picture: coded_block_pattern 0 and an invalid macroblock_type
    encoder.picture_header(2, f_code=(3, 3))
    mpeg2_slice_raw(encoder, 0, 8, "1" + "01" + "000000001" + "1", SYNTAX_ERROR, fault=(0, 0x2, 0, 8))
    mpeg2_slice_raw(encoder, 1, 8, "1" + "000000" + "11", SYNTAX_ERROR, fault=(0, 0, 0, 8))
    encoder.slice(2, 8, 0, mpeg2_slice_plans(rng, 2, 6, 0, 4, skip=0.3))

    # field motion in a P picture without frame_pred_frame_dct, and coded_block_pattern 0 in 4:2:2, which
    # is not an error there
    encoder.picture_header(2, f_code=(3, 3), frame_pred_frame_dct=0)
    mpeg2_slice_raw(encoder, 3, 6, "1" + "1" + "01" + "1", UNSUPPORTED, fault=(0, 0xA, 0, 6))
    encoder.sequence_header(352, 64, chroma_format=2)
    encoder.picture_header(2, f_code=(3, 3))
    writer = BitWriter()
    start_code(writer, 2)
    writer.u(5, 5)
    writer.u(1, 0)
    mpeg2_parameters(encoder)
    writer.string("1" + "01" + "000000001" + "00")
    expect.macroblock(header_record(0, 1, 0, mb_type=0x2, quant=5), [vector_record(0, 0, 0, 0)], [0] * 512)
    encoder.unit(writer, 2, 1)
    return encoder.units, expect


CASES = {"fw_headers": (header_variants, "h264"), "fw_unsupported": (unsupported_h264, "h264"),
         "fw_unsupported_mpeg2": (unsupported_mpeg2, "mpeg2"), "fw_syntax": (syntax_h264, "h264"),
         "fw_syntax_mpeg2": (syntax_mpeg2, "mpeg2"), "fw_partitions": (partitions_h264, "h264"),
         "fw_stray_mpeg2": (stray_mpeg2, "mpeg2"), "fw_timing": (timing_h264, "h264")}


def write_case(name, root, check=False):
    """Writes the case to root/name, or with check compares it with the files there. Returns the information
    lines and the differing files."""
    rng = random.Random(SEED)
    generator, stream_format = CASES[name]
    units, expect = generator(rng)
    decoded = decode_units(units, stream_format)
    problem = first_difference(expect, decoded)
    if problem:
        raise SystemExit("%s: model disagrees with the encoder: %s" % (name, problem))
    directory = os.path.join(root, name)
    beats = stream_beats(units)
    macroblocks = sum(1 for _, word in decoded.records if word >> 92 == 1)
    info = [("generator", GENERATOR), ("seed", SEED), ("format", stream_format), ("units", len(units)),
            ("words", len(beats)), ("bits", sum(8 * len(unit) for unit in units)), ("macroblocks", macroblocks),
            ("beats", len(decoded.beats)), ("records", len(decoded.records))]
    files = {"stream.hex": stream_lines(beats), "coef.hex": coef_lines(decoded.beats),
             "rec.hex": record_lines(decoded.records), "info.txt": ["%s %s" % pair for pair in info]}
    differing = []
    if not check:
        os.makedirs(directory, exist_ok=True)
    for file_name, lines in files.items():
        text = "".join(line + "\n" for line in lines)
        path = os.path.join(directory, file_name)
        if check:
            if not os.path.isfile(path) or open(path).read() != text:
                differing.append(path)
            continue
        with open(path, "w") as handle:
            handle.write(text)
    return info, differing


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m fw.cases", description="Write the firmware's own cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(HERE), "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="compare the cases with those in --out")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args(argv)
    differing = []
    for name in arguments.names or CASES:
        if name not in CASES:
            parser.error("no case %s" % name)
        info, paths = write_case(name, os.path.normpath(arguments.out), arguments.check)
        differing += paths
        print(name + ": " + ", ".join("%s %s" % pair for pair in info[2:]))
    for path in differing:
        print("%s differs from what the generator writes" % path)
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
