import argparse
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from model import h264  # noqa: E402
from model.outputs import header_record, intra_record, vector_record, Output, SHAPE_NAMES  # noqa: E402

OP_MBSTART, OP_MBEND, OP_UNITEND = 15, 16, 17
OP_MVD, OP_MVSKIP, OP_M2MV, OP_M2RESET = 21, 22, 23, 24
REG_MB_X, REG_MB_Y, REG_PIC_W, REG_MB_TYPE, REG_CBP, REG_QP = 16, 17, 18, 19, 20, 21
REG_SLICE_XY, REG_MODE, REG_F_CODE, REG_CHROMA_PRED, REG_NUM_REF = 22, 23, 24, 27, 28

# MBEND flags
END_SKIP, END_MODES, END_VECTORS, END_HEADER, END_PCM = 1, 2, 4, 8, 64

# P macroblock types by partition shape, P_8x8ref0 last
P_TYPES = {"p16x16": 0, "p16x8": 1, "p8x16": 2, "p8x8": 3, "p8x8ref0": 4}


class ScriptedReader:
    """Hands the model's parsing calls the values that the trace chose."""

    def __init__(self):
        self.values = []

    def next(self, *_):
        return self.values.pop(0)

    u = te = se = ue = next


class Trace:
    def __init__(self):
        self.lines = []
        self.records = []
        self.tally = Counter()

    def register(self, index, value):
        self.lines.append("R %d %x" % (index, value & 0xFFFFFFFF))

    def command(self, op, arg=0, a=0, b=0, d=0):
        self.lines.append("C %d %x %x %x %x" % (op, arg & 0x7FFFFFFF, a & 0xFFFFFFFF, b & 0xFFFFFFFF,
                                                d & 0xFFFFFFFF))

    def macroblock(self, words):
        for index, word in enumerate(words):
            self.records.append((1 if index == len(words) - 1 else 0, word))

    def unit_end(self, head, code, status, count):
        self.lines.append("H %x" % head)
        self.command(OP_UNITEND, code)
        self.records.append((1, (15 << 92) | (head << 48) | (status << 46) | count))

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "mv_trace.txt"), "w") as handle:
            handle.write("N %d\n" % len(self.records) + "\n".join(self.lines) + "\nX\n")
        with open(os.path.join(folder, "mv_records.hex"), "w") as handle:
            for last, word in self.records:
                handle.write("%x%024x\n" % (last, word))


def difference(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([-32768, 32767, -32767, 32766])
    if pick < 0.3:
        return rng.randint(-16000, 16000)
    return rng.randint(-40, 40)


def partitions_of(shape, sub_shapes):
    """(mbPartIdx, sub-macroblock shape, subMbPartIdx) of each MVD in decoding order."""
    if shape != h264.SHAPE_8X8:
        return [(part, shape, 0) for part in range(h264.PARTITION_COUNTS[shape])]
    return [(part, sub_shapes[part], sub) for part in range(4)
            for sub in range(h264.SUB_PARTITION_COUNTS[sub_shapes[part]])]


def layout(shape, part, sub_shape, sub):
    """MVD operand bits [7:0]."""
    word = shape | part << 2
    if shape == h264.SHAPE_8X8:
        word |= (sub_shape - h264.SHAPE_8X8) << 4 | sub << 6
    return word


def tally_neighbours(trace, decoder, mb, shape, part, sub_shape, sub):
    """Counts the neighbour cases that a prediction meets, for the coverage lines."""
    x, y, width, _ = h264.partition_area(shape, part, sub_shape, sub)
    c = decoder.partition_neighbour(x + width, y - 1)
    if not c.available:
        trace.tally["C replaced by D"] += 1
        if x == 0 and y == 0 and decoder.partition_neighbour(-1, -1).available:
            trace.tally["D from the above-left macroblock"] += 1
    elif x + width == 16 and y == 0:
        trace.tally["C from the above-right macroblock"] += 1
    for name, (nx, ny) in (("A", (x - 1, y)), ("B", (x, y - 1))):
        neighbour, _, _ = decoder.neighbour_address(nx, ny, 16)
        if neighbour is None:
            trace.tally["%s unavailable" % name] += 1
        elif neighbour is mb:
            trace.tally["%s inside" % name] += 1
        elif neighbour.intra:
            trace.tally["%s intra or I_PCM (reference -1)" % name] += 1


def h264_macroblock(trace, rng, decoder, reader, address, width, references, constrained, choice, plan=None):
    """One macroblock of the trace with its commands and expected records. plan fixes the partition
    layout, reference indices and differences of an inter macroblock."""
    x, y = address % width, address // width
    mb = h264.Macroblock(address)
    decoder.current = mb
    intra = choice in ("i4", "i16", "pcm")
    # the firmware passes MB_X through other values between macroblocks
    if rng.random() < 0.3:
        trace.register(REG_MB_X, rng.choice([x + 1, width, rng.randint(0, 511)]))
    trace.register(REG_MB_X, x)
    trace.register(REG_MB_Y, y)
    trace.register(REG_MODE, 0x13 | (0x80 if intra else 0) | (constrained << 8))
    quant = rng.randint(0, 51)
    chroma = rng.randint(0, 3) if choice in ("i4", "i16") else 0
    pattern = rng.randint(0, 47) if choice not in ("skip", "pcm") else 0
    mb_type = {"i4": 5, "i16": 5 + rng.randint(1, 24), "pcm": 30, "skip": 0}.get(choice, P_TYPES.get(choice))
    trace.register(REG_MB_TYPE, mb_type)
    trace.register(REG_CBP, pattern)
    trace.register(REG_QP, quant)
    trace.register(REG_CHROMA_PRED, chroma)
    trace.command(OP_MBSTART)

    above, _, _ = decoder.neighbour_address(0, -1, 16)
    left, _, _ = decoder.neighbour_address(-1, 0, 16)
    trace.lines.append("A %d %d %x" % (left is not None, above is not None,
                                       trace.counts_by_column[x] if above is not None else 0))
    flags = END_HEADER
    extra = []
    mb.mb_type = mb_type
    if choice == "i4":
        mb.kind = h264.I4X4
        mb.intra = True
        codes = [(rng.randint(0, 1), rng.randint(0, 7)) for _ in range(16)]
        for predicted, remaining in codes:
            reader.values.append(predicted)
            if not predicted:
                reader.values.append(remaining)
        decoder.intra_modes(mb)
        for predicted, remaining in codes:
            trace.lines.append("I %d %d" % (predicted, remaining))
        flags |= END_MODES
        extra.append(intra_record(mb.modes))
        trace.tally["Intra 4x4"] += 1
        if constrained:
            for nx, ny in ((-1, 0), (0, -1)):
                neighbour, _, _ = decoder.neighbour_address(nx, ny, 16)
                if neighbour is not None and neighbour.kind in (h264.INTER, h264.SKIP):
                    trace.tally["constrained intra beside inter"] += 1
    elif choice == "i16":
        mb.kind = h264.I16X16
        mb.intra = True
        trace.tally["Intra 16x16"] += 1
    elif choice == "pcm":
        mb.kind = h264.PCM
        mb.intra = True
        flags |= END_PCM
        trace.tally["I_PCM"] += 1
    elif choice == "skip":
        trace.command(OP_MVSKIP)
        left_neighbour, _, _ = decoder.neighbour_address(-1, 0, 16)
        if left_neighbour is not None and left_neighbour.intra:
            trace.tally["P_Skip beside intra left"] += 1
        decoder.emit = lambda *_: None
        decoder.skipped_macroblock(address)
        extra.extend(mb.partitions)
        flags = END_SKIP | END_VECTORS
        trace.tally["P_Skip"] += 1
    else:
        mb.kind = h264.INTER
        mb.intra = False
        shape = h264.MB_SHAPES[mb_type]
        if plan is None:
            sub_shapes = [rng.choice([h264.SHAPE_8X8, h264.SHAPE_8X4, h264.SHAPE_4X8, h264.SHAPE_4X4])
                          for _ in range(4)]
            if rng.random() < 0.2:
                sub_shapes = [h264.SHAPE_4X4] * 4
            quadrant_references = [0 if choice == "p8x8ref0" else rng.randint(0, references - 1)
                                   for _ in range(4)]
            partitions = [(part, sub_shape, sub, quadrant_references[part], (difference(rng), difference(rng)))
                          for part, sub_shape, sub in partitions_of(shape, sub_shapes)]
        else:
            partitions = plan
        for part, sub_shape, sub, reference, (dx, dy) in partitions:
            tally_neighbours(trace, decoder, mb, shape, part, sub_shape, sub)
            decoder.partition_vector(mb, shape, part, sub_shape, sub, reference, (dx, dy))
            # bits above the layout and above the reference index are not the unit's
            noise = rng.getrandbits(23) << 8 if rng.random() < 0.3 else 0
            trace.command(OP_MVD, layout(shape, part, sub_shape, sub) | noise, dx, dy,
                          reference | (rng.getrandbits(28) << 4 if noise else 0))
            trace.tally["shape %s" % SHAPE_NAMES[sub_shape]] += 1
            trace.tally["reference %d" % reference] += 1
            if dx in (-32768, 32767) or dy in (-32768, 32767):
                trace.tally["difference at a 16-bit extreme"] += 1
        extra.extend(mb.partitions)
        flags |= END_VECTORS
        trace.tally["P macroblock %s" % choice] += 1
    decoder.macroblocks[address] = mb
    bottom = rng.getrandbits(32)
    trace.counts_by_column[x] = bottom
    trace.lines.append("B %x" % bottom)
    trace.command(OP_MBEND, flags)
    skipped = choice == "skip"
    word = header_record(x, y, 1, skipped=skipped, intra=intra, mb_type=0 if skipped else mb_type, quant=quant,
                         cbp=pattern, chroma_mode=chroma)
    trace.macroblock([word] + extra)
    return mb


def slice_decoder(trace, width, first, total, references, constrained):
    header = {"width": width, "first_mb": first, "constrained_intra_pred": constrained,
              "references": references, "slice_type": h264.SLICE_P, "size": total, "qp": 26}
    reader = ScriptedReader()
    decoder = h264.SliceDecoder(Output(), reader, header)
    trace.register(REG_SLICE_XY, ((first // width) << 16) | (first % width))
    trace.register(REG_PIC_W, width)
    trace.register(REG_NUM_REF, references)
    return decoder, reader


def h264_trace(rng, width, height):
    trace = Trace()
    trace.counts_by_column = {}
    total = width * height
    slices = []
    address = 0
    while address < total:
        count = rng.randint(1, total - address) if rng.random() < 0.5 else total - address
        count = min(count, rng.choice([count, width + 3, 2 * width + 5]))
        slices.append((address, count))
        address += count

    choices = ["i4", "i16", "pcm", "p16x16", "p16x8", "p8x16", "p8x8", "p8x8", "p8x8ref0", "skip", "skip"]
    for first, count in slices:
        references = rng.choice([1, 2, 4, 16, rng.randint(1, 16)])
        constrained = 1 if rng.random() < 0.3 else 0
        decoder, reader = slice_decoder(trace, width, first, total, references, constrained)
        trace.tally["slice"] += 1
        if first % width:
            trace.tally["slice starting inside a row"] += 1
        cut = first + rng.randrange(count) if rng.random() < 0.15 else None
        for address in range(first, first + count):
            if address == cut:
                reset_inside(trace, rng, decoder, address, width)
                break
            h264_macroblock(trace, rng, decoder, reader, address, width, references, constrained, rng.choice(choices))
        else:
            trace.unit_end(rng.getrandbits(32), 0, 0, count)
            if rng.random() < 0.1:
                reset(trace)
                trace.tally["reset between units"] += 1
    return trace


def reset(trace):
    trace.lines.append("W %d" % len(trace.records))
    trace.lines.append("Z")


def reset_inside(trace, rng, decoder, address, width):
    """A macroblock cut by a reset after some of its MVDs, with vectors still in the pipeline. It sends no
    record, and its slice ends there."""
    x, y = address % width, address // width
    trace.register(REG_MB_X, x)
    trace.register(REG_MB_Y, y)
    trace.register(REG_MODE, 0x13)
    trace.command(OP_MBSTART)
    decoder.current = h264.Macroblock(address)
    above, _, _ = decoder.neighbour_address(0, -1, 16)
    left, _, _ = decoder.neighbour_address(-1, 0, 16)
    trace.lines.append("A %d %d %x" % (left is not None, above is not None,
                                       trace.counts_by_column[x] if above is not None else 0))
    for part in range(rng.randint(0, 4)):
        trace.command(OP_MVD, layout(h264.SHAPE_8X8, part, h264.SHAPE_8X8, 0), difference(rng), difference(rng),
                      rng.randint(0, 15))
    reset(trace)
    trace.tally["reset inside a macroblock"] += 1


def directed_trace(rng):
    """Cases with a known answer, checked here against the model before they go into the trace."""
    trace = Trace()
    trace.counts_by_column = {}
    width = 4
    total = 3 * width
    decoder, reader = slice_decoder(trace, width, 0, total, 16, 1)
    mbs = {}

    def add(address, choice, plan=None):
        mbs[address] = h264_macroblock(trace, rng, decoder, reader, address, width, 16, 1, choice, plan)

    whole = [(0, h264.SHAPE_16X16, 0, 0, (8, 0))]
    # Row 0: inter macroblocks with vector (8, 0) and reference 0, then I_PCM
    add(0, "p16x16", whole)
    add(1, "p16x16", [(0, h264.SHAPE_16X16, 0, 0, (0, 0))])
    add(2, "p16x16", [(0, h264.SHAPE_16X16, 0, 0, (0, 0))])
    add(3, "pcm")
    for address in (1, 2):
        assert mbs[address].vectors[0] == (8, 0)

    # Row 1: an Intra 4x4 macroblock, then P_Skip beside it. A is intra (reference -1), B and C are (8, 0)
    # with reference 0, so the median is (8, 0); an inter-looking zero left vector would give (0, 0).
    add(4, "i4")
    add(5, "skip")
    assert mbs[5].vectors[0] == (8, 0), mbs[5].vectors[0]
    # Sixteen 4x4 sub-partitions at reference 15 beside the skip and below I_PCM, with vectors at the
    # 16-bit extremes
    plan = [(part, h264.SHAPE_4X4, sub, 15, (32767 if (part + sub) % 2 else -32768, -32768 if sub else 32767))
            for part in range(4) for sub in range(4)]
    add(6, "p8x8", plan)
    add(7, "p8x16", [(0, h264.SHAPE_8X16, 0, 15, (5, -3)), (1, h264.SHAPE_8X16, 0, 3, (-7, 9))])

    # Row 2: constrained intra prediction beside an inter left neighbour gives mode 2 throughout the left
    # column, then the directional 16x8 and 8x16 rules
    add(8, "p16x8", [(0, h264.SHAPE_16X8, 0, 1, (100, 0)), (1, h264.SHAPE_16X8, 0, 2, (-100, 4))])
    add(9, "i4")
    add(10, "p8x16", [(0, h264.SHAPE_8X16, 0, 2, (1, 1)), (1, h264.SHAPE_8X16, 0, 15, (2, 2))])
    add(11, "p16x8", [(0, h264.SHAPE_16X8, 0, 15, (0, 0)), (1, h264.SHAPE_16X8, 0, 15, (0, 0))])
    trace.unit_end(rng.getrandbits(32), 0, 0, total)
    return trace


def mpeg2_vector(predictor, code, residual, f_code):
    size = f_code - 1
    f = 1 << size
    if f == 1 or code == 0:
        delta = code
    else:
        delta = (abs(code) - 1) * f + residual + 1
        if code < 0:
            delta = -delta
    vector = predictor + delta
    if vector < -16 * f:
        vector += 32 * f
    if vector > 16 * f - 1:
        vector -= 32 * f
    return vector


def mpeg2_trace(rng, width, units):
    trace = Trace()
    for unit in range(units):
        predictor = [0, 0]
        f_codes = [rng.randint(1, 9), rng.randint(1, 9)]
        trace.register(REG_F_CODE, f_codes[0] | (f_codes[1] << 4))
        trace.register(REG_PIC_W, width)
        trace.command(OP_M2RESET, 3)
        count = 0
        status = 0
        for x in range(rng.randint(3, width)):
            kind = rng.choice(["forward", "forward", "still", "skip", "intra"])
            mb_type = rng.randint(0, 31)
            pattern = rng.getrandbits(12)
            quant = rng.randint(1, 31)
            trace.register(REG_MB_X, x)
            trace.register(REG_MB_Y, unit)
            trace.register(REG_MODE, 0x12 | (0x80 if kind == "intra" else 0))
            trace.register(REG_MB_TYPE, mb_type)
            trace.register(REG_CBP, pattern)
            trace.register(REG_QP, quant)
            trace.register(REG_CHROMA_PRED, rng.randint(0, 3))
            trace.command(OP_MBSTART)
            vector = [0, 0]
            if kind == "forward":
                # A motion_code of 0 sometimes sends no M2MV, as in the firmware, and the record keeps the
                # predictor for that component.
                for component in range(2):
                    code = rng.randint(-16, 16)
                    f = 1 << (f_codes[component] - 1)
                    residual = rng.randint(0, f - 1) if f > 1 and code != 0 else 0
                    if code != 0 or rng.random() < 0.5:
                        trace.command(OP_M2MV, component, code, residual)
                        predictor[component] = mpeg2_vector(predictor[component], code, residual,
                                                            f_codes[component])
                    vector[component] = predictor[component]
            else:
                trace.command(OP_M2RESET, 1)
                predictor = [0, 0]
            flags = {"forward": 12, "still": 12, "skip": 5, "intra": 8}[kind]
            mb_status = rng.choice([0] * 18 + [1, 2])
            trace.lines.append("B 0")
            trace.command(OP_MBEND, flags | (mb_status << 4))
            word = header_record(x, unit, 0, skipped=kind == "skip", intra=kind == "intra", mb_type=mb_type,
                                 quant=quant, cbp=pattern, status=mb_status)
            words = [word]
            if flags & 4 and not mb_status:
                words.append(vector_record(0, 0, vector[0] & 0xFFFF, vector[1] & 0xFFFF))
            trace.macroblock(words)
            status = max(status, mb_status)
            count += mb_status == 0
        unit_status = rng.choice([0, 0, 0, 1, 2])
        trace.unit_end(rng.getrandbits(32), unit_status, max(status, unit_status), count)
    return trace


def main():
    parser = argparse.ArgumentParser(prog="python3 tb/unit/mv_trace.py")
    parser.add_argument("format", choices=["h264", "directed", "mpeg2"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=40)
    parser.add_argument("--out", default="build/back/trace")
    options = parser.parse_args()
    rng = random.Random(options.seed)
    if options.format == "h264":
        trace = h264_trace(rng, options.width, 4)
    elif options.format == "directed":
        trace = directed_trace(rng)
    else:
        trace = mpeg2_trace(rng, options.width, 6)
    trace.write(options.out)
    print("%s seed %d: %d lines, %d records" % (options.format, options.seed, len(trace.lines), len(trace.records)))
    for name, count in sorted(trace.tally.items()):
        print("- %s: %d" % (name, count))


if __name__ == "__main__":
    main()
