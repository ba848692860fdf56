import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from model import h264  # noqa: E402
from model.outputs import header_record, intra_record, vector_record, Output  # noqa: E402

OP_MBSTART, OP_MBEND, OP_UNITEND = 15, 16, 17
OP_MVD, OP_MVSKIP, OP_M2MV, OP_M2RESET = 21, 22, 23, 24
REG_MB_X, REG_MB_Y, REG_PIC_W, REG_MB_TYPE, REG_CBP, REG_QP = 16, 17, 18, 19, 20, 21
REG_SLICE_XY, REG_MODE, REG_F_CODE, REG_CHROMA_PRED, REG_NUM_REF = 22, 23, 24, 27, 28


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

    def register(self, index, value):
        self.lines.append("R %d %x" % (index, value & 0xFFFFFFFF))

    def command(self, op, arg=0, a=0, b=0, d=0):
        self.lines.append("C %d %x %x %x %x" % (op, arg, a & 0xFFFFFFFF, b & 0xFFFFFFFF, d & 0xFFFFFFFF))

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
    if rng.random() < 0.3:
        return rng.randint(-16000, 16000)
    return rng.randint(-40, 40)


def h264_trace(rng, width, height):
    trace = Trace()
    counts_by_column = {}
    total = width * height
    slices = []
    address = 0
    while address < total:
        count = rng.randint(1, total - address) if rng.random() < 0.5 else total - address
        count = min(count, rng.choice([count, width + 3, 2 * width + 5]))
        slices.append((address, count))
        address += count

    for first, count in slices:
        references = rng.randint(1, 4)
        constrained = 1 if rng.random() < 0.3 else 0
        header = {"width": width, "first_mb": first, "constrained_intra_pred": constrained,
                  "references": references, "slice_type": h264.SLICE_P, "size": total, "qp": 26}
        reader = ScriptedReader()
        decoder = h264.SliceDecoder(Output(), reader, header)
        trace.register(REG_SLICE_XY, ((first // width) << 16) | (first % width))
        trace.register(REG_PIC_W, width)
        trace.register(REG_NUM_REF, references)
        for address in range(first, first + count):
            x, y = address % width, address // width
            mb = h264.Macroblock(address)
            decoder.current = mb
            choice = rng.choice(["i4", "i4", "i16", "p16", "p16", "p8", "skip", "skip"])
            intra = choice in ("i4", "i16")
            # the firmware passes MB_X through other values between macroblocks
            if rng.random() < 0.3:
                trace.register(REG_MB_X, rng.choice([x + 1, width, rng.randint(0, 511)]))
            trace.register(REG_MB_X, x)
            trace.register(REG_MB_Y, y)
            trace.register(REG_MODE, 0x13 | (0x80 if intra else 0) | (constrained << 8))
            quant = rng.randint(0, 51)
            chroma = rng.randint(0, 3) if intra else 0
            pattern = rng.randint(0, 47) if choice != "skip" else 0
            mb_type = {"i4": 5, "i16": 5 + rng.randint(1, 24), "p16": 0, "p8": 1, "skip": 0}[choice]
            trace.register(REG_MB_TYPE, mb_type)
            trace.register(REG_CBP, pattern)
            trace.register(REG_QP, quant)
            trace.register(REG_CHROMA_PRED, chroma)
            trace.command(OP_MBSTART)

            above, _, _ = decoder.neighbour_address(0, -1, 16)
            left, _, _ = decoder.neighbour_address(-1, 0, 16)
            trace.lines.append("A %d %d %x" % (left is not None, above is not None,
                                               counts_by_column[x] if above is not None else 0))
            flags = 0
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
                flags = 2 | 8
                extra.append(intra_record(mb.modes))
            elif choice == "i16":
                mb.kind = h264.I16X16
                mb.intra = True
                flags = 8
            elif choice in ("p16", "p8"):
                mb.kind = h264.INTER
                parts = 1 if choice == "p16" else 2
                indices = [rng.randint(0, references - 1) for _ in range(parts)]
                differences = [(difference(rng), difference(rng)) for _ in range(parts)]
                if references > 1:
                    reader.values.extend(indices)
                for dx, dy in differences:
                    reader.values.extend([dx, dy])
                decoder.inter_prediction(mb)
                for index in range(parts):
                    partition = 0 if parts == 1 else index + 1
                    trace.command(OP_MVD, partition, differences[index][0], differences[index][1], indices[index])
                for index, block in enumerate([0] if parts == 1 else [0, 8]):
                    vector = mb.vectors[block]
                    extra.append(vector_record(index, mb.references[block], vector[0] & 0xFFFF, vector[1] & 0xFFFF))
                flags = 4 | 8
            else:
                trace.command(OP_MVSKIP)
                decoder.emit = lambda *_: None
                decoder.skipped_macroblock(address)
                vector = mb.vectors[0]
                extra.append(vector_record(0, 0, vector[0] & 0xFFFF, vector[1] & 0xFFFF))
                flags = 1 | 4
            decoder.macroblocks[address] = mb
            bottom = rng.getrandbits(32)
            counts_by_column[x] = bottom
            trace.lines.append("B %x" % bottom)
            trace.command(OP_MBEND, flags)
            word = header_record(x, y, 1, skipped=choice == "skip", intra=intra,
                                 mb_type=0 if choice == "skip" else mb_type, quant=quant, cbp=pattern,
                                 chroma_mode=chroma if intra else 0)
            trace.macroblock([word] + extra)
        trace.unit_end(rng.getrandbits(32), 0, 0, count)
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
    parser.add_argument("format", choices=["h264", "mpeg2"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=40)
    parser.add_argument("--out", default="build/back/trace")
    options = parser.parse_args()
    rng = random.Random(options.seed)
    if options.format == "h264":
        trace = h264_trace(rng, options.width, 4)
    else:
        trace = mpeg2_trace(rng, options.width, 6)
    trace.write(options.out)
    print("%s seed %d: %d lines, %d records" % (options.format, options.seed, len(trace.lines), len(trace.records)))


if __name__ == "__main__":
    main()
