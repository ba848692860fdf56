KIND_HEADER = 1
KIND_INTRA = 2
KIND_VECTOR = 3
KIND_PARAMETERS = 4
KIND_MATRIX = 5
KIND_UNIT_END = 15

# Partition shapes of the vector record
SHAPE_16X16 = 0
SHAPE_16X8 = 1
SHAPE_8X16 = 2
SHAPE_8X8 = 3
SHAPE_8X4 = 4
SHAPE_4X8 = 5
SHAPE_4X4 = 6
SHAPE_NAMES = ("16x16", "16x8", "8x16", "8x8", "8x4", "4x8", "4x4", "7")

STATUS_DECODED = 0
STATUS_UNSUPPORTED = 1
STATUS_SYNTAX = 2

COEFFICIENTS_PER_BEAT = 8
MASK16 = 0xFFFF


def field(value, high, low):
    width = high - low + 1
    if value < 0 or value >= (1 << width):
        raise ValueError("value %d does not fit bits %d:%d" % (value, high, low))
    return value << low


# RECORDS

def header_record(mb_x, mb_y, h264, skipped=0, intra=0, mb_type=0, quant=0, cbp=0, status=0, chroma_mode=0):
    word = field(KIND_HEADER, 95, 92)
    word |= field(mb_x, 91, 83)
    word |= field(mb_y, 82, 74)
    word |= field(1 if h264 else 0, 73, 73)
    word |= field(1 if skipped else 0, 72, 72)
    word |= field(1 if intra else 0, 71, 71)
    word |= field(mb_type, 70, 65)
    word |= field(quant, 64, 59)
    word |= field(cbp, 58, 47)
    word |= field(status, 46, 45)
    word |= field(chroma_mode, 44, 43)
    return word


def intra_record(modes):
    word = field(KIND_INTRA, 95, 92)
    for block, mode in enumerate(modes):
        word |= field(mode, 4 * block + 3, 4 * block)
    return word


def vector_record(partition, reference, horizontal, vertical, sub_partition=0, shape=0):
    word = field(KIND_VECTOR, 95, 92)
    word |= field(partition, 91, 88)
    word |= field(reference, 87, 84)
    word |= field(horizontal & MASK16, 83, 68)
    word |= field(vertical & MASK16, 67, 52)
    word |= field(sub_partition, 51, 50)
    word |= field(shape, 49, 47)
    return word


def parameter_record(h264, intra, fields):
    """Parameter record with the format's own part in bits 87:0."""
    word = field(KIND_PARAMETERS, 95, 92)
    word |= field(1 if intra else 0, 89, 89)
    word |= field(1 if h264 else 0, 88, 88)
    word |= field(fields, 87, 0)
    return word


def matrix_record(matrices, part, values):
    """MPEG-2 quantiser matrix record: values 8 * part to 8 * part + 7, the first in bits 63:56."""
    word = field(KIND_MATRIX, 95, 92)
    word |= field(matrices, 71, 68)
    word |= field(part, 67, 64)
    word |= field(values, 63, 0)
    return word


def unit_end_record(status, unit, count):
    word = field(KIND_UNIT_END, 95, 92)
    word |= field(status, 47, 46)
    word |= field(int.from_bytes((bytes(unit[:4]) + bytes(4))[:4], "big"), 79, 48)
    word |= field(count & MASK16, 15, 0)
    return word


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def describe_record(word):
    kind = word >> 92
    if kind == KIND_HEADER:
        names = [("mb_x", 91, 83), ("mb_y", 82, 74), ("h264", 73, 73), ("skipped", 72, 72), ("intra", 71, 71),
                 ("mb_type", 70, 65), ("quant", 64, 59), ("cbp", 58, 47), ("status", 46, 45), ("chroma", 44, 43)]
        text = "header"
    elif kind == KIND_INTRA:
        modes = [(word >> (4 * block)) & 15 for block in range(16)]
        return "intra modes=" + "".join("%x" % mode for mode in modes)
    elif kind == KIND_VECTOR:
        return "vector part=%d ref=%d mv=(%d,%d) sub=%d shape=%s" % (
            (word >> 88) & 15, (word >> 84) & 15, signed16(word >> 68), signed16(word >> 52), (word >> 50) & 3,
            SHAPE_NAMES[(word >> 47) & 7])
    elif kind == KIND_UNIT_END:
        names = [("status", 47, 46), ("head", 79, 48), ("count", 15, 0)]
        text = "unit_end"
    elif kind == KIND_MATRIX:
        return "matrix matrices=%x part=%d %016x" % ((word >> 68) & 15, (word >> 64) & 15, word & ((1 << 64) - 1))
    elif kind == KIND_PARAMETERS:
        return "parameters intra=%d h264=%d %022x" % ((word >> 89) & 1, (word >> 88) & 1, word & ((1 << 88) - 1))
    else:
        return "kind %d %024x" % (kind, word)
    for name, high, low in names:
        text += " %s=%d" % (name, (word >> low) & ((1 << (high - low + 1)) - 1))
    return text


# OUTPUT STREAMS

class Output:
    """Expected words of both result ports, as (tlast, data) pairs."""

    def __init__(self):
        self.records = []
        self.beats = []
        self.macroblocks = 0
        self.units = 0
        self.mb_bits = []

    def macroblock(self, header, extra=(), coefficients=None):
        words = [header] + list(extra)
        for index, word in enumerate(words):
            self.records.append((1 if index == len(words) - 1 else 0, word))
        if coefficients is not None:
            self.beats.extend(pack_beats(coefficients))

    def parameters(self, word):
        self.records.append((1, word))

    def unit_end(self, status, unit, count):
        self.records.append((1, unit_end_record(status, unit, count)))
        self.units += 1


def pack_beats(coefficients):
    if len(coefficients) % COEFFICIENTS_PER_BEAT:
        raise ValueError("coefficient count not a whole number of beats")
    beats = []
    count = len(coefficients) // COEFFICIENTS_PER_BEAT
    for index in range(count):
        word = 0
        for lane in range(COEFFICIENTS_PER_BEAT):
            value = coefficients[index * COEFFICIENTS_PER_BEAT + lane]
            if value < -0x8000 or value > 0x7FFF:
                raise ValueError("coefficient %d beyond 16 bits" % value)
            word |= (value & MASK16) << (16 * lane)
        beats.append((1 if index == count - 1 else 0, word))
    return beats


# HEX FILES

def stream_beats(units):
    """Pack units of bytes into stream beats (tlast, tkeep, tdata)."""
    beats = []
    for unit in units:
        for start in range(0, len(unit), 16):
            chunk = unit[start:start + 16]
            last = start + 16 >= len(unit)
            keep = (1 << len(chunk)) - 1
            data = int.from_bytes(bytes(reversed(chunk)), "big")
            beats.append((1 if last else 0, keep, data))
    return beats


def stream_lines(beats):
    return ["%x%04x%032x" % (last, keep, data) for last, keep, data in beats]


def coef_lines(beats):
    return ["%x%032x" % (last, data) for last, data in beats]


def record_lines(records):
    return ["%x%024x" % (last, data) for last, data in records]


def read_stream_hex(path):
    """Read stream.hex back into units of bytes."""
    units = []
    current = bytearray()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if len(text) != 37:
                raise ValueError("%s:%d: expected 37 hex digits" % (path, number))
            value = int(text, 16)
            data = value & ((1 << 128) - 1)
            keep = (value >> 128) & 0xFFFF
            last = (value >> 144) & 1
            if keep & (keep + 1):
                raise ValueError("%s:%d: tkeep not contiguous from byte 0" % (path, number))
            if not last and keep != 0xFFFF:
                raise ValueError("%s:%d: partial tkeep without tlast" % (path, number))
            size = keep.bit_length()
            current.extend(data.to_bytes(16, "little")[:size])
            if last:
                units.append(bytes(current))
                current = bytearray()
    if current:
        raise ValueError("%s: last unit has no tlast" % path)
    return units


def read_words(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if len(text) != digits:
                raise ValueError("%s:%d: expected %d hex digits" % (path, number, digits))
            value = int(text, 16)
            width = 4 * (digits - 1)
            words.append((value >> width, value & ((1 << width) - 1)))
    return words
