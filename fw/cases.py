import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from model import h264_plans as plans                                    # noqa: E402
from model.decode import decode_units                                    # noqa: E402
from model.h264_encoder import H264Encoder, SLICE_I, SLICE_P             # noqa: E402
from model.outputs import Output, stream_beats, stream_lines, coef_lines, record_lines   # noqa: E402
from model.streamgen import vector_target, first_difference              # noqa: E402

GENERATOR = "python3 -m fw.cases"
SEED = 4001


def header_variants(rng):
    """H.264 header syntax that the firmware parses but the other cases leave out."""
    expect = Output()
    encoder = H264Encoder(rng, expect)
    encoder.sequence_parameter_set(profile=100, level=40, width=11, height=3, log2_max_frame_num=9, poc_type=1,
                                   extra_high=True)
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


CASES = {"fw_headers": header_variants}


def write_case(name, root):
    rng = random.Random(SEED)
    units, expect = CASES[name](rng)
    decoded = decode_units(units, "h264")
    problem = first_difference(expect, decoded)
    if problem:
        raise SystemExit("%s: model disagrees with the encoder: %s" % (name, problem))
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    beats = stream_beats(units)
    files = {"stream.hex": stream_lines(beats), "coef.hex": coef_lines(decoded.beats),
             "rec.hex": record_lines(decoded.records)}
    for file_name, lines in files.items():
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    macroblocks = sum(1 for _, word in decoded.records if word >> 92 == 1)
    info = [("generator", GENERATOR), ("seed", SEED), ("format", "h264"), ("units", len(units)),
            ("words", len(beats)), ("bits", sum(8 * len(unit) for unit in units)), ("macroblocks", macroblocks),
            ("beats", len(decoded.beats)), ("records", len(decoded.records))]
    with open(os.path.join(directory, "info.txt"), "w") as handle:
        handle.write("".join("%s %s\n" % pair for pair in info))
    return info


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m fw.cases", description="Write the firmware's own cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(HERE), "tests", "cases"))
    arguments = parser.parse_args(argv)
    for name in CASES:
        info = write_case(name, os.path.normpath(arguments.out))
        print(name + ": " + ", ".join("%s %s" % pair for pair in info[2:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
