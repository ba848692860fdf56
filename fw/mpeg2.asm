.reg T1, r1
.reg T2, r2
.reg T3, r3
.reg T4, r4
.reg INC, r5                # macroblock address increment
.reg FIRST, r6              # first macroblock of the slice still to come
.reg RSIZE_H, r9            # f_code[0][0] - 1
.reg RSIZE_V, r10           # f_code[0][1] - 1
.reg PTYPE, r11             # picture_coding_type
.reg PICF, r12              # see PICTURE FLAGS below
.reg SEQF, r13              # see SEQUENCE FLAGS below
.reg EXTRA, r14             # blocks beyond six: 0, 2 or 6
.reg BLOCKMASK, r15         # every block of the chroma format

# SEQUENCE FLAGS
.equ SEQ_TALL, 0x1          # vertical_size above 2800
.equ SEQ_CHROMA_SHIFT, 1    # chroma_format in [2:1]
.equ SEQ_NONE, 0x8          # no supported sequence header

# PICTURE FLAGS
.equ PIC_FRAME_DCT, 0x1     # frame_pred_frame_dct
.equ PIC_UNSUPPORTED, 0x2   # no supported picture: B, D or field picture, concealment vectors

.equ MODE_INTRA, 0x80
.equ NOT_INTRA, -129

# macroblock_type flags
.equ MB_QUANT, 0x10
.equ MB_FORWARD, 0x8
.equ MB_PATTERN, 0x2
.equ MB_INTRA, 0x1

# address increment codes that are not increments
.equ INC_ESCAPE, 2047
.equ INC_STUFFING, 2046
.equ INC_INVALID, 2045

# DCT entries are run << 6 | level
.equ EOB, 0
.equ ESCAPE, 64

# TABLES
# B.1 macroblock_address_increment
.table b1 invalid=INC_INVALID
    1 1
    011 2
    010 3
    0011 4
    0010 5
    00011 6
    00010 7
    0000111 8
    0000110 9
    00001011 10
    00001010 11
    00001001 12
    00001000 13
    00000111 14
    00000110 15
    0000010111 16
    0000010110 17
    0000010101 18
    0000010100 19
    0000010011 20
    0000010010 21
    00000100011 22
    00000100010 23
    00000100001 24
    00000100000 25
    00000011111 26
    00000011110 27
    00000011101 28
    00000011100 29
    00000011011 30
    00000011010 31
    00000011001 32
    00000011000 33
    00000001111 INC_STUFFING
    00000001000 INC_ESCAPE
.end

# B.2 macroblock_type in I pictures
.table b2 invalid=MB_INTRA
    1 MB_INTRA
    01 MB_QUANT|MB_INTRA
.end

# B.3 macroblock_type in P pictures
.table b3 invalid=MB_INTRA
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

# B.10 motion_code, held as motion_code + 16
.table b10 invalid=16
    00000011001 0
    00000011011 1
    00000011101 2
    00000011111 3
    00000100001 4
    00000100011 5
    0000010011 6
    0000010101 7
    0000010111 8
    00000111 9
    00001001 10
    00001011 11
    0000111 12
    00011 13
    0011 14
    011 15
    1 16
    010 17
    0010 18
    00010 19
    0000110 20
    00001010 21
    00001000 22
    00000110 23
    0000010110 24
    0000010100 25
    0000010010 26
    00000100010 27
    00000100000 28
    00000011110 29
    00000011100 30
    00000011010 31
    00000011000 32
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

# B.14 DCT coefficients table zero, without the sign bit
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
.table b15 invalid=EOB root=4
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

# RESET ENTRY
reset:
    .build
    li TBL_DCT, b14|b15<<12
    li TBL_DC, b12|b13<<12
    mov SEQF, SEQ_NONE
    mov PICF, PIC_UNSUPPORTED
    nextunit ; jump unit_start

unit_end:
    unitend
    nextunit discard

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
    unitend unsupported
    nextunit discard ; jump unit_start

unit_syntax_error:
    unitend syntax_error
    nextunit discard ; jump unit_start

# SEQUENCE HEADER AND EXTENSION
sequence:
    mov PICF, PIC_UNSUPPORTED
    getu T1, 12             # horizontal_size_value
    getu T2, 12             # vertical_size_value
    skip 27                 # aspect ratio, frame rate, bit rate, marker
    skip 11                 # vbv_buffer_size_value, constrained_parameters_flag
    getu r0, 1 ; bz sequence_non_intra
    loop 16, sequence_intra_matrix
sequence_intra_matrix:
    skip 32
sequence_non_intra:
    getu r0, 1 ; bz sequence_extension
    loop 16, sequence_non_intra_matrix
sequence_non_intra_matrix:
    skip 32
sequence_extension:
    align
    eou r0 ; bnz sequence_unsupported               # no sequence extension: MPEG-1
    getu T3, 32
    seq r0, T3, 0x1B5 ; bz sequence_unsupported
    getu T3, 4
    seq r0, T3, 1 ; bz sequence_unsupported
    skip 9                  # profile_and_level_indication, progressive_sequence
    getu T3, 2              # chroma_format
    getu T4, 2              # horizontal_size_extension
    shl T4, T4, 12
    or T1, T1, T4
    getu T4, 2              # vertical_size_extension
    shl T4, T4, 12
    or T2, T2, T4
    add PIC_W, T1, 15
    shr PIC_W, PIC_W, 4
    slt SEQF, T2, 2801
    xor SEQF, SEQF, 1
    shl T4, T3, SEQ_CHROMA_SHIFT
    or SEQF, SEQF, T4
    sub EXTRA, T3, 1        # 4:2:0 none, 4:2:2 two, 4:4:4 six
    shl EXTRA, EXTRA, 1
    seq T4, T3, 3
    shl T4, T4, 1
    add EXTRA, EXTRA, T4
    add T4, EXTRA, 6
    mov BLOCKMASK, 1
    shl BLOCKMASK, BLOCKMASK, T4
    sub BLOCKMASK, BLOCKMASK, 1
    sltu r0, T1, 8193 ; bz sequence_unsupported
    sltu r0, T2, 8193 ; bz sequence_unsupported
    skip 29                 # rest of the sequence extension

# EXTENSIONS AFTER THE SEQUENCE EXTENSION
# Start codes are found a byte at a time, so nothing is read past the end of the unit. Quantiser
# matrix, copyright and sequence scalable extensions are not supported here.
sequence_scan:
    align
    mov T4, -1
sequence_byte:
    eou r0 ; bnz unit_end
    getu T3, 8
    shl T4, T4, 8
    or T4, T4, T3
    seq r0, T4, 0x1B5 ; bz sequence_byte
    getu T3, 4              # extension_start_code_identifier
    sub T3, T3, 3
    sltu r0, T3, 3 ; bz sequence_scan
sequence_unsupported:
    mov SEQF, SEQ_NONE ; jump unit_unsupported

# PICTURE HEADER AND CODING EXTENSION
picture:
    and r0, SEQF, SEQ_NONE ; bnz picture_no_sequence
    skip 10                 # temporal_reference
    getu PTYPE, 3
    skip 16                 # vbv_delay
    mov PICF, 0
    seq r0, PTYPE, 1 ; bnz picture_extra
    seq r0, PTYPE, 2 ; bz picture_unsupported
    skip 4                  # full_pel_forward_vector, forward_f_code
picture_extra:
    getu r0, 1 ; bz picture_extension
    skip 8 ; jump picture_extra
picture_extension:
    align
    skip 32                 # extension_start_code
    skip 4                  # identifier
    getu T1, 4              # f_code[0][0]
    getu T2, 4              # f_code[0][1]
    sub RSIZE_H, T1, 1
    sub RSIZE_V, T2, 1
    shl T2, T2, 4
    or F_CODE, T1, T2
    skip 8                  # f_code[1][*]
    getu T1, 2              # intra_dc_precision
    shl T1, T1, 5
    shr MODE, SEQF, SEQ_CHROMA_SHIFT
    shl MODE, MODE, 1
    or MODE, MODE, T1
    getu T1, 2              # picture_structure
    seq r0, T1, 3 ; bnz picture_frame
    or PICF, PICF, PIC_UNSUPPORTED
picture_frame:
    skip 1                  # top_field_first
    getu T1, 1              # frame_pred_frame_dct
    or PICF, PICF, T1
    getu r0, 1 ; bz picture_no_concealment
    or PICF, PICF, PIC_UNSUPPORTED
picture_no_concealment:
    skip 1                  # q_scale_type
    getu T1, 1              # intra_vlc_format
    shl T1, T1, 3
    or MODE, MODE, T1
    getu T1, 1              # alternate_scan
    shl T1, T1, 9
    or MODE, MODE, T1
    seq T1, PTYPE, 2
    shl T1, T1, 4
    or MODE, MODE, T1
    and r0, PICF, PIC_UNSUPPORTED ; bz unit_end
picture_unsupported:
    mov PICF, PIC_UNSUPPORTED ; jump unit_unsupported
picture_no_sequence:
    mov PICF, PIC_UNSUPPORTED ; jump unit_syntax_error

# SLICE
slice:
    and r0, PICF, PIC_UNSUPPORTED ; bnz unit_unsupported
    sub MB_Y, T1, 1
    and r0, SEQF, SEQ_TALL ; bz slice_quant
    getu T2, 3              # slice_vertical_position_extension
    shl T2, T2, 7
    add MB_Y, MB_Y, T2
slice_quant:
    getu QP, 5
    getu r0, 1 ; bz slice_data
    skip 8                  # intra_slice, reserved_bits
slice_extra:
    getu r0, 1 ; bz slice_data
    skip 8 ; jump slice_extra
slice_data:
    shl T1, MB_Y, 16
    mov SLICE_XY, T1
    m2reset mv|dc
    mov MB_X, -1
    mov FIRST, 1

# MACROBLOCK ADDRESS
mb:
    mov INC, 0
mb_increment:
    vlc T1, b1
    sltu r0, T1, 34 ; bz mb_increment_code
    add INC, INC, T1
    mov r0, FIRST ; bnz mb_place
    sub T2, INC, 1 ; bz mb_place
    mov MB_TYPE, 0
    mov CBP, 0
    and MODE, MODE, NOT_INTRA
    loop T2, mb_skipped
    add MB_X, MB_X, 1
    seq T3, MB_X, PIC_W
    add MB_Y, MB_Y, T3
    sub T3, T3, 1
    and MB_X, MB_X, T3
    mbstart
    m2reset mv|dc
mb_skipped:
    mbend skipped|vectors
    mov INC, 1
mb_place:
    mov FIRST, 0
    add MB_X, MB_X, INC
mb_wrap:
    sub T1, MB_X, PIC_W ; bneg mb_modes
    mov MB_X, T1
    add MB_Y, MB_Y, 1 ; jump mb_wrap
mb_increment_code:
    seq r0, T1, INC_STUFFING ; bnz mb_increment
    seq r0, T1, INC_ESCAPE ; bz increment_error
    add INC, INC, 33 ; jump mb_increment

# MACROBLOCK MODES
mb_modes:
    mbstart
    seq r0, PTYPE, 1 ; bz mb_type_p
    vlc MB_TYPE, b2 ; jump mb_motion_type
mb_type_p:
    vlc MB_TYPE, b3
mb_motion_type:
    and r0, PICF, PIC_FRAME_DCT ; bnz mb_quant
    and r0, MB_TYPE, MB_FORWARD ; bz mb_dct_type
    getu T1, 2              # frame_motion_type
    seq r0, T1, 2 ; bz unsupported
mb_dct_type:
    and r0, MB_TYPE, MB_PATTERN|MB_INTRA ; bz mb_quant
    skip 1                  # dct_type
mb_quant:
    and r0, MB_TYPE, MB_QUANT ; bz mb_vector
    getu QP, 5

# FORWARD VECTOR
mb_vector:
    and r0, MB_TYPE, MB_FORWARD ; bz mb_no_vector
    mov T2, 0
    vlc T1, b10
    sub T1, T1, 16 ; bz mb_vector_h
    loop RSIZE_H, mb_residual_h
    getu T3, 1
    shl T2, T2, 1
mb_residual_h:
    or T2, T2, T3
mb_vector_h:
    m2mv T1, T2, h
    mov T2, 0
    vlc T1, b10
    sub T1, T1, 16 ; bz mb_vector_v
    loop RSIZE_V, mb_residual_v
    getu T3, 1
    shl T2, T2, 1
mb_residual_v:
    or T2, T2, T3
mb_vector_v:
    m2mv T1, T2, v ; jump mb_pattern
mb_no_vector:
    m2reset mv

# CODED BLOCK PATTERN AND BLOCKS
mb_pattern:
    and r0, MB_TYPE, MB_INTRA ; bnz mb_intra
    and MODE, MODE, NOT_INTRA
    m2reset dc
    mov CBP, 0
    and r0, MB_TYPE, MB_PATTERN ; bz mb_inter_end
    vlc CBP, b9
    mov T4, 6
    loop EXTRA, mb_pattern_extra
    getu T1, 1              # coded_block_pattern_1 or _2, block 6 first
    shl T1, T1, T4
    or CBP, CBP, T1
mb_pattern_extra:
    add T4, T4, 1
    and r0, CBP, 0x1 ; bz mb_inter_1
    m2blk 0, inter, y
mb_inter_1:
    and r0, CBP, 0x2 ; bz mb_inter_2
    m2blk 1, inter, y
mb_inter_2:
    and r0, CBP, 0x4 ; bz mb_inter_3
    m2blk 2, inter, y
mb_inter_3:
    and r0, CBP, 0x8 ; bz mb_inter_4
    m2blk 3, inter, y
mb_inter_4:
    and r0, CBP, 0x10 ; bz mb_inter_5
    m2blk 4, inter, cb
mb_inter_5:
    and r0, CBP, 0x20 ; bz mb_inter_6
    m2blk 5, inter, cr
mb_inter_6:
    mov r0, EXTRA ; bz mb_inter_end
    and r0, CBP, 0x40 ; bz mb_inter_7
    m2blk 6, inter, cb
mb_inter_7:
    and r0, CBP, 0x80 ; bz mb_inter_8
    m2blk 7, inter, cr
mb_inter_8:
    seq r0, EXTRA, 6 ; bz mb_inter_end
    and r0, CBP, 0x100 ; bz mb_inter_9
    m2blk 8, inter, cb
mb_inter_9:
    and r0, CBP, 0x200 ; bz mb_inter_10
    m2blk 9, inter, cr
mb_inter_10:
    and r0, CBP, 0x400 ; bz mb_inter_11
    m2blk 10, inter, cb
mb_inter_11:
    and r0, CBP, 0x800 ; bz mb_inter_end
    m2blk 11, inter, cr
mb_inter_end:
    mbend vectors|coded ; jump mb_next

mb_intra:
    or MODE, MODE, MODE_INTRA
    mov CBP, BLOCKMASK
    m2blk 0, intra, y
    m2blk 1, intra, y
    m2blk 2, intra, y
    m2blk 3, intra, y
    m2blk 4, intra, cb
    m2blk 5, intra, cr
    mov r0, EXTRA ; bz mb_intra_end
    m2blk 6, intra, cb
    m2blk 7, intra, cr
    seq r0, EXTRA, 6 ; bz mb_intra_end
    m2blk 8, intra, cb
    m2blk 9, intra, cr
    m2blk 10, intra, cb
    m2blk 11, intra, cr
mb_intra_end:
    mbend coded

# END OF SLICE: 23 zero bits
mb_next:
    peek r0, 23 ; bnz mb
    jump unit_end

unsupported:
    and MODE, MODE, NOT_INTRA
    mov CBP, 0
    mbend unsupported ; jump unit_end
increment_error:
    add MB_X, MB_X, 1
    mbstart
syntax_error:
    mov MB_TYPE, 0
    mov CBP, 0
    and MODE, MODE, NOT_INTRA
    mbend syntax_error ; jump unit_end
