.reg T1, r1
.reg T2, r2
.reg T3, r3
.reg T4, r4
.reg INC, r5                # macroblock address increment
.reg FIRST, r6              # negative until the slice's first macroblock is placed
.reg SHIFT_H, r7            # -r_size, so that a 32-bit peek shifts down to the residual
.reg SHIFT_V, r8
.reg RSIZE_H, r9            # f_code[0][0] - 1
.reg RSIZE_V, r10           # f_code[0][1] - 1
.reg PTYPE, r11             # picture_coding_type
.reg SEQF, r13              # see SEQUENCE FLAGS below, also the parameter record's bits 31:0
.reg EXTRA, r14             # blocks beyond six: 0, 2 or 6
.reg BLOCKMASK, r15         # every block of the chroma format
.reg PIC_H, r27             # picture height in macroblocks (CHROMA_PRED is H.264 only)
.reg LAST_X, r29            # PIC_W - 1
.reg PICP, r30              # picture part of the parameter record, 0 without a supported picture
.reg PART, r31              # quantiser matrix record: matrices in [7:4], part in [3:0]
.reg MASK, r3               # header units only: the matrices of the next flag
.reg VALUES, r5             # header units only: four matrix values
.reg PROGRESSIVE, r6        # header units only: progressive_sequence

# SEQUENCE FLAGS
# chroma_format in [2:1], picture height in macroblocks in [25:16]
.equ SEQ_SHORT, 0x1         # vertical_size at most 2800
.equ SEQ_NONE, 0x8          # no supported sequence header

.equ PIC_FRAME_DCT, 0x10    # frame_pred_frame_dct in PICP

.equ MODE_INTRA, 0x80
.equ NOT_INTRA, -129

# macroblock_type flags
.equ MB_QUANT, 0x10
.equ MB_FORWARD, 0x8
.equ MB_PATTERN, 0x2
.equ MB_INTRA, 0x1
.equ DCT_TYPE_SHIFT, 5        # dct_type goes to the header record above the flags

# address increment codes that are not increments
.equ INC_ESCAPE, 33           # adds 33, as the increment is held less 1
.equ INC_INVALID, 2046

# DCT entries are run << 6 | level
.equ EOB, 0
.equ ESCAPE, 64

# TABLES
# B.14 DCT coefficients table zero, without the sign bit
# It comes first, at row 0, so that TBL_DCT loads in two words.
# The first coefficient of a non-intra block is decoded by the block decoder itself.
# Four index bits at the first level let B.15 share more of B.14's rows, which saves 16 words over the
# narrowest levels and takes the codes of up to four bits in one level.
.table b14 invalid=EOB root=4
    10 EOB
    000001 ESCAPE
    11 0<<6|1
    011 1<<6|1
    0100 0<<6|2
    0101 2<<6|1
    00101 0<<6|3
    00111 3<<6|1
    00110 4<<6|1
    000110 1<<6|2
    000111 5<<6|1
    000101 6<<6|1
    000100 7<<6|1
    0000110 0<<6|4
    0000100 2<<6|2
    0000111 8<<6|1
    0000101 9<<6|1
    00100110 0<<6|5
    00100001 0<<6|6
    00100101 1<<6|3
    00100100 3<<6|2
    00100111 10<<6|1
    00100011 11<<6|1
    00100010 12<<6|1
    00100000 13<<6|1
    0000001010 0<<6|7
    0000001100 1<<6|4
    0000001011 2<<6|3
    0000001111 4<<6|2
    0000001001 5<<6|2
    0000001110 14<<6|1
    0000001101 15<<6|1
    0000001000 16<<6|1
    000000011101 0<<6|8
    000000011000 0<<6|9
    000000010011 0<<6|10
    000000010000 0<<6|11
    000000011011 1<<6|5
    000000010100 2<<6|4
    000000011100 3<<6|3
    000000010010 4<<6|3
    000000011110 6<<6|2
    000000010101 7<<6|2
    000000010001 8<<6|2
    000000011111 17<<6|1
    000000011010 18<<6|1
    000000011001 19<<6|1
    000000010111 20<<6|1
    000000010110 21<<6|1
    0000000011010 0<<6|12
    0000000011001 0<<6|13
    0000000011000 0<<6|14
    0000000010111 0<<6|15
    0000000010110 1<<6|6
    0000000010101 1<<6|7
    0000000010100 2<<6|5
    0000000010011 3<<6|4
    0000000010010 5<<6|3
    0000000010001 9<<6|2
    0000000010000 10<<6|2
    0000000011111 22<<6|1
    0000000011110 23<<6|1
    0000000011101 24<<6|1
    0000000011100 25<<6|1
    0000000011011 26<<6|1
    00000000011111 0<<6|16
    00000000011110 0<<6|17
    00000000011101 0<<6|18
    00000000011100 0<<6|19
    00000000011011 0<<6|20
    00000000011010 0<<6|21
    00000000011001 0<<6|22
    00000000011000 0<<6|23
    00000000010111 0<<6|24
    00000000010110 0<<6|25
    00000000010101 0<<6|26
    00000000010100 0<<6|27
    00000000010011 0<<6|28
    00000000010010 0<<6|29
    00000000010001 0<<6|30
    00000000010000 0<<6|31
    000000000011000 0<<6|32
    000000000010111 0<<6|33
    000000000010110 0<<6|34
    000000000010101 0<<6|35
    000000000010100 0<<6|36
    000000000010011 0<<6|37
    000000000010010 0<<6|38
    000000000010001 0<<6|39
    000000000010000 0<<6|40
    000000000011111 1<<6|8
    000000000011110 1<<6|9
    000000000011101 1<<6|10
    000000000011100 1<<6|11
    000000000011011 1<<6|12
    000000000011010 1<<6|13
    000000000011001 1<<6|14
    0000000000010011 1<<6|15
    0000000000010010 1<<6|16
    0000000000010001 1<<6|17
    0000000000010000 1<<6|18
    0000000000010100 6<<6|3
    0000000000011010 11<<6|2
    0000000000011001 12<<6|2
    0000000000011000 13<<6|2
    0000000000010111 14<<6|2
    0000000000010110 15<<6|2
    0000000000010101 16<<6|2
    0000000000011111 27<<6|1
    0000000000011110 28<<6|1
    0000000000011101 29<<6|1
    0000000000011100 30<<6|1
    0000000000011011 31<<6|1
.end

# B.15 DCT coefficients table one, without the sign bit
# Its codes of 14 bits and more are those of B.14, so the build shares those rows.
.table b15 invalid=EOB root=4 share=codes
    0110 EOB
    000001 ESCAPE
    10 0<<6|1
    010 1<<6|1
    110 0<<6|2
    00101 2<<6|1
    0111 0<<6|3
    00111 3<<6|1
    000110 4<<6|1
    00110 1<<6|2
    000111 5<<6|1
    0000110 6<<6|1
    0000100 7<<6|1
    11100 0<<6|4
    0000111 2<<6|2
    0000101 8<<6|1
    1111000 9<<6|1
    11101 0<<6|5
    000101 0<<6|6
    1111001 1<<6|3
    00100110 3<<6|2
    1111010 10<<6|1
    00100001 11<<6|1
    00100101 12<<6|1
    00100100 13<<6|1
    000100 0<<6|7
    00100111 1<<6|4
    11111100 2<<6|3
    11111101 4<<6|2
    000000100 5<<6|2
    000000101 14<<6|1
    000000111 15<<6|1
    0000001101 16<<6|1
    1111011 0<<6|8
    1111100 0<<6|9
    00100011 0<<6|10
    00100010 0<<6|11
    00100000 1<<6|5
    0000001100 2<<6|4
    000000011100 3<<6|3
    000000010010 4<<6|3
    000000011110 6<<6|2
    000000010101 7<<6|2
    000000010001 8<<6|2
    000000011111 17<<6|1
    000000011010 18<<6|1
    000000011001 19<<6|1
    000000010111 20<<6|1
    000000010110 21<<6|1
    11111010 0<<6|12
    11111011 0<<6|13
    11111110 0<<6|14
    11111111 0<<6|15
    0000000010110 1<<6|6
    0000000010101 1<<6|7
    0000000010100 2<<6|5
    0000000010011 3<<6|4
    0000000010010 5<<6|3
    0000000010001 9<<6|2
    0000000010000 10<<6|2
    0000000011111 22<<6|1
    0000000011110 23<<6|1
    0000000011101 24<<6|1
    0000000011100 25<<6|1
    0000000011011 26<<6|1
    00000000011111 0<<6|16
    00000000011110 0<<6|17
    00000000011101 0<<6|18
    00000000011100 0<<6|19
    00000000011011 0<<6|20
    00000000011010 0<<6|21
    00000000011001 0<<6|22
    00000000011000 0<<6|23
    00000000010111 0<<6|24
    00000000010110 0<<6|25
    00000000010101 0<<6|26
    00000000010100 0<<6|27
    00000000010011 0<<6|28
    00000000010010 0<<6|29
    00000000010001 0<<6|30
    00000000010000 0<<6|31
    000000000011000 0<<6|32
    000000000010111 0<<6|33
    000000000010110 0<<6|34
    000000000010101 0<<6|35
    000000000010100 0<<6|36
    000000000010011 0<<6|37
    000000000010010 0<<6|38
    000000000010001 0<<6|39
    000000000010000 0<<6|40
    000000000011111 1<<6|8
    000000000011110 1<<6|9
    000000000011101 1<<6|10
    000000000011100 1<<6|11
    000000000011011 1<<6|12
    000000000011010 1<<6|13
    000000000011001 1<<6|14
    0000000000010011 1<<6|15
    0000000000010010 1<<6|16
    0000000000010001 1<<6|17
    0000000000010000 1<<6|18
    0000000000010100 6<<6|3
    0000000000011010 11<<6|2
    0000000000011001 12<<6|2
    0000000000011000 13<<6|2
    0000000000010111 14<<6|2
    0000000000010110 15<<6|2
    0000000000010101 16<<6|2
    0000000000011111 27<<6|1
    0000000000011110 28<<6|1
    0000000000011101 29<<6|1
    0000000000011100 30<<6|1
    0000000000011011 31<<6|1
.end

# B.1 macroblock_address_increment, held as the increment less 1
.table b1 invalid=INC_INVALID
    1 0
    011 1
    010 2
    0011 3
    0010 4
    00011 5
    00010 6
    0000111 7
    0000110 8
    00001011 9
    00001010 10
    00001001 11
    00001000 12
    00000111 13
    00000110 14
    0000010111 15
    0000010110 16
    0000010101 17
    0000010100 18
    0000010011 19
    0000010010 20
    00000100011 21
    00000100010 22
    00000100001 23
    00000100000 24
    00000011111 25
    00000011110 26
    00000011101 27
    00000011100 28
    00000011011 29
    00000011010 30
    00000011001 31
    00000011000 32
    00000001000 INC_ESCAPE
.end

# B.2 macroblock_type in I pictures
.table b2 invalid=0
    1 MB_INTRA
    01 MB_QUANT|MB_INTRA
.end

# B.3 macroblock_type in P pictures
.table b3 invalid=0
    1 MB_FORWARD|MB_PATTERN
    01 MB_PATTERN
    001 MB_FORWARD
    00011 MB_INTRA
    00010 MB_QUANT|MB_FORWARD|MB_PATTERN
    00001 MB_QUANT|MB_PATTERN
    000001 MB_QUANT|MB_INTRA
.end

# B.9 coded_block_pattern, held as a block mask with block 0 in bit 0
.table b9
    111 reverse(60,6)
    1101 reverse(4,6)
    1100 reverse(8,6)
    1011 reverse(16,6)
    1010 reverse(32,6)
    10011 reverse(12,6)
    10010 reverse(48,6)
    10001 reverse(20,6)
    10000 reverse(40,6)
    01111 reverse(28,6)
    01110 reverse(44,6)
    01101 reverse(52,6)
    01100 reverse(56,6)
    01011 reverse(1,6)
    01010 reverse(61,6)
    01001 reverse(2,6)
    01000 reverse(62,6)
    001111 reverse(24,6)
    001110 reverse(36,6)
    001101 reverse(3,6)
    001100 reverse(63,6)
    0010111 reverse(5,6)
    0010110 reverse(9,6)
    0010101 reverse(17,6)
    0010100 reverse(33,6)
    0010011 reverse(6,6)
    0010010 reverse(10,6)
    0010001 reverse(18,6)
    0010000 reverse(34,6)
    00011111 reverse(7,6)
    00011110 reverse(11,6)
    00011101 reverse(19,6)
    00011100 reverse(35,6)
    00011011 reverse(13,6)
    00011010 reverse(49,6)
    00011001 reverse(21,6)
    00011000 reverse(41,6)
    00010111 reverse(14,6)
    00010110 reverse(50,6)
    00010101 reverse(22,6)
    00010100 reverse(42,6)
    00010011 reverse(15,6)
    00010010 reverse(51,6)
    00010001 reverse(23,6)
    00010000 reverse(43,6)
    00001111 reverse(25,6)
    00001110 reverse(37,6)
    00001101 reverse(26,6)
    00001100 reverse(38,6)
    00001011 reverse(29,6)
    00001010 reverse(45,6)
    00001001 reverse(53,6)
    00001000 reverse(57,6)
    00000111 reverse(30,6)
    00000110 reverse(46,6)
    00000101 reverse(54,6)
    00000100 reverse(58,6)
    000000111 reverse(31,6)
    000000110 reverse(47,6)
    000000101 reverse(55,6)
    000000100 reverse(59,6)
    000000011 reverse(27,6)
    000000010 reverse(39,6)
    000000001 0
.end

# B.10 motion_code, held as a 6-bit two's complement value
.table b10 invalid=0
    00000011001 48
    00000011011 49
    00000011101 50
    00000011111 51
    00000100001 52
    00000100011 53
    0000010011 54
    0000010101 55
    0000010111 56
    00000111 57
    00001001 58
    00001011 59
    0000111 60
    00011 61
    0011 62
    011 63
    1 0
    010 1
    0010 2
    00010 3
    0000110 4
    00001010 5
    00001000 6
    00000110 7
    0000010110 8
    0000010100 9
    0000010010 10
    00000100010 11
    00000100000 12
    00000011110 13
    00000011100 14
    00000011010 15
    00000011000 16
.end

# B.12 dct_dc_size_luminance
.table b12
    100 0
    00 1
    01 2
    101 3
    110 4
    1110 5
    11110 6
    111110 7
    1111110 8
    11111110 9
    111111110 10
    111111111 11
.end

# B.13 dct_dc_size_chrominance
.table b13
    00 0
    01 1
    10 2
    110 3
    1110 4
    11110 5
    111110 6
    1111110 7
    11111110 8
    111111110 9
    1111111110 10
    1111111111 11
.end

# RESET ENTRY
reset:
    .build
    mov TBL_DCT, b15<<3|b14>>9
    shl TBL_DCT, TBL_DCT, 9
    li TBL_DC, b12|b13<<12
    mov SEQF, SEQ_NONE
    mov PICP, 0
    nextunit ; jump unit_start

# START CODE
unit_start:
    skip 24                 # start code prefix
    getu T1, 8 ; bz picture
    sltu r0, T1, 0xB0 ; bnz slice
    seq r0, T1, 0xB3 ; bnz sequence
    seq r0, T1, 0xB8 ; bnz unit_end     # group of pictures
    seq r0, T1, 0xB2 ; bnz unit_end     # user data
    seq r0, T1, 0xB7 ; bnz unit_end     # sequence end
unit_unsupported:
    unitend unsupported ; jump unit_discard
unit_syntax_error:
    unitend syntax_error ; jump unit_discard
# After the last macroblock of the row only the end of the slice may follow.
mb_row_end:
    peek r0, 23 ; bnz mb_beyond
unit_end:
    unitend
unit_discard:
    nextunit discard ; jump unit_start

# EXTENSION SEARCH
# Returns the next extension_start_code_identifier in T4, or at the end of the unit -3, -1 after a read
# past the end and -2 at a start code other than an extension or user data start code. Each caller
# takes every negative value other than -3 as a syntax error. EOU is tested before each byte, so that
# nothing is read past the end of the unit.
scan:
    align
scan_byte:
    eou T4 ; bnz scan_end
    peek T4, 24
    seq r0, T4, 1 ; bnz scan_code
    skip 8 ; jump scan_byte
scan_code:
    peek T4, 32
    seq r0, T4, 0x1B5 ; bnz scan_extension
    seq r0, T4, 0x1B2 ; bz scan_stray        # user data is searched past
    skip 8 ; jump scan_byte
scan_extension:
    skip 32
    getu T4, 4 ; ret
scan_stray:
    mov T4, -2 ; ret
scan_end:
    sub T4, T4, 4 ; ret

# QUANTISER MATRICES
# T4 load flags, each followed by its matrix when set. MASK runs 0x50, 0xA0, 0x40 and 0x80, so that a
# luma matrix also replaces its chroma matrix.
matrices:
    mov MASK, 0x50
    loop T4, matrices_mask
    getu r0, 1 ; bz matrices_next
    mov PART, MASK
    loop 8, matrices_part
    getu T4, 32
    getu VALUES, 32
    record PART, T4, VALUES, qmatrix, last
matrices_part:
    add PART, PART, 1
matrices_next:
    shl MASK, MASK, 1
matrices_mask:
    and MASK, MASK, 0xF0
    nop ; ret

# SEQUENCE HEADER AND EXTENSIONS
sequence:
    mov PICP, 0
    mov SEQF, SEQ_NONE
    getu T1, 12             # horizontal_size_value
    getu T2, 12             # vertical_size_value
    skip 26                 # aspect ratio, frame rate, bit rate
    getu r0, 1 ; bz unit_syntax_error   # marker_bit
    skip 11                 # vbv_buffer_size_value, constrained_parameters_flag
    mov T4, 2 ; call matrices
# MASK (T3) leaves the matrices at 0x40, above every chroma_format, until a sequence extension is read.
sequence_scan:
    nop ; call scan
    mov r0, T4 ; bneg sequence_checks
    sltu r0, T4, 3 ; bz unit_unsupported            # quant matrix, copyright or any later extension
    seq r0, T4, 1 ; bz sequence_scan
    skip 8                  # profile_and_level_indication
    getu PROGRESSIVE, 1
    getu T3, 2              # chroma_format
    getu T4, 2              # horizontal_size_extension
    shl T4, T4, 12
    or T1, T1, T4
    getu T4, 2              # vertical_size_extension
    shl T4, T4, 12
    or T2, T2, T4
    skip 12                 # bit_rate_extension
    getu r0, 1 ; bz unit_syntax_error   # marker_bit
    jump sequence_scan

# The checks follow the whole unit, as a fault inside it comes first.
sequence_checks:
    add r0, T4, 3 ; bnz unit_syntax_error               # read past the end, stray start code
    sltu r0, T3, 4 ; bz unit_unsupported                # no sequence extension: MPEG-1
    mov EXTRA, 1            # 4:2:0 none, 4:2:2 two, 4:4:4 six
    shl EXTRA, EXTRA, T3
    sub EXTRA, EXTRA, 2 ; bneg unit_syntax_error        # chroma_format 0 is reserved
    add PIC_W, T1, 15
    shr PIC_W, PIC_W, 4 ; bz unit_syntax_error          # horizontal_size 0
    # An interlaced sequence has an even number of macroblock rows: (rows + 1 - progressive) & (progressive - 2).
    add PIC_H, T2, 31
    shr PIC_H, PIC_H, 4
    sub PIC_H, PIC_H, PROGRESSIVE
    sub T4, PROGRESSIVE, 2
    and PIC_H, PIC_H, T4 ; bz unit_syntax_error         # vertical_size 0
    sltu r0, T1, 8193 ; bz unit_unsupported
    sltu r0, T2, 8193 ; bz unit_unsupported
    sub LAST_X, PIC_W, 1
    shl T4, PIC_H, 15
    or T4, T4, T3
    shl T4, T4, 1
    slt SEQF, T2, 2801
    or SEQF, SEQF, T4
    mov BLOCKMASK, 0x40
    shl BLOCKMASK, BLOCKMASK, EXTRA
    sub BLOCKMASK, BLOCKMASK, 1 ; jump unit_end

# PICTURE HEADER AND EXTENSIONS
picture:
    mov PICP, 0
    and r0, SEQF, SEQ_NONE ; bnz unit_syntax_error
    skip 10                 # temporal_reference
    getu PTYPE, 3
    # The search passes over vbv_delay, forward_f_code and extra_information_picture, which hold no start
    # code where a valid stream has one.
    sub T2, PTYPE, 1
    sltu r0, T2, 2 ; bz picture_skip                    # not an I or P picture
    nop ; call scan
    seq r0, T4, 8 ; bz picture_error                    # picture coding extension first
    getu T1, 4              # f_code[0][0]
    getu T2, 4              # f_code[0][1]
    sub RSIZE_H, T1, 1
    sub RSIZE_V, T2, 1
    sub SHIFT_H, r0, RSIZE_H
    sub SHIFT_V, r0, RSIZE_V
    shl T2, T2, 4
    or F_CODE, T1, T2
    skip 8                  # f_code[1][0], f_code[1][1]
    # intra_dc_precision, picture_structure, top_field_first, frame_pred_frame_dct,
    # concealment_motion_vectors, q_scale_type, intra_vlc_format, alternate_scan
    getu T1, 10
    and T2, T1, 0xC8
    seq r0, T2, 0xC0 ; bz picture_skip              # frame picture, no concealment vectors
    seq r0, PTYPE, 1 ; bnz picture_scan
    sltu r0, RSIZE_H, 9 ; bz picture_error       # f_code 1 to 9
    sltu r0, RSIZE_V, 9 ; bz picture_error
picture_scan:
    nop ; call scan
    mov r0, T4 ; bneg picture_checks
    seq r0, T4, 3 ; bz picture_scan
    mov T4, 4 ; call matrices                       # quant matrix extension
    jump picture_scan
# An unsupported picture still sends the matrices of its quant matrix extension.
picture_skip:
    mov PTYPE, 0 ; jump picture_scan
# A picture unit that fails may have lost a matrix, so the sequence is dropped as well.
picture_error:
    mov SEQF, SEQ_NONE ; jump unit_syntax_error

picture_checks:
    add r0, T4, 3 ; bnz picture_error               # read past the end, stray start code
    mov r0, PTYPE ; bz unit_unsupported
    and MODE, SEQF, 0x6
    shr T2, T1, 3
    and T2, T2, 0x60
    or MODE, MODE, T2
    shl T2, T1, 2
    and T2, T2, 0x8
    or MODE, MODE, T2
    seq T2, PTYPE, 1
    shl T2, T2, 25
    or PICP, T1, T2 ; jump unit_end

# SLICE
slice:
    mov r0, PICP ; bz unit_unsupported
    sub MB_Y, T1, 1
    and r0, SEQF, SEQ_SHORT ; bnz slice_quant
    getu T2, 3              # slice_vertical_position_extension
    shl T2, T2, 7
    add MB_Y, MB_Y, T2
slice_quant:
    getu QP, 5 ; bz unit_syntax_error
# intra_slice_flag with intra_slice and reserved_bits reads like extra_bit_slice with its byte
slice_extra:
    getu r0, 1 ; bz slice_data
    skip 8 ; jump slice_extra
slice_data:
    sltu r0, MB_Y, PIC_H ; bz unit_syntax_error     # slice row beyond the picture
    eou T1
    sltu r0, T1, 2 ; bz unit_end                    # header read past the end
    record PICP, PIC_W, SEQF, param, last
    m2reset mv|dc
    mov FIRST, -1
    mov MB_X, 0 ; jump mb_loop

# MACROBLOCK LOOPS
# One pass a macroblock, and MB_X holds the next macroblock's place for increment 1. P pictures decode
# the increment and macroblock_type through B.1 and B.3. In I pictures one lookup takes increment 1 with
# a plain intra macroblock_type, and any other code reads as 0 without consuming a bit. Intra macroblocks
# of P pictures use the I picture's blocks, and both loops end at mb_end. A slice stays in its row, so a
# loop never runs its 65535 passes and a loop left on a branch needs no closing.
mb_loop:
    loop 0xFFFF, mb_end
    peek T1, 1 ; bz mb_increment        # increment 1 is the code 1
    skip 1
mb_placed:
    seq r0, PTYPE, 1 ; bz p_type
    vlc MB_TYPE, b2 ; bz mb_error
    jump p_header
p_type:
    vlc MB_TYPE, b3 ; bz mb_error
p_header:
    mbstart
    and MODE, MODE, NOT_INTRA
    mov CBP, 0
    and r0, PICP, PIC_FRAME_DCT ; bnz p_quant
    and r0, MB_TYPE, MB_FORWARD ; bz p_dct_type
    getu T1, 2              # frame_motion_type
    seq r0, T1, 2 ; bz unsupported
p_dct_type:
    and r0, MB_TYPE, MB_PATTERN|MB_INTRA ; bz p_quant
    getu T1, 1              # dct_type
    shl T1, T1, DCT_TYPE_SHIFT
    or MB_TYPE, MB_TYPE, T1
p_quant:
    and r0, MB_TYPE, MB_QUANT ; bz p_modes
    getu QP, 5 ; bz mb_error_end
p_modes:
    and r0, MB_TYPE, MB_INTRA ; bnz p_intra
    and r0, MB_TYPE, MB_FORWARD ; bz p_no_vector
    m2reset dc
    # A motion_code of 0 has no residual, and M2MV still runs so that the vector record has the component.
    vlc T1, b10 ; bz p_motion_h
    peek T2, 32
    loop RSIZE_H, p_residual_h
p_residual_h:
    skip 1
    shr T2, T2, SHIFT_H
p_motion_h:
    m2mv T1, T2, h
    vlc T1, b10 ; bz p_motion_v
    peek T2, 32
    loop RSIZE_V, p_residual_v
p_residual_v:
    skip 1
    shr T2, T2, SHIFT_V
p_motion_v:
    m2mv T1, T2, v
p_vectors_done:
    and r0, MB_TYPE, MB_PATTERN ; bz p_tail
p_pattern:
    vlc CBP, b9
    mov r0, EXTRA ; bnz p_pattern_extra
    mov r0, CBP ; bz mb_error_end                   # coded_block_pattern 0 in 4:2:0
p_blocks:
    and r0, CBP, 0x1 ; bz p_block_1
    m2blk 0, inter, y
p_block_1:
    and r0, CBP, 0x2 ; bz p_block_2
    m2blk 1, inter, y
p_block_2:
    and r0, CBP, 0x4 ; bz p_block_3
    m2blk 2, inter, y
p_block_3:
    and r0, CBP, 0x8 ; bz p_block_4
    m2blk 3, inter, y
p_block_4:
    and r0, CBP, 0x10 ; bz p_block_5
    m2blk 4, inter, cb
p_block_5:
    and r0, CBP, 0x20 ; bz p_block_6
    m2blk 5, inter, cr
p_block_6:
    mov r0, EXTRA ; bnz p_blocks_extra
p_tail:
    mbend vectors|coded ; jump mb_next

i_blocks:
    m2blk 0, intra, y
    m2blk 1, intra, y
    m2blk 2, intra, y
    m2blk 3, intra, y
    m2blk 4, intra, cb
    m2blk 5, intra, cr
    mov r0, EXTRA ; bnz i_blocks_extra
i_mbend:
    mbend coded
# A block fault or a read past the end has made the macroblock's status 2, and ends the slice.
mb_next:
    eou T1
    sltu r0, T1, 2 ; bz unit_end
    seq FIRST, MB_X, LAST_X ; bnz mb_row_end
mb_end:
    add MB_X, MB_X, 1

p_no_vector:
    m2reset mv|dc ; jump p_pattern
p_intra:
    or MODE, MODE, MODE_INTRA
    mov CBP, BLOCKMASK
    m2reset mv ; jump i_blocks


i_blocks_extra:
    m2blk 6, intra, cb
    m2blk 7, intra, cr
    seq r0, EXTRA, 6 ; bz i_mbend
    m2blk 8, intra, cb
    m2blk 9, intra, cr
    m2blk 10, intra, cb
    m2blk 11, intra, cr ; jump i_mbend

# coded_block_pattern_1 or _2, block 6 first
p_pattern_extra:
    mov T4, 0x40
    loop EXTRA, p_pattern_bit
    getu r0, 1 ; bz p_pattern_bit
    or CBP, CBP, T4
p_pattern_bit:
    shl T4, T4, 1
    jump p_blocks

p_blocks_extra:
    and r0, CBP, 0x40 ; bz p_block_7
    m2blk 6, inter, cb
p_block_7:
    and r0, CBP, 0x80 ; bz p_block_8
    m2blk 7, inter, cr
p_block_8:
    and r0, CBP, 0x100 ; bz p_block_9
    m2blk 8, inter, cb
p_block_9:
    and r0, CBP, 0x200 ; bz p_block_10
    m2blk 9, inter, cr
p_block_10:
    and r0, CBP, 0x400 ; bz p_block_11
    m2blk 10, inter, cb
p_block_11:
    and r0, CBP, 0x800 ; bz p_tail
    m2blk 11, inter, cr ; jump p_tail

# GENERAL MACROBLOCK ADDRESS
# MB_X holds the next place, and FIRST is negative before the slice's first macroblock. INC counts the
# increment less 1, so it is also the number of skipped macroblocks.
mb_increment:
    peek r0, 23 ; bz unit_end           # end of the slice
    mov INC, 0
mb_increment_code:
    vlc T1, b1
    add INC, INC, T1
    sltu r0, T1, INC_ESCAPE ; bz mb_increment_other
    mov r0, FIRST ; bneg mb_first
    mov r0, INC ; bz mb_placed
    seq r0, PTYPE, 1 ; bnz mb_error     # skipped macroblocks in an I picture
    eou T2 ; call mb_clear
    sltu r0, T2, 2 ; bz mb_error        # increment read past the end
    loop INC, mb_skipped
    mbstart
    m2reset mv|dc
    mbend skipped|vectors
    add MB_X, MB_X, 1
# A taken branch on the loop's last word leaves the loop.
mb_skipped:
    seq r0, MB_X, PIC_W ; bnz mb_beyond     # past the end of the row
    jump mb_placed

# The first macroblock stays in the slice's row. A macroblock beyond the row fails at the first place
# after it.
mb_first:
    add MB_X, MB_X, INC
    sub r0, MB_X, PIC_W ; bneg mb_placed
mb_beyond:
    mov MB_X, 0
    add MB_Y, MB_Y, 1 ; jump mb_error

# FAULTS
unsupported:
    mbend unsupported ; jump unit_end
# An escape adds 33 and is followed by another code.
mb_increment_other:
    seq r0, T1, INC_ESCAPE ; bnz mb_increment_code
mb_error:
    mbstart ; call mb_clear
mb_error_end:
    mbend syntax_error ; jump unit_end
mb_clear:
    mov MB_TYPE, 0
    mov CBP, 0
    and MODE, MODE, NOT_INTRA ; ret
