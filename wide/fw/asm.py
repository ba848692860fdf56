import argparse
import os
import re
import sys

TABLE_ROWS = 512

# LEVEL SETTINGS
# The target width and the image size of each level. vld's encoding is that of release 1.0, so its images
# assemble here exactly as released. The derivative adds PCM, the MVD operand of any partition and MBEND's
# I_PCM flag.
LEVELS = {
    "vld": {"target_bits": 9, "words": 512, "derivative": False},
    "vld_wide": {"target_bits": 10, "words": 1024, "derivative": True},
}
DEFAULT_LEVEL = "vld_wide"

OPS = {
    "nop": 0, "getu": 1, "peek": 2, "skip": 3, "ue": 4, "se": 5, "te": 6, "me": 7, "vlc": 8, "align": 9,
    "more": 10, "eou": 11, "nextunit": 12, "alu": 13, "loop": 14, "mbstart": 15, "mbend": 16, "unitend": 17,
    "resid": 18, "m2blk": 19, "imodes": 20, "mvd": 21, "mvskip": 22, "m2mv": 23, "m2reset": 24,
    "tstage": 25, "twrite": 26, "record": 27, "pcm": 28,
}
DERIVATIVE_OPS = ("pcm",)

FLOWS = {"next": 0, "jump": 1, "bz": 2, "bnz": 3, "bneg": 4, "disp": 5, "call": 6, "ret": 7}

ALU_OPS = {
    "add": 0, "sub": 1, "and": 2, "or": 3, "xor": 4, "shl": 5, "shr": 6, "sar": 7, "mov": 8, "slt": 9,
    "seq": 10, "min": 11, "max": 12, "sltu": 13, "alu14": 14, "alu15": 15,
}

REGISTER_NAMES = {
    "MB_X": 16, "MB_Y": 17, "PIC_W": 18, "MB_TYPE": 19, "CBP": 20, "QP": 21, "SLICE_XY": 22, "MODE": 23,
    "F_CODE": 24, "TBL_DCT": 25, "TBL_DC": 26, "CHROMA_PRED": 27, "NUM_REF": 28,
}

# operand keywords of the unit operations
MBEND_FLAGS = {"skipped": 1, "modes": 2, "vectors": 4, "coded": 8, "unsupported": 16, "syntax_error": 32}
MBEND_PCM = 64
M2RESET_FLAGS = {"mv": 1, "dc": 2}
UNIT_STATUS = {"unsupported": 1, "syntax_error": 2}
COMPONENTS = {"y": 0, "cb": 1, "cr": 2}
PARTITIONS = {"whole": 0, "upper": 1, "lower": 2}

# MVD operand of the derivative: shape in [1:0], mbPartIdx in [3:2], sub-shape in [5:4], subMbPartIdx in [7:6]
SHAPES = {"16x16": (0, 1), "16x8": (1, 2), "8x16": (2, 2), "8x8": (3, 4)}
SUB_SHAPES = {"8x8": (0, 1), "8x4": (1, 2), "4x8": (2, 2), "4x4": (3, 4)}
SHAPE_ALIASES = {"whole": ("16x16", 0), "upper": ("16x8", 0), "lower": ("16x8", 1)}
RECORD_KINDS = {"param": 4, "qmatrix": 5}

TABLE_BUILD_OPS = (OPS["tstage"], OPS["twrite"])


class AsmError(Exception):
    pass


def reverse_bits(value, width):
    result = 0
    for bit in range(width):
        if value & (1 << bit):
            result |= 1 << (width - 1 - bit)
    return result


# TABLE BUILD

class Subtable:
    def __init__(self, bits, entries):
        self.bits = bits            # index bits k
        self.entries = entries      # per index: ("leaf", length, value) or ("node", Subtable) or None
        self.row = None
        self.codes = None


def leaf_entry(length, value):
    return 0x8000 | (length << 11) | value


def row_words(entries):
    """Microcode words for one row: a TSTAGE per nonzero slot and the TWRITE."""
    words = 1
    for slot, (low, high) in enumerate(((0, 3), (3, 6), (6, 8))):
        if any(entries[low:high]):
            words += 1
    return words


class TableBuilder:
    """Multi-level code tables: chooses the index bits of each level for the fewest build words."""

    def __init__(self, name, codes, invalid, root_bits=None, loose=False):
        self.name = name
        self.invalid = invalid
        self.root_bits = root_bits
        self.loose = loose                # may share levels that hold more codes
        self.codes = {}
        for bits, value in codes:
            if not re.fullmatch(r"[01]+", bits):
                raise AsmError("table %s: bad code %r" % (name, bits))
            if value < 0 or value > 0x7FF:
                raise AsmError("table %s: value %d does not fit 11 bits" % (name, value))
            if bits in self.codes:
                raise AsmError("table %s: duplicate code %s" % (name, bits))
            self.codes[bits] = value
        strings = sorted(self.codes)
        for first, second in zip(strings, strings[1:]):
            if second.startswith(first):
                raise AsmError("table %s: %s is a prefix of %s" % (name, first, second))
        self.memo = {}

    def cost(self, codes, bits):
        size = 1 << bits
        groups = {}
        for code in codes:
            if len(code) > bits:
                groups.setdefault(code[:bits], []).append(code[bits:])
        rows = max(1, size // 8)
        words = rows * 4
        if size < 8:
            words = row_words([1] * size + [0] * (8 - size))
        total = words
        for suffixes in groups.values():
            total += self.best(tuple(sorted(suffixes)))[0]
        return total

    def best(self, codes):
        if codes in self.memo:
            return self.memo[codes]
        longest = max(len(code) for code in codes)
        choices = []
        for bits in range(1, min(8, longest) + 1):
            choices.append((self.cost(codes, bits), bits))
        result = min(choices)
        self.memo[codes] = result
        return result

    def build(self, prefix_codes, bits=None):
        """prefix_codes maps a code suffix to its value."""
        codes = tuple(sorted(prefix_codes))
        if bits is None:
            bits = self.best(codes)[1]
        size = 1 << bits
        entries = [None] * size
        groups = {}
        for code, value in prefix_codes.items():
            if len(code) <= bits:
                low = int(code, 2) << (bits - len(code))
                for index in range(low, low + (1 << (bits - len(code)))):
                    entries[index] = ("leaf", len(code), value)
            else:
                groups.setdefault(code[:bits], {})[code[bits:]] = value
        for head, suffixes in groups.items():
            entries[int(head, 2)] = ("node", self.build(suffixes))
        table = Subtable(bits, entries)
        table.codes = dict(prefix_codes)
        return table

    def root(self):
        return self.build(self.codes, self.root_bits)


class TableSet:
    """Every table of an image, placed in rows from a first row, with shared subtables."""

    def __init__(self, first_row, last_row):
        self.first_row = first_row
        self.last_row = last_row
        self.next_row = first_row
        self.tables = []          # (name, root Subtable, invalid)
        self.placed = []          # placed subtables, for reuse
        self.rows = {}            # row -> 8 entries
        self.descriptors = {}
        self.report = []

    def add(self, builder):
        root = builder.root()
        rows_before = self.next_row
        self.place(root, builder.invalid, builder.loose)
        self.descriptors[builder.name] = ((root.bits - 1) << 9) | root.row
        used = self.next_row - rows_before
        self.tables.append((builder.name, root))
        self.report.append([builder.name, len(builder.codes), root.bits, root.row, used])

    def reusable(self, table, invalid, loose):
        # Unless the table allows it, the shared level must also leave every index that the table does not
        # use invalid, so that an invalid code of one table never decodes as a code of the other.
        for other, other_invalid in self.placed:
            if all(other.codes.get(code) == value for code, value in table.codes.items()):
                if self.decodes(other, table.codes) and (
                        loose or self.same_invalid(table, other, invalid == other_invalid)):
                    return other
        return None

    def same_invalid(self, table, other, same_value):
        if table.bits != other.bits:
            return False
        for mine, theirs in zip(table.entries, other.entries):
            if mine is None and (theirs is not None or not same_value):
                return False
            if mine is not None and mine[0] == "node" and not self.same_invalid(mine[1], theirs[1], same_value):
                return False
        return True

    def decodes(self, table, codes):
        for code, value in codes.items():
            node = table
            rest = code
            while True:
                if len(rest) < node.bits:
                    index = int(rest + "0" * (node.bits - len(rest)), 2)
                else:
                    index = int(rest[:node.bits], 2)
                entry = node.entries[index]
                if entry is None:
                    return False
                if entry[0] == "leaf":
                    if entry[1] != min(len(rest), node.bits) or entry[2] != value or len(rest) > node.bits:
                        return False
                    break
                rest = rest[node.bits:]
                node = entry[1]
        return True

    def place(self, table, invalid, loose=False):
        other = self.reusable(table, invalid, loose)
        if other is not None:
            table.row = other.row
            table.bits = other.bits
            table.shared = True
            return
        count = max(1, (1 << table.bits) // 8)
        table.row = self.next_row
        self.next_row += count
        if self.next_row > self.last_row + 1:
            raise AsmError("table rows exhausted at row %d" % self.next_row)
        self.placed.append((table, invalid))
        for entry in table.entries:
            if entry is not None and entry[0] == "node":
                self.place(entry[1], invalid, loose)
        values = []
        for entry in table.entries:
            if entry is None:
                values.append(leaf_entry(0, invalid))
            elif entry[0] == "leaf":
                values.append(leaf_entry(entry[1], entry[2]))
            else:
                child = entry[1]
                values.append(((child.bits - 1) << 12) | child.row)
        values += [0] * (8 * count - len(values))
        for index in range(count):
            self.rows[table.row + index] = values[8 * index:8 * index + 8]

    def build_words(self):
        words = []
        for row in sorted(self.rows):
            entries = self.rows[row]
            data = 0
            for index, entry in enumerate(entries):
                data |= entry << (16 * index)
            for slot in range(3):
                part = (data >> (48 * slot)) & ((1 << 48) - 1)
                if part:
                    words.append(((OPS["tstage"] << 59) | (slot << 48) | part, "tstage %d, 0x%012x" % (slot, part)))
            words.append(((OPS["twrite"] << 59) | row, "twrite %d" % row))
        return words


# SOURCE

class Line:
    def __init__(self, path, number, text):
        self.path = path
        self.number = number
        self.text = text

    def where(self):
        return "%s:%d" % (self.path, self.number)


def split_arguments(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        current += char
    if current.strip():
        parts.append(current.strip())
    return parts


class Assembler:
    def __init__(self, path, level=DEFAULT_LEVEL):
        self.path = path
        self.level = level
        setting = LEVELS[level]
        self.words = setting["words"]
        self.target_shift = 40 - setting["target_bits"]
        self.derivative = setting["derivative"]
        self.symbols = {}
        self.registers = dict(REGISTER_NAMES)
        for number in range(32):
            self.registers["r%d" % number] = number
        self.labels = {}
        self.macros = {}
        self.tables = []
        self.table_set = None
        self.first_row = 0
        self.last_row = TABLE_ROWS - 1
        self.items = []         # (address, Line, kind, payload)
        self.macro_count = 0

    # PASS 1

    def read(self, path):
        lines = []
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                lines.append(Line(path, number, text.rstrip("\n")))
        return lines

    def expand_macros(self, lines):
        output = []
        index = 0
        while index < len(lines):
            line = lines[index]
            text = line.text.split("#", 1)[0].strip()
            if text.startswith(".macro"):
                parts = text.split(None, 2)
                name = parts[1]
                arguments = [a.strip() for a in parts[2].split(",")] if len(parts) > 2 else []
                body = []
                index += 1
                while lines[index].text.split("#", 1)[0].strip() != ".endm":
                    body.append(lines[index])
                    index += 1
                    if index >= len(lines):
                        raise AsmError("%s: .macro without .endm" % line.where())
                self.macros[name] = (arguments, body)
                index += 1
                continue
            words = text.split(None, 1)
            if words and words[0] in self.macros:
                arguments, body = self.macros[words[0]]
                values = split_arguments(words[1]) if len(words) > 1 else []
                if len(values) != len(arguments):
                    raise AsmError("%s: macro %s takes %d arguments" % (line.where(), words[0], len(arguments)))
                self.macro_count += 1
                expanded = []
                for body_line in body:
                    body_text = body_line.text.replace("\\@", "_%d" % self.macro_count)
                    for name, value in zip(arguments, values):
                        body_text = re.sub(r"\\" + name + r"\b", value, body_text)
                    expanded.append(Line(line.path, line.number, body_text))
                output.extend(self.expand_macros(expanded))
                index += 1
                continue
            output.append(line)
            index += 1
        return output

    def first_pass(self, lines):
        address = 0
        index = 0
        while index < len(lines):
            line = lines[index]
            text = line.text.split("#", 1)[0].strip()
            index += 1
            while True:
                match = re.match(r"^([A-Za-z_][A-Za-z0-9_.]*):\s*(.*)$", text)
                if not match:
                    break
                label = match.group(1)
                if label in self.labels:
                    raise AsmError("%s: label %s defined twice" % (line.where(), label))
                self.labels[label] = address
                text = match.group(2).strip()
            if not text:
                continue
            word = text.split(None, 1)[0].lower()
            rest = text[len(word):].strip()
            if word == ".equ":
                name, value = [part.strip() for part in rest.split(",", 1)]
                self.symbols[name] = self.evaluate(value, line)
            elif word == ".reg":
                name, register = [part.strip() for part in rest.split(",", 1)]
                self.registers[name] = self.register(register, line)
            elif word == ".rows":
                first, last = [self.evaluate(part, line) for part in rest.split(",")]
                self.first_row, self.last_row = first, last
            elif word == ".tablefile":
                parts = rest.split()
                name, source = parts[0], parts[1]
                options = dict(part.split("=", 1) for part in parts[2:])
                source = os.path.join(os.path.dirname(line.path), source)
                codes = []
                for table_line in self.read(source):
                    body = table_line.text.split("#", 1)[0].strip()
                    if not body:
                        continue
                    fields = body.split()
                    if len(fields) != 2:
                        raise AsmError("%s: expected a code and a value" % table_line.where())
                    codes.append((fields[0], self.evaluate(fields[1], table_line)))
                invalid = self.evaluate(options.get("invalid", "0"), line)
                root = int(options["root"]) if "root" in options else None
                loose = options.get("share") == "codes"
                self.tables.append(TableBuilder(name, codes, invalid, root, loose))
            elif word == ".table":
                parts = rest.split()
                name = parts[0]
                options = dict(part.split("=", 1) for part in parts[1:])
                codes = []
                while True:
                    if index >= len(lines):
                        raise AsmError("%s: .table without .end" % line.where())
                    body = lines[index].text.split("#", 1)[0].strip()
                    index += 1
                    if body == ".end":
                        break
                    if not body:
                        continue
                    fields = body.split()
                    if len(fields) != 2:
                        raise AsmError("%s: expected a code and a value" % lines[index - 1].where())
                    codes.append((fields[0], self.evaluate(fields[1], lines[index - 1])))
                invalid = self.evaluate(options.get("invalid", "0"), line)
                root = int(options["root"]) if "root" in options else None
                loose = options.get("share") == "codes"
                self.tables.append(TableBuilder(name, codes, invalid, root, loose))
            elif word == ".org":
                origin = self.evaluate(rest, line)
                if origin < address:
                    raise AsmError("%s: .org %d below address %d" % (line.where(), origin, address))
                address = origin
            elif word == ".build":
                self.items.append((address, line, "build", None))
                address += self.build_size()
            elif word == "li":
                register, value = split_arguments(rest)
                size = len(self.load_sequence(register, value, line, allow_unknown=True))
                self.items.append((address, line, "li", (register, value, size)))
                address += size
            else:
                self.items.append((address, line, "insn", text))
                address += 1
        self.size = address

    def build_size(self):
        if self.table_set is None:
            self.table_set = TableSet(self.first_row, self.last_row)
            for builder in self.tables:
                self.table_set.add(builder)
            for name, descriptor in self.table_set.descriptors.items():
                self.symbols[name] = descriptor
        return len(self.table_set.build_words())

    # EXPRESSIONS

    def evaluate(self, text, line, allow_unknown=False):
        names = {}
        names.update(self.symbols)
        names.update(self.labels)
        names.update({name.upper(): value for name, value in MBEND_FLAGS.items()})
        names["reverse"] = reverse_bits
        try:
            return int(eval(text, {"__builtins__": {}}, names))
        except NameError as error:
            if allow_unknown:
                return None
            raise AsmError("%s: %s" % (line.where(), error))
        except Exception as error:
            raise AsmError("%s: bad expression %r (%s)" % (line.where(), text, error))

    def register(self, text, line):
        if text in self.registers:
            return self.registers[text]
        raise AsmError("%s: not a register: %r" % (line.where(), text))

    def is_register(self, text):
        return text in self.registers

    # PASS 2

    def load_sequence(self, register, value_text, line, allow_unknown=False, long_form=False):
        value = self.evaluate(value_text, line, allow_unknown)
        if value is None:
            return [None, None, None]
        value &= 0xFFFFFFFF
        signed = value - (1 << 32) if value & 0x80000000 else value
        if -0x8000 <= signed <= 0x7FFF and not long_form:
            return ["mov %s, %d" % (register, signed)]
        high = signed >> 16
        low = value & 0xFFFF
        if low & 0x8000:
            high += 1
            low -= 0x10000
        return ["mov %s, %d" % (register, high), "shl %s, %s, 16" % (register, register),
                "add %s, %s, %d" % (register, register, low)]

    def encode(self, text, line, address):
        flow = 0
        target = 0
        if ";" in text:
            text, flow_text = [part.strip() for part in text.split(";", 1)]
            flow_words = flow_text.split()
            if flow_words[0] not in FLOWS:
                raise AsmError("%s: unknown flow %r" % (line.where(), flow_words[0]))
            flow = FLOWS[flow_words[0]]
            if flow_words[0] == "ret":
                if len(flow_words) != 1:
                    raise AsmError("%s: ret takes no target" % line.where())
            else:
                if len(flow_words) != 2:
                    raise AsmError("%s: flow %s needs a target" % (line.where(), flow_words[0]))
                target = self.evaluate(flow_words[1], line)
        mnemonic = text.split(None, 1)[0].lower()
        arguments = split_arguments(text[len(mnemonic):].strip())
        if mnemonic in ("jump", "call"):
            if flow:
                raise AsmError("%s: %s carries its own flow" % (line.where(), mnemonic))
            flow = FLOWS[mnemonic]
            target = self.evaluate(arguments[0], line)
            mnemonic, arguments = "nop", []
        elif mnemonic == "ret":
            flow = FLOWS["ret"]
            mnemonic, arguments = "nop", []
        if target < 0 or target >= self.words:
            raise AsmError("%s: target %d outside the microcode" % (line.where(), target))
        rd = ra = rb = 0
        operand = 0

        def need(count):
            if len(arguments) != count:
                raise AsmError("%s: %s takes %d operands" % (line.where(), mnemonic, count))

        def bits_count(text_value):
            count = self.evaluate(text_value, line)
            if not 1 <= count <= 32:
                raise AsmError("%s: field of %d bits" % (line.where(), count))
            return count - 1

        def keywords(text_value, table):
            value = 0
            for word in text_value.split("|"):
                word = word.strip().lower()
                if word not in table:
                    raise AsmError("%s: unknown keyword %r" % (line.where(), word))
                value |= table[word]
            return value

        if mnemonic in ALU_OPS:
            op = OPS["alu"]
            if mnemonic == "mov":
                need(2)
                rd = self.register(arguments[0], line)
                source = arguments[1]
            else:
                need(3)
                rd = self.register(arguments[0], line)
                ra = self.register(arguments[1], line)
                source = arguments[2]
            operand = ALU_OPS[mnemonic] << 16
            if self.is_register(source):
                rb = self.register(source, line)
            else:
                value = self.evaluate(source, line)
                if not -0x8000 <= value <= 0x7FFF:
                    raise AsmError("%s: immediate %d beyond 16 bits signed (use li)" % (line.where(), value))
                operand |= (1 << 20) | (value & 0xFFFF)
        elif mnemonic not in OPS or mnemonic == "alu" or (mnemonic in DERIVATIVE_OPS and not self.derivative):
            raise AsmError("%s: unknown operation %r" % (line.where(), mnemonic))
        else:
            op = OPS[mnemonic]
            if mnemonic in ("nop", "align", "mbstart", "imodes", "mvskip", "pcm"):
                need(0)
            elif mnemonic == "unitend":
                if arguments:
                    need(1)
                    operand = keywords(arguments[0], UNIT_STATUS)
            elif mnemonic in ("getu", "peek"):
                need(2)
                rd = self.register(arguments[0], line)
                operand = bits_count(arguments[1])
            elif mnemonic == "skip":
                need(1)
                operand = bits_count(arguments[0])
            elif mnemonic in ("ue", "se", "more", "eou"):
                need(1)
                rd = self.register(arguments[0], line)
            elif mnemonic == "te":
                need(2)
                rd = self.register(arguments[0], line)
                ra = self.register(arguments[1], line)
            elif mnemonic == "me":
                need(2)
                rd = self.register(arguments[0], line)
                operand = keywords(arguments[1], {"intra": 0, "inter": 1})
            elif mnemonic == "vlc":
                need(2)
                rd = self.register(arguments[0], line)
                operand = self.evaluate(arguments[1], line)
                if not 0 <= operand < 4096:
                    raise AsmError("%s: table descriptor out of range" % line.where())
            elif mnemonic == "nextunit":
                if arguments:
                    need(1)
                    operand = keywords(arguments[0], {"discard": 1})
            elif mnemonic == "loop":
                need(2)
                if self.is_register(arguments[0]):
                    ra = self.register(arguments[0], line)
                    if ra == 0:
                        raise AsmError("%s: loop count in r0" % line.where())
                else:
                    operand = self.evaluate(arguments[0], line)
                    if not 0 <= operand <= 0xFFFF:
                        raise AsmError("%s: loop count beyond 16 bits" % line.where())
                if flow:
                    raise AsmError("%s: a loop's flow must be next" % line.where())
                target = self.evaluate(arguments[1], line)
                if target <= address:
                    raise AsmError("%s: loop end before the loop" % line.where())
            elif mnemonic == "mbend":
                need(1)
                flags = dict(MBEND_FLAGS, none=0)
                if self.derivative:
                    flags["pcm"] = MBEND_PCM
                operand = keywords(arguments[0], flags)
            elif mnemonic == "resid":
                if arguments:
                    need(1)
                    operand = keywords(arguments[0], {"i16": 1})
            elif mnemonic == "m2blk":
                need(3)
                block = self.evaluate(arguments[0], line)
                intra = keywords(arguments[1], {"intra": 1, "inter": 0})
                component = keywords(arguments[2], COMPONENTS)
                operand = block | (intra << 4) | (component << 5)
            elif mnemonic == "mvd":
                if len(arguments) < 4:
                    need(4)
                rd = self.register(arguments[0], line)
                ra = self.register(arguments[1], line)
                rb = self.register(arguments[2], line)
                if self.derivative:
                    operand = self.partition(arguments[3:], line)
                else:
                    need(4)
                    operand = keywords(arguments[3], PARTITIONS)
            elif mnemonic == "record":
                if len(arguments) not in (4, 5):
                    raise AsmError("%s: record takes 4 or 5 operands" % line.where())
                rd = self.register(arguments[0], line)
                ra = self.register(arguments[1], line)
                rb = self.register(arguments[2], line)
                kind_text = arguments[3].strip()
                if kind_text.lower() in RECORD_KINDS:
                    operand = RECORD_KINDS[kind_text.lower()]
                else:
                    operand = self.evaluate(kind_text, line)
                    if not 0 <= operand <= 15:
                        raise AsmError("%s: record kind %d beyond 4 bits" % (line.where(), operand))
                if len(arguments) == 5:
                    operand |= keywords(arguments[4], {"last": 16})
            elif mnemonic == "m2mv":
                need(3)
                ra = self.register(arguments[0], line)
                rb = self.register(arguments[1], line)
                operand = keywords(arguments[2], {"h": 0, "v": 1})
            elif mnemonic == "m2reset":
                need(1)
                operand = keywords(arguments[0], M2RESET_FLAGS)
            elif mnemonic == "tstage":
                need(2)
                slot = self.evaluate(arguments[0], line)
                data = self.evaluate(arguments[1], line)
                return (op << 59) | (slot << 48) | (data & ((1 << 48) - 1))
            elif mnemonic == "twrite":
                need(1)
                operand = self.evaluate(arguments[0], line)
        if flow == FLOWS["disp"] and op in (OPS["loop"],):
            raise AsmError("%s: a loop cannot dispatch" % line.where())
        operand_mask = (1 << self.target_shift) - 1
        return ((op << 59) | (rd << 54) | (ra << 49) | (rb << 44) | (flow << 40) | (target << self.target_shift)
                | (operand & operand_mask))

    def partition(self, arguments, line):
        """MVD operand from SHAPE[, mbPartIdx[, SUB_SHAPE, subMbPartIdx]], or whole, upper and lower."""
        words = [argument.strip().lower() for argument in arguments]
        if len(words) == 1 and words[0] in SHAPE_ALIASES:
            shape, index = SHAPE_ALIASES[words[0]]
            words = [shape, str(index)]
        if words[0] not in SHAPES:
            raise AsmError("%s: unknown partition shape %r" % (line.where(), words[0]))
        shape, count = SHAPES[words[0]]
        index = self.evaluate(words[1], line) if len(words) > 1 else 0
        if not 0 <= index < count:
            raise AsmError("%s: mbPartIdx %d outside %s" % (line.where(), index, words[0]))
        operand = shape | index << 2
        if shape == SHAPES["8x8"][0]:
            if len(words) != 4 or words[2] not in SUB_SHAPES:
                raise AsmError("%s: 8x8 needs a quadrant, a sub-shape and subMbPartIdx" % line.where())
            sub_shape, sub_count = SUB_SHAPES[words[2]]
            sub_index = self.evaluate(words[3], line)
            if not 0 <= sub_index < sub_count:
                raise AsmError("%s: subMbPartIdx %d outside %s" % (line.where(), sub_index, words[2]))
            operand |= sub_shape << 4 | sub_index << 6
        elif len(words) > 2:
            raise AsmError("%s: only 8x8 takes a sub-shape" % line.where())
        return operand

    def second_pass(self):
        image = [0] * self.words
        listing = []
        kinds = [None] * self.words
        loops = []
        for address, line, kind, payload in self.items:
            if kind == "build":
                for offset, (word, text) in enumerate(self.table_set.build_words()):
                    image[address + offset] = word
                    kinds[address + offset] = "table"
                    listing.append((address + offset, word, text, line))
                continue
            if kind == "li":
                register, value, size = payload
                texts = self.load_sequence(register, value, line, long_form=size == 3)
                if len(texts) != size:
                    raise AsmError("%s: li size changed between passes" % line.where())
                for offset, text in enumerate(texts):
                    image[address + offset] = self.encode(text, line, address + offset)
                    kinds[address + offset] = "parse"
                    listing.append((address + offset, image[address + offset], text, line))
                continue
            if address >= self.words:
                raise AsmError("%s: image beyond %d words" % (line.where(), self.words))
            word = self.encode(payload, line, address)
            image[address] = word
            kinds[address] = "parse"
            listing.append((address, word, payload, line))
        if self.size > self.words:
            raise AsmError("%s: image of %d words beyond %d" % (self.path, self.size, self.words))
        return image, kinds, listing

    def assemble(self):
        lines = self.expand_macros(self.read(self.path))
        self.first_pass(lines)
        if self.tables and self.table_set is None:
            raise AsmError("%s: tables defined but no .build" % self.path)
        return self.second_pass()


# OUTPUT

def write_image(path, image):
    with open(path, "w") as handle:
        for word in image:
            handle.write("%016x\n" % word)


def report(name, assembler, kinds):
    parse = sum(1 for kind in kinds if kind == "parse")
    build = sum(1 for kind in kinds if kind == "table")
    lines = []
    rows = 0
    if assembler.table_set is not None:
        rows = len(assembler.table_set.rows)
        for table, codes, bits, first, used in assembler.table_set.report:
            lines.append("  table %-10s codes %3d  first row %3d  root bits %d  rows %3d" % (table, codes, first,
                                                                                           bits, used))
    lines.insert(0, "%s: parse program %d words, table build %d words, table rows %d, total %d of %d words" % (
        name, parse, build, rows, parse + build, assembler.words))
    return "\n".join(lines)


IMAGES = ("h264", "mpeg2", "fl_rate", "eg_rate", "vlc_rate", "isa")


def assemble_file(source, output, listing_path=None, level=DEFAULT_LEVEL, check=False):
    """Writes the image, or with check compares it with the one at output and raises on a difference."""
    assembler = Assembler(source, level)
    image, kinds, listing = assembler.assemble()
    if check:
        text = "".join("%016x\n" % word for word in image)
        old = open(output).read() if os.path.isfile(output) else None
        if old != text:
            raise AsmError("%s: %s differs from what its source assembles to" % (source, output))
    else:
        write_image(output, image)
    if listing_path:
        os.makedirs(os.path.dirname(listing_path), exist_ok=True)
        with open(listing_path, "w") as handle:
            for address, word, text, line in listing:
                handle.write("%4d  %016x  %-40s %s\n" % (address, word, text, line.where()))
    return assembler, kinds


def main(argv=None):
    parser = argparse.ArgumentParser(description="Assemble VLD microcode.")
    parser.add_argument("sources", nargs="*", help="assembly files")
    parser.add_argument("--all", action="store_true", help="assemble every image in fw/")
    parser.add_argument("-o", "--output", help="output .hex (one source only)")
    parser.add_argument("--listing", help="directory for listings", default=None)
    parser.add_argument("--level", choices=sorted(LEVELS), default=DEFAULT_LEVEL,
                        help="target width and image size of the level (default %(default)s)")
    parser.add_argument("--check", action="store_true",
                        help="compare each image with the .hex beside its source instead of writing it")
    arguments = parser.parse_args(argv)
    here = os.path.dirname(os.path.abspath(__file__))
    sources = list(arguments.sources)
    if arguments.all:
        sources += [os.path.join(here, name + ".asm") for name in IMAGES]
    if not sources:
        parser.error("no source")
    listing_dir = arguments.listing
    if listing_dir is None:
        listing_dir = os.path.join(os.path.dirname(here), "build", "fw")
    status = 0
    for source in sources:
        name = os.path.splitext(os.path.basename(source))[0]
        output = arguments.output if arguments.output else os.path.splitext(source)[0] + ".hex"
        try:
            assembler, kinds = assemble_file(source, output, os.path.join(listing_dir, name + ".lst"),
                                             arguments.level, arguments.check)
        except AsmError as error:
            print("error: %s" % error, file=sys.stderr)
            status = 1
            continue
        print(report(name, assembler, kinds))
    return status


if __name__ == "__main__":
    sys.exit(main())
