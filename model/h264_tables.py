from .bitstream import CodeTable

# COEFF_TOKEN
# ITU-T H.264 Table 9-5, as (length, code) for each TotalCoeff 0..16 and TrailingOnes 0..3.
# Rows are TotalCoeff, columns TrailingOnes, a length of 0 marks an impossible pair.
COEFF_TOKEN_LENGTH = [
    [
        1, 0, 0, 0,
        6, 2, 0, 0,     8, 6, 3, 0,     9, 8, 7, 5,    10, 9, 8, 6,
        11, 10, 9, 7,   13, 11, 10, 8,  13, 13, 11, 9,  13, 13, 13, 10,
        14, 14, 13, 11, 14, 14, 14, 13, 15, 15, 14, 14, 15, 15, 15, 14,
        16, 15, 15, 15, 16, 16, 16, 15, 16, 16, 16, 16, 16, 16, 16, 16,
    ],
    [
        2, 0, 0, 0,
        6, 2, 0, 0,     6, 5, 3, 0,     7, 6, 6, 4,     8, 6, 6, 4,
        8, 7, 7, 5,     9, 8, 8, 6,     11, 9, 9, 6,    11, 11, 11, 7,
        12, 11, 11, 9,  12, 12, 12, 11, 12, 12, 12, 11, 13, 13, 13, 12,
        13, 13, 13, 13, 13, 14, 13, 13, 14, 14, 14, 13, 14, 14, 14, 14,
    ],
    [
        4, 0, 0, 0,
        6, 4, 0, 0,     6, 5, 4, 0,     6, 5, 5, 4,     7, 5, 5, 4,
        7, 5, 5, 4,     7, 6, 6, 4,     7, 6, 6, 4,     8, 7, 7, 5,
        8, 8, 7, 6,     9, 8, 8, 7,     9, 9, 8, 8,     9, 9, 9, 8,
        10, 9, 9, 9,    10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10,
    ],
    [
        6, 0, 0, 0,
        6, 6, 0, 0,     6, 6, 6, 0,     6, 6, 6, 6,     6, 6, 6, 6,
        6, 6, 6, 6,     6, 6, 6, 6,     6, 6, 6, 6,     6, 6, 6, 6,
        6, 6, 6, 6,     6, 6, 6, 6,     6, 6, 6, 6,     6, 6, 6, 6,
        6, 6, 6, 6,     6, 6, 6, 6,     6, 6, 6, 6,     6, 6, 6, 6,
    ],
]

COEFF_TOKEN_CODE = [
    [
        1, 0, 0, 0,
        5, 1, 0, 0,     7, 4, 1, 0,     7, 6, 5, 3,     7, 6, 5, 3,
        7, 6, 5, 4,     15, 6, 5, 4,    11, 14, 5, 4,   8, 10, 13, 4,
        15, 14, 9, 4,   11, 10, 13, 12, 15, 14, 9, 12,  11, 10, 13, 8,
        15, 1, 9, 12,   11, 14, 13, 8,  7, 10, 9, 12,   4, 6, 5, 8,
    ],
    [
        3, 0, 0, 0,
        11, 2, 0, 0,    7, 7, 3, 0,     7, 10, 9, 5,    7, 6, 5, 4,
        4, 6, 5, 6,     7, 6, 5, 8,     15, 6, 5, 4,    11, 14, 13, 4,
        15, 10, 9, 4,   11, 14, 13, 12, 8, 10, 9, 8,    15, 14, 13, 12,
        11, 10, 9, 12,  7, 11, 6, 8,    9, 8, 10, 1,    7, 6, 5, 4,
    ],
    [
        15, 0, 0, 0,
        15, 14, 0, 0,   11, 15, 13, 0,  8, 12, 14, 12,  15, 10, 11, 11,
        11, 8, 9, 10,   9, 14, 13, 9,   8, 10, 9, 8,    15, 14, 13, 13,
        11, 14, 10, 12, 15, 10, 13, 12, 11, 14, 9, 12,  8, 10, 13, 8,
        13, 7, 9, 12,   9, 12, 11, 10,  5, 8, 7, 6,     1, 4, 3, 2,
    ],
    [
        3, 0, 0, 0,
        0, 1, 0, 0,     4, 5, 6, 0,     8, 9, 10, 11,   12, 13, 14, 15,
        16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31,
        32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47,
        48, 49, 50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63,
    ],
]

# nC equal to -1, chroma DC of 4:2:0, TotalCoeff 0..4
CHROMA_DC_TOKEN_LENGTH = [
    2, 0, 0, 0,
    6, 1, 0, 0,
    6, 6, 3, 0,
    6, 7, 7, 6,
    6, 8, 8, 7,
]

CHROMA_DC_TOKEN_CODE = [
    1, 0, 0, 0,
    7, 1, 0, 0,
    4, 6, 1, 0,
    3, 3, 2, 5,
    2, 3, 2, 0,
]

# TOTAL_ZEROS
# Tables 9-7 and 9-8, 4x4 blocks, row TotalCoeff 1..15, column total_zeros
TOTAL_ZEROS_LENGTH = [
    [1, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9],
    [3, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 6, 6, 6, 6],
    [4, 3, 3, 3, 4, 4, 3, 3, 4, 5, 5, 6, 5, 6],
    [5, 3, 4, 4, 3, 3, 3, 4, 3, 4, 5, 5, 5],
    [4, 4, 4, 3, 3, 3, 3, 3, 4, 5, 4, 5],
    [6, 5, 3, 3, 3, 3, 3, 3, 4, 3, 6],
    [6, 5, 3, 3, 3, 2, 3, 4, 3, 6],
    [6, 4, 5, 3, 2, 2, 3, 3, 6],
    [6, 6, 4, 2, 2, 3, 2, 5],
    [5, 5, 3, 2, 2, 2, 4],
    [4, 4, 3, 3, 1, 3],
    [4, 4, 2, 1, 3],
    [3, 3, 1, 2],
    [2, 2, 1],
    [1, 1],
]

TOTAL_ZEROS_CODE = [
    [1, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 1],
    [7, 6, 5, 4, 3, 5, 4, 3, 2, 3, 2, 3, 2, 1, 0],
    [5, 7, 6, 5, 4, 3, 4, 3, 2, 3, 2, 1, 1, 0],
    [3, 7, 5, 4, 6, 5, 4, 3, 3, 2, 2, 1, 0],
    [5, 4, 3, 7, 6, 5, 4, 3, 2, 1, 1, 0],
    [1, 1, 7, 6, 5, 4, 3, 2, 1, 1, 0],
    [1, 1, 5, 4, 3, 3, 2, 1, 1, 0],
    [1, 1, 1, 3, 3, 2, 2, 1, 0],
    [1, 0, 1, 3, 2, 1, 1, 1],
    [1, 0, 1, 3, 2, 1, 1],
    [0, 1, 1, 2, 1, 3],
    [0, 1, 1, 1, 1],
    [0, 1, 1, 1],
    [0, 1, 1],
    [0, 1],
]

# Table 9-9 (a), chroma DC of 4:2:0, row TotalCoeff 1..3
CHROMA_DC_ZEROS_LENGTH = [
    [1, 2, 3, 3],
    [1, 2, 2],
    [1, 1],
]

CHROMA_DC_ZEROS_CODE = [
    [1, 1, 1, 0],
    [1, 1, 0],
    [1, 0],
]

# RUN_BEFORE
# Table 9-10, row zerosLeft 1..6 and above 6, column run_before
RUN_BEFORE_LENGTH = [
    [1, 1],
    [1, 2, 2],
    [2, 2, 2, 2],
    [2, 2, 2, 3, 3],
    [2, 2, 3, 3, 3, 3],
    [2, 3, 3, 3, 3, 3, 3],
    [3, 3, 3, 3, 3, 3, 3, 4, 5, 6, 7, 8, 9, 10, 11],
]

RUN_BEFORE_CODE = [
    [1, 0],
    [1, 1, 0],
    [3, 2, 1, 0],
    [3, 2, 1, 1, 0],
    [3, 2, 3, 2, 1, 0],
    [3, 0, 1, 3, 2, 5, 4],
    [7, 6, 5, 4, 3, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1],
]

# CODED_BLOCK_PATTERN
# Table 9-4, ChromaArrayType 1 or 2, codeNum to coded_block_pattern
CBP_INTRA = [
    47, 31, 15, 0, 23, 27, 29, 30, 7, 11, 13, 14, 39, 43, 45, 46,
    16, 3, 5, 10, 12, 19, 21, 26, 28, 35, 37, 42, 44, 1, 2, 4,
    8, 17, 18, 20, 24, 6, 9, 22, 25, 32, 33, 34, 36, 40, 38, 41,
]

CBP_INTER = [
    0, 16, 1, 2, 4, 8, 32, 3, 5, 10, 12, 15, 47, 7, 11, 13,
    14, 6, 9, 31, 35, 37, 42, 44, 33, 34, 36, 40, 39, 43, 45, 46,
    17, 18, 20, 24, 19, 21, 26, 28, 23, 27, 29, 30, 22, 25, 38, 41,
]

CBP_INTRA_CODE = {cbp: code for code, cbp in enumerate(CBP_INTRA)}
CBP_INTER_CODE = {cbp: code for code, cbp in enumerate(CBP_INTER)}


def _bits(length, code):
    return format(code, "0%db" % length)


def _token_table(name, lengths, codes, largest):
    entries = []
    for total in range(largest + 1):
        for ones in range(4):
            length = lengths[total * 4 + ones]
            if length:
                entries.append((_bits(length, codes[total * 4 + ones]), (total, ones)))
    return CodeTable(name, entries)


COEFF_TOKEN = [
    _token_table("coeff_token nC 0..1", COEFF_TOKEN_LENGTH[0], COEFF_TOKEN_CODE[0], 16),
    _token_table("coeff_token nC 2..3", COEFF_TOKEN_LENGTH[1], COEFF_TOKEN_CODE[1], 16),
    _token_table("coeff_token nC 4..7", COEFF_TOKEN_LENGTH[2], COEFF_TOKEN_CODE[2], 16),
    _token_table("coeff_token nC 8 up", COEFF_TOKEN_LENGTH[3], COEFF_TOKEN_CODE[3], 16),
]

CHROMA_DC_TOKEN = _token_table("coeff_token nC -1", CHROMA_DC_TOKEN_LENGTH, CHROMA_DC_TOKEN_CODE, 4)

TOTAL_ZEROS = [
    CodeTable("total_zeros %d" % (row + 1),
              [(_bits(length, code), zeros) for zeros, (length, code) in enumerate(zip(lengths, codes))])
    for row, (lengths, codes) in enumerate(zip(TOTAL_ZEROS_LENGTH, TOTAL_ZEROS_CODE))
]

CHROMA_DC_ZEROS = [
    CodeTable("chroma DC total_zeros %d" % (row + 1),
              [(_bits(length, code), zeros) for zeros, (length, code) in enumerate(zip(lengths, codes))])
    for row, (lengths, codes) in enumerate(zip(CHROMA_DC_ZEROS_LENGTH, CHROMA_DC_ZEROS_CODE))
]

RUN_BEFORE = [
    CodeTable("run_before %d" % (row + 1),
              [(_bits(length, code), run) for run, (length, code) in enumerate(zip(lengths, codes))])
    for row, (lengths, codes) in enumerate(zip(RUN_BEFORE_LENGTH, RUN_BEFORE_CODE))
]


def coeff_token_table(nc):
    if nc == -1:
        return CHROMA_DC_TOKEN
    if nc < 2:
        return COEFF_TOKEN[0]
    if nc < 4:
        return COEFF_TOKEN[1]
    if nc < 8:
        return COEFF_TOKEN[2]
    return COEFF_TOKEN[3]


def all_tables():
    return COEFF_TOKEN + [CHROMA_DC_TOKEN] + TOTAL_ZEROS + CHROMA_DC_ZEROS + RUN_BEFORE
