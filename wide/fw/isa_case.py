import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, ROOT)

from fw.asm import assemble_file, AsmError                                # noqa: E402
from fw.iss import Machine, read_image                                    # noqa: E402
from model.bitstream import BitWriter                                     # noqa: E402
from model.outputs import stream_beats, stream_lines, coef_lines, record_lines   # noqa: E402

GENERATOR = "python3 -m fw.isa_case"
SEED = 6001
EVENT_UNSUPPORTED = 1
EVENT_SYNTAX_ERROR = 2
EVENT_OVERRUN = 4


def signed_bits(value, count):
    return value & ((1 << count) - 1)


# STREAM
# One writer call a field of fw/isa.asm, unit by unit and in the program's order.

def fields_unit(rng):
    writer = BitWriter()

    # fields
    head = rng.randrange(1 << 32) | 0x40000000
    writer.u(32, head)
    writer.u(1, 1)
    writer.u(12, rng.randrange(1 << 12))
    writer.ue(5)
    writer.ue(5000)
    writer.se(-37)
    writer.se(1000)
    writer.te(1, 0)
    writer.te(7, 5)
    writer.ue(3)
    writer.ue(12)

    # table-coded fields, then the staged row in a random order
    for code in ("1", "01", "001", "0001", "00001", "000001", "0000001", "00000000", "00000001"):
        writer.string(code)
    order = list(range(8))
    rng.shuffle(order)
    for index in order:
        writer.u(3, index)

    # align, then a byte
    writer.u((8 - len(writer) % 8) % 8, 0)
    writer.u(8, 0xC5)

    # H.264 macroblocks: the intra 4x4 modes of (0, 0), the Intra 16x16 DC block of (1, 0) with one
    # trailing one, and the modes of (2, 1)
    for block in range(16):
        if block % 3 == 0:
            writer.u(1, 1)
        else:
            writer.u(1, 0)
            writer.u(3, rng.randrange(8))
    writer.string("01" "0" "1")
    for block in range(16):
        if block % 4 == 1:
            writer.u(1, 1)
        else:
            writer.u(1, 0)
            writer.u(3, rng.randrange(8))
    writer.trailing_bits()
    return writer.tobytes()


def mpeg2_unit(rng):
    writer = BitWriter()

    # intra macroblock with intra_vlc_format: DC size, difference, then the second DCT table
    writer.string("1" "10")                       # luma size 2, +2
    writer.string("1" "0" "000" "1")              # run 0 level 2, run 4 level -1
    writer.string("001")
    writer.u(6, 3)
    writer.u(12, signed_bits(-100, 12))           # escape: run 3, level -100
    writer.string("01")
    writer.string("01" "011" "1" "1" "01")        # size 3, -4; run 0 level -2
    writer.string("001" "01")                     # size 0
    writer.string("000" "10101" "000" "0" "01")   # size 5, +21; run 4 level 1
    writer.string("0" "1" "1" "0" "01")           # chroma size 1, +1; run 0 level 2
    writer.string("11" "00000001" "01")           # chroma size 8, -254

    # inter macroblock: a horizontal component, then two blocks; the first coefficient's short code
    writer.u(6, signed_bits(5, 6))
    writer.u(2, 2)
    writer.string("1" "1")                        # run 0 level -1
    writer.string("011" "0" "0100")
    writer.u(6, 10)
    writer.u(12, signed_bits(2047, 12))
    writer.string("0101" "1" "001" "0" "0001" "1" "0000" "0" "10")
    writer.string("001" "1" "10")

    # a vertical component alone, then both
    writer.u(6, signed_bits(-3, 6))
    writer.u(1, 1)
    writer.u(6, signed_bits(-9, 6))
    writer.u(2, 1)
    writer.u(6, signed_bits(7, 6))
    writer.u(1, 0)

    # intra macroblock after the DC reset, first DCT table
    writer.string("001" "11" "0" "10")            # size 0; run 0 level 1
    writer.string("10" "0110" "0001" "1" "10")    # chroma size 4, -9; run 3 level -8
    writer.trailing_bits()
    writer.u(16, rng.randrange(1 << 16))
    return writer.tobytes()


def pcm_unit(rng):
    writer = BitWriter()

    # three bits ahead of the samples, which start at the next byte
    writer.u(3, 5)
    writer.u(5, 0)
    for _ in range(384):
        writer.u(8, rng.randrange(256))

    # Intra 16x16 DC block beside the I_PCM macroblock: nC is 8, so its coeff_token is the fixed-length
    # code of no coefficient
    writer.string("000011")
    writer.trailing_bits()
    return writer.tobytes()


def units(rng):
    # The units of release 1.1 keep their draws, and the derivative's take theirs from a generator of
    # their own.
    released = [
        fields_unit(rng),
        mpeg2_unit(rng),
        bytes([0xB7]),
        bytes(rng.randrange(256) for _ in range(3)),
        bytes(rng.randrange(256) for _ in range(5)),
        bytes(rng.randrange(256) for _ in range(2)),
        bytes(rng.randrange(256) for _ in range(4)),
        bytes([0x3C, 0x96]),
    ]
    derivative = random.Random(SEED + 1)
    return released[:7] + [pcm_unit(derivative), released[7],
                           bytes(derivative.randrange(256) for _ in range(12))]


# CASE

def events(machine, records):
    value = EVENT_OVERRUN if machine.overruns or (machine.reader is not None and machine.reader.overrun) else 0
    for _, word in records:
        kind = word >> 92
        status = (word >> 46) & 3 if kind == 15 else ((word >> 45) & 3 if kind == 1 else 0)
        if status == 1:
            value |= EVENT_UNSUPPORTED
        if status == 2:
            value |= EVENT_SYNTAX_ERROR
    return value


class HeldMachine(Machine):
    """Counts the records sent before the first MBSTART that finds two coded macroblocks handed over, which
    is where decode stops while the coefficient output is held."""

    def __init__(self, image, stream):
        super().__init__(image, stream)
        self.coded = 0
        self.held_records = None

    def mbstart(self):
        if self.coded >= 2 and self.held_records is None:
            self.held_records = len(self.records)
        super().mbstart()

    def mbend(self, flags):
        beats = len(self.beats)
        super().mbend(flags)
        if len(self.beats) > beats:
            self.coded += 1


def build(root, check=False):
    source = os.path.join(HERE, "isa.asm")
    image_path = os.path.join(HERE, "isa.hex")
    try:
        assemble_file(source, image_path, os.path.join(root, "build", "fw", "isa.lst"), check=check)
    except AsmError as error:
        raise SystemExit("isa: %s" % error)
    rng = random.Random(SEED)
    stream = units(rng)
    machine = HeldMachine(read_image(image_path), stream)
    machine.run()
    if machine.held_records is None:
        raise SystemExit("isa: no MBSTART meets two coded macroblocks")
    if machine.notes:
        raise SystemExit("isa: the program strays outside the instruction set:\n  " + "\n  ".join(machine.notes))
    unit_ends = [word for _, word in machine.records if word >> 92 == 15]
    if len(unit_ends) != len(stream):
        raise SystemExit("isa: %d unit-end records for %d units" % (len(unit_ends), len(stream)))
    macroblocks = sum(word & 0xFFFF for word in unit_ends)
    return stream, machine, macroblocks


def write_case(root, out, check=False):
    """Writes the case to out/isa, or with check compares it with the files there. Returns the differing
    files."""
    stream, machine, macroblocks = build(root, check)
    directory = os.path.join(out, "isa")
    files = {
        "stream.hex": stream_lines(stream_beats(stream)),
        "coef.hex": coef_lines(machine.beats),
        "rec.hex": record_lines(machine.records),
        "info.txt": [
            "generator %s" % GENERATOR,
            "seed %d" % SEED,
            "format program",
            "image fw/isa.hex",
            "units %d" % len(stream),
            "macroblocks %d" % macroblocks,
            "records %d" % len(machine.records),
            "beats %d" % len(machine.beats),
            "events %d" % events(machine, machine.records),
            "held_records %d" % machine.held_records,
        ],
    }
    differing = []
    if not check:
        os.makedirs(directory, exist_ok=True)
    for name, lines in files.items():
        text = "".join(line + "\n" for line in lines)
        path = os.path.join(directory, name)
        if check:
            if not os.path.isfile(path) or open(path).read() != text:
                differing.append(path)
            continue
        with open(path, "w") as handle:
            handle.write(text)
    print("isa: %d units, %d records, %d beats, %d macroblocks, events %d" % (
        len(stream), len(machine.records), len(machine.beats), macroblocks, events(machine, machine.records)))
    return differing


def main(argv=None):
    parser = argparse.ArgumentParser(prog=GENERATOR,
                                     description="Assemble fw/isa.asm and write its case from the instruction-set simulator.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="folder of the case folder")
    parser.add_argument("--check", action="store_true", help="compare the image and the case instead of writing")
    arguments = parser.parse_args(argv)
    differing = write_case(ROOT, os.path.normpath(arguments.out), arguments.check)
    for path in differing:
        print("isa: %s differs from what the generator writes" % path)
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
