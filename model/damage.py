from . import h264_plans as plans
from .decode import decode_units
from .h264_encoder import H264Encoder, SLICE_I, SLICE_P
from .mpeg2_encoder import Mpeg2Encoder
from .outputs import Output

# Shares of the units that each damage takes; the rest pass intact.
FLIP_SHARE = 0.26
CUT_SHARE = 0.26
STRAY_SHARE = 0.12
BOTH_SHARE = 0.06
# Header units take damage at this fraction of the shares, because a damaged header takes every slice
# after it out of the slice path.
HEADER_SCALE = 0.2
# Sequence headers and SPS take damage at most this often in a case, for the same reason.
SEQUENCE_DAMAGE = 2
# Chance of an extra unit after each unit: a bare start code or NAL header, or a few random bytes behind one
EXTRA_SHARE = 0.07

MPEG2_CODES = [0x00, 0xB2, 0xB3, 0xB5, 0xB7, 0xB8, 0xB4, 0xB0, 0xB1, 0xB9, 0xFF]
# Extra units leave out the sequence and picture codes, since one of those drops the sequence or picture and
# takes the slices after it out of the slice path, as a damaged header does.
MPEG2_EXTRA_CODES = [0xB2, 0xB5, 0xB7, 0xB8, 0xB4, 0xB0, 0xB1, 0xB9, 0xFF]
H264_TYPES = [1, 5, 7, 8, 6, 9, 10, 11, 12, 2, 3, 4, 13, 14, 15, 19, 20, 21, 24, 31]


# DAMAGE OF ONE UNIT
# Each returns the new unit and a note for units.txt.

def flip_bits(unit, rng, protected):
    """Invert one to four bits. The first bytes, which name the unit, are hit in one flip out of ten."""
    data = bytearray(unit)
    bits = []
    for _ in range(rng.choice((1, 1, 1, 2, 3, 4))):
        first = 0 if rng.random() < 0.1 or len(data) <= protected else protected
        bit = rng.randrange(8 * first, 8 * len(data))
        data[bit // 8] ^= 0x80 >> (bit % 8)
        bits.append(bit)
    return bytes(data), "bits " + " ".join(map(str, bits))


def cut(unit, rng, protected):
    """End the unit early at a bit. Two cuts in ten fall in the first 48 bits and two more in the first 80,
    where the headers are, and one in ten may fall in the bytes that name the unit. The bits after the cut
    in its last byte read as zero."""
    size = 8 * len(unit)
    first = 1 if rng.random() < 0.1 else 8 * protected
    if size <= first + 1:
        return unit, "not cut"
    draw = rng.random()
    if draw < 0.2:
        bit = rng.randrange(first, max(first + 1, min(size, 48)))
    elif draw < 0.4:
        bit = rng.randrange(first, max(first + 1, min(size, 80)))
    else:
        bit = rng.randrange(first, size)
    data = bytearray(unit[:(bit + 7) // 8])
    if bit % 8:
        data[-1] &= (0xFF << (8 - bit % 8)) & 0xFF
    return bytes(data), "at bit %d of %d" % (bit, size)


def to_bits(unit):
    return "".join(format(byte, "08b") for byte in unit)


def to_bytes(bits):
    bits += "0" * (-len(bits) % 8)
    return bytes(int(bits[index:index + 8], 2) for index in range(0, len(bits), 8))


def ue_bits(value):
    code = format(value + 1, "b")
    return "0" * (len(code) - 1) + code


def stray_mpeg2(unit, rng, picture):
    """A start code inside the unit, a slice row beyond the picture, or a slice whose first macroblock lies
    beyond its row."""
    draw = rng.random()
    slice_unit = len(unit) > 5 and 0x01 <= unit[3] <= 0xAF and picture is not None
    if slice_unit and draw < 0.2 and picture["height"] < 170:
        data = bytearray(unit)
        data[3] = rng.randint(picture["height"] + 1, min(0xAF, picture["height"] + 8))
        return bytes(data), "slice row %d of a picture of %d rows" % (data[3] - 1, picture["height"])
    if slice_unit and draw < 0.4:
        # macroblock_escape codes ahead of the first increment, after quantiser_scale_code and a clear
        # extra_bit_slice
        bits = to_bits(unit)
        place = 32 + (3 if picture["tall"] else 0) + 5
        if bits[place] == "0":
            escapes = picture["width"] // 33 + rng.randint(1, 2)
            return (to_bytes(bits[:place + 1] + "00000001000" * escapes + bits[place + 1:]),
                    "%d macroblock_escape codes ahead of the first macroblock, %d columns"
                    % (escapes, picture["width"]))
    code = rng.choice(MPEG2_CODES + [rng.randint(0x01, 0xAF)])
    place = rng.randint(4, len(unit))
    return unit[:place] + bytes([0, 0, 1, code]) + unit[place:], "start code %02x at byte %d" % (code, place)


def stray_h264(unit, rng, picture):
    """A slice whose first_mb_in_slice lies beyond the picture, or three bytes of a start code and a NAL
    header byte inside the payload, where the stream's splitter missed them."""
    if picture is not None and len(unit) > 2 and unit[0] & 0x1F in (1, 5) and rng.random() < 0.35:
        bits = to_bits(unit)
        zeros = 0
        while 8 + zeros < len(bits) and bits[8 + zeros] == "0":
            zeros += 1
        size = picture["width"] * picture["height"]
        first = size + rng.choice((0, 1, rng.randint(2, 300)))
        return (to_bytes(bits[:8] + ue_bits(first) + bits[8 + 2 * zeros + 1:]),
                "first_mb_in_slice %d of %d macroblocks" % (first, size))
    head = rng.choice(H264_TYPES) | rng.choice((0x00, 0x20, 0x60))
    place = rng.randint(1, len(unit))
    return unit[:place] + bytes([0, 0, 1, head]) + unit[place:], "start code and header %02x at byte %d" % (head, place)


def extra_unit(stream_format, rng):
    if stream_format == "mpeg2":
        code = rng.choice(MPEG2_EXTRA_CODES + [rng.randint(0x01, 0xAF), rng.randint(0x01, 0xAF)])
        data = bytes([0, 0, 1, code])
        cut_prefix = rng.random() < 0.15
        if cut_prefix:
            return data[:rng.randint(1, 3)]
    else:
        head = rng.choice(H264_TYPES) | rng.choice((0x00, 0x20, 0x60, 0x80))
        data = bytes([head])
    if rng.random() < 0.5:
        data += bytes(rng.randrange(256) for _ in range(rng.randint(1, 12)))
    return data


def damage(units, stream_format, rng, pictures, keep=1):
    """Damage a list of valid units. pictures gives the picture size of each slice unit (None for other
    units), and the first keep units pass intact, so that the stream keeps its format. Returns the new
    units, the count of each damage and a note for each unit."""
    counts = dict(intact=0, flipped=0, cut=0, stray=0, flipped_and_cut=0, extra=0)
    protected = 4 if stream_format == "mpeg2" else 1
    sequences = 0
    result = []
    notes = []
    for index, unit in enumerate(units):
        draw = rng.random()
        if pictures[index] is None:
            draw /= HEADER_SCALE
        sequence = unit[3] == 0xB3 if stream_format == "mpeg2" else unit[0] & 0x1F == 7
        if sequence and sequences == SEQUENCE_DAMAGE:
            draw = 1.0
        note = ""
        if index < keep:
            kind = "intact"
        elif draw < FLIP_SHARE:
            kind = "flipped"
            unit, note = flip_bits(unit, rng, protected)
        elif draw < FLIP_SHARE + CUT_SHARE:
            kind = "cut"
            unit, note = cut(unit, rng, protected)
        elif draw < FLIP_SHARE + CUT_SHARE + STRAY_SHARE:
            kind = "stray"
            if stream_format == "mpeg2":
                unit, note = stray_mpeg2(unit, rng, pictures[index])
            else:
                unit, note = stray_h264(unit, rng, pictures[index])
        elif draw < FLIP_SHARE + CUT_SHARE + STRAY_SHARE + BOTH_SHARE:
            kind = "flipped_and_cut"
            unit, flipped = flip_bits(unit, rng, protected)
            unit, note = cut(unit, rng, protected)
            note = flipped + ", " + note
        else:
            kind = "intact"
        counts[kind] += 1
        sequences += sequence and kind != "intact"
        result.append(unit)
        notes.append(("%s %s" % (kind, note)).strip())
        if index >= keep and rng.random() < EXTRA_SHARE:
            result.append(extra_unit(stream_format, rng))
            counts["extra"] += 1
            notes.append("extra")
    return result, counts, notes


# VALID SOURCES

def h264_macroblock(rng, density, references):
    draw = rng.random()
    if draw < 0.25:
        return plans.skip()
    if draw < 0.35:
        return plans.intra4x4(rng, density)
    if draw < 0.4:
        return plans.intra16x16(rng, density)
    partitions = 2 if rng.random() < 0.35 else 1
    targets = [(rng.randrange(references), (rng.randint(-64, 64), rng.randint(-48, 48))) for _ in range(partitions)]
    return plans.inter(rng, density, "16x8" if partitions == 2 else "16x16", targets)


def h264_slices(encoder, rng, density, width, height, slice_type, frame_num, references, idr=False):
    """Slices of three to ten macroblocks over the first rows of a picture."""
    total = width * min(height, 3)
    start = 0
    while start < total:
        end = min(total, start + rng.randint(3, 10))
        if slice_type == SLICE_I:
            macroblocks = [plans.intra4x4(rng, density) if rng.random() < 0.6 else plans.intra16x16(rng, density)
                           for _ in range(start, end)]
        else:
            macroblocks = [h264_macroblock(rng, density, references) for _ in range(start, end)]
        encoder.slice(macroblocks, start, slice_type, idr=idr, frame_num=frame_num, nal_ref_idc=0 if
                      slice_type == SLICE_P and rng.random() < 0.3 else 2, qp=rng.randint(20, 40))
        start = end


def h264_group(encoder, rng, last=False):
    width = rng.randint(3, 14)
    height = rng.randint(2, 5)
    profile = rng.choice((66, 77, 100))
    references = rng.randint(1, 4)
    encoder.sequence_parameter_set(profile=profile, level=62, width=width, height=height, poc_type=rng.randint(0, 2))
    encoder.picture_parameter_set(references=references, init_qp=rng.randint(22, 34),
                                  deblocking=rng.randint(0, 1), constrained=rng.randint(0, 1),
                                  extension=profile == 100 and rng.random() < 0.5)
    density = plans.Density(block=0.3, large=0.05, huge=0.005 if profile >= 100 else 0.0, chroma=0.4, qp_delta=0.15)
    encoder.new_picture()
    h264_slices(encoder, rng, density, width, height, SLICE_I, 0, references, idr=True)
    for frame in range(1, 2 if last else 3):
        encoder.new_picture()
        h264_slices(encoder, rng, density, width, height, SLICE_P, frame, references)
    return dict(width=width, height=height, tall=False)


def repeat_components(plans, rng):
    """Give some forward vectors a component equal to the prediction, so that its motion_code is 0 and the
    other component's is not."""
    predicted = (0, 0)
    for plan in plans:
        if plan.skipped or plan.intra or not plan.forward or plan.vector is None:
            predicted = (0, 0)
            continue
        if rng.random() < 0.3:
            component = rng.randint(0, 1)
            vector = list(plan.vector)
            vector[component] = predicted[component]
            plan.vector = tuple(vector)
        predicted = plan.vector
    return plans


def mpeg2_group(encoder, rng, slice_plans, chroma_format, tall=False, last=False):
    blocks = {1: 6, 2: 8, 3: 12}[chroma_format]
    width = rng.randint(3, 12)
    height = 188 if tall else rng.randint(2, 5)
    horizontal = 16 * width - rng.randint(0, 15)
    vertical = 3008 if tall else 16 * height - rng.randint(0, 15)
    rows = [rng.randint(128, height - 1) for _ in range(3)] if tall else list(range(height))
    # the sequence header comes again before every picture, as in a broadcast stream, so that damage to
    # one header takes out one picture only
    for picture_type in (1, 2) if last else (1, 2, 2):
        encoder.sequence_header(horizontal, vertical, chroma_format=chroma_format, user_data=rng.random() < 0.3,
                                matrices=rng.random() < 0.3)
        precision = rng.randint(0, 3) if picture_type == 1 else 0
        encoder.picture_header(picture_type, f_code=(9, 8) if picture_type == 2 else (15, 15),
                               intra_dc_precision=precision, frame_pred_frame_dct=rng.randint(0, 1),
                               q_scale_type=rng.randint(0, 1), intra_vlc_format=rng.randint(0, 1),
                               alternate_scan=rng.randint(0, 1), extra_information=rng.random() < 0.2)
        for row in rows:
            first = 0
            while first < width:
                columns = min(width - first, rng.randint(2, width))
                plans = repeat_components(slice_plans(rng, picture_type, blocks, precision, columns, skip=0.25), rng)
                encoder.slice(row, rng.randint(1, 31), first, plans,
                              extra_information=rng.random() < 0.1)
                first += columns
    return dict(width=width, height=height, tall=tall)


# CASES

def finish(stream_format, units, counts, notes):
    expect = decode_units(units, stream_format)
    statuses = [0, 0, 0]
    for last, word in expect.records:
        if word >> 92 == 15:
            statuses[(word >> 46) & 3] += 1
    info = [("damaged_units", sum(counts[kind] for kind in ("flipped", "cut", "stray", "flipped_and_cut")))]
    info += sorted(counts.items())
    info += [("units_status_0", statuses[0]), ("units_status_1", statuses[1]), ("units_status_2", statuses[2])]
    table = "".join("%d %s %s\n" % (index, unit[:4].hex(), note)
                    for index, (unit, note) in enumerate(zip(units, notes)))
    return expect, info, table


def h264_case(rng, groups=14):
    """SPS, PPS and three pictures per group, damaged, and one clean group at the end to show recovery."""
    encoder = H264Encoder(rng, Output())
    pictures = []
    for _ in range(groups):
        start = len(encoder.units)
        picture = h264_group(encoder, rng)
        pictures += [picture if unit[0] & 0x1F in (1, 5) else None for unit in encoder.units[start:]]
    units, counts, notes = damage(encoder.units, "h264", rng, pictures)
    clean = H264Encoder(rng, Output())
    h264_group(clean, rng, last=True)
    counts["intact"] += len(clean.units)
    units += clean.units
    notes += ["intact, clean group"] * len(clean.units)
    return (units,) + finish("h264", units, counts, notes)


def mpeg2_case(rng, slice_plans):
    """Sequences of 4:2:0, 4:2:2 and 4:4:4 (one of them 3,008 lines tall, so that slices carry the vertical
    position extension), damaged, and one clean sequence at the end."""
    encoder = Mpeg2Encoder(rng, Output())
    pictures = []
    for chroma_format, tall in ((1, False), (2, False), (3, False), (1, True), (2, False), (1, False), (3, False),
                                (1, False), (2, False)):
        start = len(encoder.units)
        picture = mpeg2_group(encoder, rng, slice_plans, chroma_format, tall)
        pictures += [picture if 0x01 <= unit[3] <= 0xAF else None for unit in encoder.units[start:]]
    units, counts, notes = damage(encoder.units, "mpeg2", rng, pictures)
    clean = Mpeg2Encoder(rng, Output())
    mpeg2_group(clean, rng, slice_plans, rng.randint(1, 3), last=True)
    counts["intact"] += len(clean.units)
    units += clean.units
    notes += ["intact, clean group"] * len(clean.units)
    return (units,) + finish("mpeg2", units, counts, notes)

