import argparse
import os
import random
import sys

# The derivative's tree holds this file as tests/cases/prate/generate.py.
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import h264_plans as plans                                    # noqa: E402
from model.decode import decode_units                                    # noqa: E402
from model.h264_encoder import H264Encoder, MacroblockPlan, SLICE_P      # noqa: E402
from model.outputs import Output, stream_beats, stream_lines, coef_lines, record_lines  # noqa: E402
from model.streamgen import first_difference                             # noqa: E402

GENERATOR = "python3 tests/cases/prate/generate.py"
SEED = 4101
CASE = "pairs"

# SLICES
# Each slice is 33 macroblocks of one pattern, repeated in pairs, on a picture of 11 x 3 macroblocks. A
# vector is its prediction unless the slice says otherwise, so that its difference is a one-bit code.
EMPTY = plans.Density(block=0.0, chroma=0.0, empty_pattern=0.0, qp_delta=0.0)
WORKLOAD = plans.Density(block=0.33, counts=(1, 1, 1, 2, 2, 3), ones=0.8, large=0.02, huge=0.002, chroma=0.3,
                         chroma_ac=0.3, qp_delta=0.05, keep=0.75)
SUB_8X8, SUB_8X4, SUB_4X8, SUB_4X4 = 0, 1, 2, 3
VECTORS = (1, 2, 2, 4)


def same(predicted):
    return predicted


def far(rng):
    # a vector 24 to 40 quarter samples from its prediction, so that each difference is a code of 11 to 13 bits
    dx = rng.choice([-1, 1]) * rng.randint(24, 40)
    dy = rng.choice([-1, 1]) * rng.randint(24, 40)
    return lambda predicted: (predicted[0] + dx, predicted[1] + dy)


def far_x(rng):
    # a horizontal difference of 16 to 31 quarter samples, an 11-bit code
    dx = rng.choice([-1, 1]) * rng.randint(16, 31)
    return lambda predicted: (predicted[0] + dx, predicted[1])


def p8x8(rng, sub_types, references=1, density=EMPTY, vectors=None, empty_blocks=False, mode=plans.SMALL,
         upper_vectors=None, ones=False):
    """upper_vectors, when given, makes the vectors of the upper two 8x8 quadrants instead of vectors."""
    partitions = []
    for quadrant, sub_type in enumerate(sub_types):
        reference = rng.randrange(min(references, 5))
        rule = upper_vectors if upper_vectors and quadrant < 2 else vectors
        targets = [rule(rng) if rule else same for _ in range(VECTORS[sub_type])]
        partitions.append((reference, targets))
    if empty_blocks or ones:
        # every block coded, with no coefficient (the shortest residual a coded pattern can carry), or with
        # ones a single +-1 first in each luma and chroma DC block, one more symbol for about three more bits
        luma = [[0] * 16 for _ in range(16)]
        chroma_dc = [[0] * 4 for _ in range(2)]
        if ones:
            luma = [[rng.choice([-1, 1])] + [0] * 15 for _ in range(16)]
            chroma_dc = [[rng.choice([-1, 1]), 0, 0, 0] for _ in range(2)]
        zero_ac = [[[0] * 15 for _ in range(4)] for _ in range(2)]
        return MacroblockPlan("P8x8", luma=luma, chroma_dc=chroma_dc, chroma_ac=zero_ac, cbp=47, qp_delta=0,
                              partitions=partitions, sub_types=sub_types)
    return plans.inter(rng, density, "8x8", partitions, mode, sub_types)


def alternate(first, second):
    return lambda rng: [first(rng) if index % 2 == 0 else second(rng) for index in range(33)]


def repeat(build):
    return lambda rng: [build(rng) for _ in range(33)]


ALL_4X4 = [SUB_4X4] * 4
ALL_8X4 = [SUB_8X4] * 4
ALL_4X8 = [SUB_4X8] * 4

# name, vectors in each pair of macroblocks, active references, macroblocks
SLICES = [
    ("4x4", 32, 1, repeat(lambda rng: p8x8(rng, ALL_4X4))),
    ("4x4_inxn", 16, 1, alternate(lambda rng: p8x8(rng, ALL_4X4), lambda rng: plans.intra4x4(rng, EMPTY))),
    ("4x4_inxn_residual", 16, 1,
     alternate(lambda rng: p8x8(rng, ALL_4X4), lambda rng: plans.intra4x4(rng, WORKLOAD))),
    ("4x4_i16x16", 16, 1,
     alternate(lambda rng: p8x8(rng, ALL_4X4), lambda rng: plans.intra16x16(rng, EMPTY, dc_count=0))),
    ("4x4_pcm", 16, 1, alternate(lambda rng: p8x8(rng, ALL_4X4), lambda rng: plans.pcm(rng))),
    ("4x4_skip", 17, 1, alternate(lambda rng: p8x8(rng, ALL_4X4), lambda rng: plans.skip())),
    ("8x4", 16, 1, repeat(lambda rng: p8x8(rng, ALL_8X4))),
    ("4x8", 16, 1, repeat(lambda rng: p8x8(rng, ALL_4X8))),
    ("12_4", 16, 1, alternate(lambda rng: p8x8(rng, [SUB_4X4, SUB_4X4, SUB_8X4, SUB_8X4]),
                              lambda rng: p8x8(rng, [SUB_8X8] * 4))),
    ("4x4_ref16", 32, 16, repeat(lambda rng: p8x8(rng, ALL_4X4, 16))),
    ("4x4_inxn_ref16", 16, 16,
     alternate(lambda rng: p8x8(rng, ALL_4X4, 16), lambda rng: plans.intra4x4(rng, EMPTY))),
    ("8x4_ref16", 16, 16, repeat(lambda rng: p8x8(rng, ALL_8X4, 16))),
    ("8x4_far", 16, 1, repeat(lambda rng: p8x8(rng, ALL_8X4, vectors=far))),
    ("8x4_empty_blocks", 16, 1, repeat(lambda rng: p8x8(rng, ALL_8X4, empty_blocks=True))),
    ("8x4_residual", 16, 1, repeat(lambda rng: p8x8(rng, ALL_8X4, density=WORKLOAD))),
    ("8x4_ref16_empty_blocks", 16, 16, repeat(lambda rng: p8x8(rng, ALL_8X4, 16, empty_blocks=True))),
    ("8x4_ref16_residual", 16, 16, repeat(lambda rng: p8x8(rng, ALL_8X4, 16, density=WORKLOAD))),
    ("8x4_ref2_empty_blocks", 16, 2, repeat(lambda rng: p8x8(rng, ALL_8X4, 2, empty_blocks=True))),
    ("8x4_ref16_empty_blocks_far", 16, 16,
     repeat(lambda rng: p8x8(rng, ALL_8X4, 16, empty_blocks=True, upper_vectors=far_x))),
    ("8x4_ref16_dense", 16, 16, repeat(lambda rng: p8x8(rng, ALL_8X4, 16, density=WORKLOAD, mode=plans.DENSE))),
    ("8x4_ref2_ones", 16, 2, repeat(lambda rng: p8x8(rng, ALL_8X4, 2, ones=True))),
]


def pairs(rng):
    expect = Output()
    encoder = H264Encoder(rng, expect)
    encoder.sequence_parameter_set(profile=100, level=62, width=11, height=3, log2_max_frame_num=4, poc_type=2)
    encoder.picture_parameter_set(identifier=0, references=1)
    rows = []
    for index, (name, vectors, references, build) in enumerate(SLICES):
        encoder.new_picture(pps=0)
        first_bit = len(encoder.mb_bits)
        header_bits, total_bits = encoder.slice(build(rng), 0, SLICE_P, pps=0, frame_num=1, references=references)
        # bits of macroblocks 2 to 31, the ones that the timing window from the second macroblock's header
        # record to the thirty-second's covers; a P_Skip's bits are in its successor's skip run
        coded = encoder.mb_bits[first_bit:]
        if len(coded) == 33:
            timed = sum(coded[2:32]) / 30.0
        else:
            timed = sum(coded) / 33.0
        rows.append("%d %s vectors_per_pair %d references %d bits_per_mb %.1f slice_bits %d" %
                    (index, name, vectors, references, timed, total_bits - header_bits))
    return encoder.units, expect, rows


def write(root, check):
    rng = random.Random(SEED)
    units, expect, rows = pairs(rng)
    decoded = decode_units(units, "h264")
    problem = first_difference(expect, decoded)
    if problem:
        raise SystemExit("%s: model disagrees with the encoder: %s" % (CASE, problem))
    beats = stream_beats(units)
    macroblocks = sum(1 for _, word in decoded.records if word >> 92 == 1)
    info = [("generator", GENERATOR), ("seed", SEED), ("format", "h264"), ("units", len(units)),
            ("words", len(beats)), ("bits", sum(8 * len(unit) for unit in units)), ("macroblocks", macroblocks),
            ("beats", len(decoded.beats)), ("records", len(decoded.records))]
    files = {"stream.hex": stream_lines(beats), "coef.hex": coef_lines(decoded.beats),
             "rec.hex": record_lines(decoded.records), "info.txt": ["%s %s" % pair for pair in info],
             "slices.txt": rows}
    directory = os.path.join(root, CASE)
    differing = []
    if not check:
        os.makedirs(directory, exist_ok=True)
    for file_name, lines in files.items():
        text = "".join(line + "\n" for line in lines)
        path = os.path.join(directory, file_name)
        if check:
            if not os.path.isfile(path) or open(path).read() != text:
                differing.append(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
    return differing


def main():
    parser = argparse.ArgumentParser(description="Write the case of macroblock pairs timed for the level limits.")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--check", action="store_true", help="compare the case with the one in --out")
    arguments = parser.parse_args()
    differing = write(arguments.out, arguments.check)
    for path in differing:
        print("%s differs from what the generator writes" % path)
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
