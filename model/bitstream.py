class SyntaxFault(Exception):
    """A code that no table holds, or a value out of its range."""


class Unsupported(Exception):
    """Syntax outside what the block supports."""


# READER

class BitReader:
    """Reads one unit. Bits past the end of data read as zero and set the overrun flag."""

    def __init__(self, data):
        self.data = bytes(data)
        self.size = len(self.data) * 8
        self.pos = 0
        self.overrun = False
        self.value = int.from_bytes(self.data, "big") if self.data else 0
        self.stop_bit = self._find_stop_bit()

    def _find_stop_bit(self):
        for index in range(len(self.data) - 1, -1, -1):
            byte = self.data[index]
            if byte:
                trailing = (byte & -byte).bit_length() - 1
                return index * 8 + 7 - trailing
        return -1

    def peek(self, count):
        if count == 0:
            return 0
        end = self.pos + count
        if end <= self.size:
            return (self.value >> (self.size - end)) & ((1 << count) - 1)
        inside = max(0, self.size - self.pos)
        high = 0
        if inside:
            high = self.value & ((1 << inside) - 1)
        return high << (count - inside)

    def u(self, count):
        result = self.peek(count)
        self.pos += count
        if self.pos > self.size:
            self.overrun = True
        return result

    def flag(self):
        return self.u(1)

    def skip(self, count):
        self.u(count)

    def byte_aligned(self):
        return self.pos % 8 == 0

    def bits_left(self):
        return self.size - self.pos

    def golomb_code(self):
        """Code number plus one, as the block's Exp-Golomb decoder takes it.

        A prefix of 31 zeros or more is taken as 31 zeros, and the next 32 bits are the code, so a longer
        prefix (or one that runs past the end of the unit) gives a code below 1 << 31 and no fault.
        """
        zeros = 0
        while zeros < 31 and self.peek(1) == 0:
            self.u(1)
            zeros += 1
        if zeros == 31:
            return self.u(32)
        self.u(1)
        return (1 << zeros) + self.u(zeros)

    def ue(self):
        return (self.golomb_code() - 1) & 0xFFFFFFFF

    def se(self):
        code = self.golomb_code()
        if code & 1:
            return -(code >> 1)
        return code >> 1

    def te(self, largest):
        if largest > 1:
            return self.ue()
        return 1 - self.u(1)

    def vlc(self, table):
        """Decode one code of a prefix table given as {(length, code): value}."""
        for length in table.lengths:
            code = self.peek(length)
            if (length, code) in table.codes:
                self.pos += length
                if self.pos > self.size:
                    self.overrun = True
                return table.codes[(length, code)]
        raise SyntaxFault("no code in " + table.name)

    def more_rbsp_data(self):
        return self.pos < self.stop_bit


class CodeTable:
    """A prefix code given as a list of (bit string, value)."""

    def __init__(self, name, entries):
        self.name = name
        self.codes = {}
        self.encode = {}
        for bits, value in entries:
            bits = bits.replace(" ", "")
            key = (len(bits), int(bits, 2))
            if key in self.codes:
                raise ValueError("duplicate code %s in %s" % (bits, name))
            self.codes[key] = value
            if value not in self.encode:
                self.encode[value] = bits
        self.lengths = sorted({length for length, _ in self.codes})

    def check_prefix_free(self):
        strings = sorted(format(code, "0%db" % length) for length, code in self.codes)
        for first, second in zip(strings, strings[1:]):
            if second.startswith(first):
                raise ValueError("%s: %s is a prefix of %s" % (self.name, first, second))
        return sum(2.0 ** -length for length, _ in self.codes)


# WRITER

class BitWriter:
    def __init__(self):
        self.bits = []

    def __len__(self):
        return len(self.bits)

    def u(self, count, value):
        if value < 0 or value >= (1 << count) and count > 0:
            raise ValueError("value %d does not fit %d bits" % (value, count))
        for shift in range(count - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def flag(self, value):
        self.u(1, 1 if value else 0)

    def s(self, count, value):
        self.u(count, value & ((1 << count) - 1))

    def string(self, bits):
        for bit in bits:
            if bit in "01":
                self.bits.append(int(bit))

    def ue(self, value):
        if value < 0:
            raise ValueError("ue of negative value")
        code = value + 1
        length = code.bit_length()
        self.u(length - 1, 0)
        self.u(length, code)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def te(self, largest, value):
        if largest > 1:
            self.ue(value)
        else:
            self.u(1, 1 - value)

    def code(self, table, value):
        self.string(table.encode[value])

    def align_zero(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def trailing_bits(self):
        self.bits.append(1)
        self.align_zero()

    def tobytes(self):
        if len(self.bits) % 8:
            raise ValueError("writer not byte aligned")
        out = bytearray()
        for index in range(0, len(self.bits), 8):
            byte = 0
            for bit in self.bits[index:index + 8]:
                byte = (byte << 1) | bit
            out.append(byte)
        return bytes(out)


def ue_length(value):
    return 2 * (value + 1).bit_length() - 1


def se_length(value):
    return ue_length(2 * value - 1 if value > 0 else -2 * value)
