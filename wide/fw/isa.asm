.equ H264_INTRA, 0x93      # H.264, 4:2:0, P slice, intra macroblock
.equ H264_INTER, 0x13
.equ MPEG2_INTRA, 0xAA      # MPEG-2, 4:2:0, intra_vlc_format, intra_dc_precision 1, intra macroblock
.equ MPEG2_INTER, 0x22
.equ LEAF3, 0x9800          # a table leaf of three bits
.equ LEAF1, 0x8800

# Rows 400 on, clear of the rows that the motion-vector unit keeps.
.rows 400, 479

.table codes invalid=2047
1         7
01        300
001       1023
0001      2047
00001     5
000001    1365
0000001   682
00000000  99
00000001  100
.end

# MPEG-2 DCT tables: value run << 6 | level, 0 the end of block, 64 the escape
.table dct invalid=0
10    0
11    1
011   66
0100  64
0101  131
001   4
0001  200
0000  321
.end

.table dct_one invalid=0
1     2
01    0
001   64
000   257
.end

.table dc_luma invalid=0
1     2
01    3
001   0
000   5
.end

.table dc_chroma invalid=0
0     1
10    4
11    8
.end

.macro dump a, b, c, kind
    record \a, \b, \c, \kind
.endm

reset:
    .build
    # a row of eight three-bit leaves staged by hand; bits 47:32 of slot 2 are not part of the row
    tstage 0, (LEAF3 | 0x5A1) | (LEAF3 | 0x0C3) << 16 | (LEAF3 | 0x7FF) << 32
    tstage 1, (LEAF3 | 0x000) | (LEAF3 | 0x2AA) << 16 | (LEAF3 | 0x555) << 32
    tstage 2, (LEAF3 | 0x10F) | (LEAF3 | 0x6F0) << 16 | 0xA5A5 << 32
    twrite 470
    nextunit

# UNIT 0: FIELDS
    getu r1, 32
    getu r2, 1
    peek r3, 12
    skip 3
    getu r4, 9
    ue r5
    ue r6
    se r7
    se r8
    mov r9, 1
    te r10, r9
    mov r9, 7
    te r11, r9
    me r12, intra
    me r13, inter
    dump r2, r1, r3, 6
    dump r4, r5, r6, 9
    dump r10, r7, r8, 0
    dump r11, r12, r13, 14
    vlc r1, codes
    vlc r2, codes
    vlc r3, codes
    vlc r4, codes
    vlc r5, codes
    vlc r6, codes
    vlc r7, codes
    vlc r8, codes
    vlc r9, codes
    dump r1, r2, r3, 6
    dump r4, r5, r6, 9
    dump r7, r8, r9, 10
    mov r10, 0
    loop 8, staged_end
    vlc r1, (2 << 9) | 470
    shl r10, r10, 4
staged_end:
    xor r10, r10, r1
    dump r0, r10, r1, 6
    eou r1
    more r2
    align
    getu r3, 8
    dump r1, r2, r3, 9

# ALU FUNCTIONS
    li r5, 0x87654321
    li r6, 0x12345678
    mov r7, 35
    mov r8, -16
    add r1, r5, r6
    sub r2, r5, r6
    and r3, r5, r6
    dump r3, r1, r2, 6
    or r1, r5, r6
    xor r2, r5, r6
    shl r3, r5, r7
    dump r3, r1, r2, 9
    shr r1, r5, r7
    sar r2, r5, r7
    sar r3, r6, r8
    dump r3, r1, r2, 10
    mov r1, r5
    slt r2, r5, r6
    slt r3, r6, r5
    dump r3, r1, r2, 0
    seq r1, r5, r6
    seq r2, r6, r6
    sltu r3, r5, r6
    dump r3, r1, r2, 14
    sltu r1, r6, r5
    min r2, r5, r6
    max r3, r5, r6
    dump r1, r2, r3, 6
    min r1, r6, r8
    max r2, r6, r8
    add r3, r5, -32768
    dump r1, r2, r3, 9
    sub r1, r6, 32767
    and r2, r5, -256
    or r3, r6, 0x0F0F
    dump r0, r1, r2, 10
    xor r1, r5, -1
    shl r2, r6, 4
    shr r3, r5, 28
    dump r3, r1, r2, 0
    sar r1, r5, 31
    mov r2, -2
    slt r3, r8, -15
    dump r3, r1, r2, 14
    seq r1, r8, -16
    min r2, r5, 5
    max r3, r5, 5
    dump r1, r2, r3, 6
    sltu r1, r6, -1
    sltu r2, r8, 3
    sar r3, r8, 2
    dump r1, r2, r3, 9
    # functions 14 and 15 are reserved and give 0
    alu14 r1, r5, r6
    alu15 r2, r6, 0x1234
    alu15 r3, r7, r8
    dump r3, r1, r2, 10

# BRANCHES
# Each branch skips an add of 16 when taken, so a counter gains 1 when taken and 17 when not.
    mov r1, 0
    mov r2, 0
    mov r3, 0
    sub r0, r5, r5 ; bz bz_taken
    add r1, r1, 16
bz_taken:
    add r1, r1, 1
    add r0, r6, 0 ; bz bz_fall
    add r1, r1, 16
bz_fall:
    add r1, r1, 1
    add r0, r6, 0 ; bnz bnz_taken
    add r2, r2, 16
bnz_taken:
    add r2, r2, 1
    sub r0, r6, r6 ; bnz bnz_fall
    add r2, r2, 16
bnz_fall:
    add r2, r2, 1
    add r0, r5, 0 ; bneg bneg_taken
    add r3, r3, 16
bneg_taken:
    add r3, r3, 1
    add r0, r6, 0 ; bneg bneg_fall
    add r3, r3, 16
bneg_fall:
    add r3, r3, 1 ; jump jumped
    add r3, r3, 256
jumped:
    dump r1, r2, r3, 10

# DISPATCH AND CALLS
# Offsets 0 to 19 and a negative one: each above 15 takes the last entry. r10 marks every entry hit.
    mov r4, 0
    mov r9, 0
    mov r10, 0
    loop 20, dispatch_end
    call dispatch
    add r4, r4, r3
    mov r12, 1
    shl r12, r12, r3
    or r10, r10, r12
dispatch_end:
    add r9, r9, 1
    mov r9, -1
    call dispatch
    dump r3, r4, r10, 0
    mov r1, 0
    call first_call
    dump r0, r1, r1, 14

# LOOPS
    mov r1, 0
    loop 5, immediate_end
    add r1, r1, 1
immediate_end:
    add r1, r1, 2
    mov r9, 3
    mov r2, 0
    loop r9, register_end
register_end:
    add r2, r2, 7
    mov r9, 0
    mov r3, 0
    loop r9, zero_register_end
zero_register_end:
    add r3, r3, 1
    loop 0, zero_immediate_end
zero_immediate_end:
    add r3, r3, 2
    mov r4, 0
    loop 6, outer_end
    add r4, r4, 100
    loop 4, inner_end
inner_end:
    add r4, r4, 1
outer_end:
    add r4, r4, 10000
    # two loops that end on one address: the outer one repeats from the inner one's last step
    mov r9, 2
    mov r5, 0
    mov r6, 0
    loop 8, shared_end
    add r5, r5, 1
    loop r9, shared_end
shared_end:
    add r6, r6, 1
    dump r3, r1, r2, 6
    dump r6, r4, r5, 9
    # The inner loop is entered from outside the outer one's body, only in its first pass. The outer loop
    # then repeats with no redirect, so the fetch stage's own copy of its count decides the passes.
    mov r11, 0
    mov r12, 0
    jump tail_outer
tail_inner:
    loop 1, tail_end
    add r12, r12, 100 ; jump tail_end
tail_outer:
    loop 8, tail_end
    add r11, r11, 1
    add r0, r12, 0 ; bz tail_inner
tail_end:
    add r12, r12, 1
    dump r0, r11, r12, 10

# H.264 MACROBLOCKS
    mov PIC_W, 4
    mov SLICE_XY, 0
    mov NUM_REF, 2
    mov QP, 26
    mov CHROMA_PRED, 2
    mov MODE, H264_INTRA
    mov MB_X, 0
    mov MB_Y, 0
    mov MB_TYPE, 0
    mov CBP, 0
    # a first macroblock that releases its store half, ahead of two that hold theirs
    mbstart
    mbend none
    mbstart
    imodes
    resid
    mbend modes|coded
    mov MB_X, 1
    mov MB_TYPE, 3
    mov CHROMA_PRED, 1
    mbstart
    resid i16
    mbend coded
    mov MODE, H264_INTER
    mov MB_X, 2
    mov MB_TYPE, 0
    mbstart
    mov r1, 0
    mov r2, 37
    mov r3, -21
    mvd r1, r2, r3, whole
    mbend vectors
    mov MB_X, 3
    mov MB_TYPE, 1
    mbstart
    mov r1, 1
    mov r2, -5
    mov r3, 9
    mvd r1, r2, r3, upper
    mov r1, 0
    mov r2, 100
    mov r3, -300
    mvd r1, r2, r3, lower
    mbend vectors|coded
    mov MB_X, 0
    mov MB_Y, 1
    mov MB_TYPE, 0
    mbstart
    mvskip
    mbend skipped|vectors
    mov MB_X, 1
    mbstart
    mov r1, 1
    mov r2, 3
    mov r3, 4
    mvd r1, r2, r3, whole
    mbend vectors
    mov MODE, H264_INTRA
    mov MB_X, 2
    mov CHROMA_PRED, 3
    mbstart
    imodes
    mbend modes
    mov MB_X, 3
    mov MB_TYPE, 5
    mbstart
    mbend coded
    # modes without IMODES, P_Skip with a type, vectors without MVD, wide fields
    mov MB_X, 0
    mov MB_Y, 2
    mbstart
    mbend modes
    mov MODE, H264_INTER
    mov MB_X, 1
    mov MB_TYPE, 0
    mbstart
    mov r1, 0
    mov r2, 5
    mov r3, -3
    mvd r1, r2, r3, whole
    mbend vectors
    mov MB_X, 2
    mov MB_TYPE, 7
    mbstart
    mvskip
    mbend skipped|vectors
    mov MB_X, 3
    mov MB_TYPE, 0x47
    mov CBP, 0x1C5
    mbstart
    mbend vectors
    mov MB_X, 0
    mov MB_Y, 3
    mbstart
    mbend none
    unitend
    nextunit discard

# UNIT 1: MPEG-2 BLOCKS, VECTORS AND MACROBLOCK FLAGS
    mov MODE, MPEG2_INTRA
    li TBL_DCT, dct | dct_one << 12
    li TBL_DC, dc_luma | dc_chroma << 12
    mov F_CODE, 0x23
    m2reset mv|dc
    mov MB_X, 0
    mov MB_Y, 2
    mov MB_TYPE, 1
    mov QP, 9
    mov CBP, 0
    mbstart
    m2blk 0, intra, y
    m2blk 1, intra, y
    m2blk 2, intra, y
    m2blk 3, intra, y
    m2blk 4, intra, cb
    m2blk 5, intra, cr
    mbend coded
    mov MODE, MPEG2_INTER
    mov MB_X, 1
    mov MB_TYPE, 10
    mov CBP, 0x2A
    mbstart
    getu r1, 6
    getu r2, 2
    m2mv r1, r2, h
    m2blk 0, inter, y
    m2blk 5, inter, cr
    mbend vectors|coded
    mov MB_X, 2
    mbstart
    getu r1, 6
    getu r2, 1
    m2mv r1, r2, v
    mbend vectors
    mov MB_X, 3
    mbstart
    getu r1, 6
    getu r2, 2
    m2mv r1, r2, h
    getu r1, 6
    getu r2, 1
    m2mv r1, r2, v
    mbend vectors
    m2reset mv
    mov MB_X, 4
    mbstart
    mov r1, 0
    m2mv r1, r0, h
    mbend vectors
    m2reset dc
    mov MODE, MPEG2_INTRA & ~8
    mov MB_X, 5
    mbstart
    m2blk 0, intra, y
    m2blk 4, intra, cb
    mbend coded
    mov MODE, MPEG2_INTER
    mov MB_X, 6
    mbstart
    mbend skipped
    mov MB_X, 7
    mbstart
    mbend skipped|coded
    mov MB_X, 8
    mbstart
    mbend skipped|vectors|coded
    mov MB_X, 9
    mbstart
    mbend unsupported
    mov MB_X, 10
    mbstart
    mbend unsupported|skipped|vectors|coded
    # intra modes in MPEG-2, a vertical component alone, wide fields
    mov MB_X, 11
    mbstart
    mov r1, 3
    mov r2, 2
    m2mv r1, r2, h
    mbend modes
    mov MB_X, 12
    mbstart
    mov r1, -7
    mov r2, 1
    m2mv r1, r2, v
    mbend modes|vectors
    mov MB_X, 13
    mov MB_TYPE, 0x5A
    mov CBP, 0x1ABC
    mbstart
    mbend none
    # f_code 0 and 15, a residual beyond eight bits
    mov F_CODE, 0xF0
    mov MB_X, 14
    mbstart
    mov r1, 5
    mov r2, 3
    m2mv r1, r2, h
    mov r1, -3
    mov r2, 0x1FF
    m2mv r1, r2, v
    mbend vectors
    unitend
    nextunit discard

# UNIT 2: A UNIT READ TO ITS END
    getu r1, 8
    eou r2
    more r3
    dump r1, r2, r3, 10
    unitend unsupported
    nextunit

# UNIT 3: SYNTAX ERRORS
    mov MB_X, 11
    mbstart
    mbend syntax_error
    mov MB_X, 12
    mbstart
    mbend syntax_error|unsupported
    mov MB_X, 13
    mbstart
    mbend syntax_error|skipped|vectors|coded
    mov MB_X, 14
    mbstart
    mbend coded
    unitend unsupported
    nextunit discard

# UNIT 4: A UNIT'S OWN SYNTAX ERROR
    unitend syntax_error
    nextunit discard

# UNIT 5: BOTH STATUS BITS OF UNITEND
    unitend unsupported|syntax_error
    nextunit discard

# UNIT 6: H.264 VECTORS ACROSS TWO GROUPS OF 32 COLUMNS
# Only (32, 0) and (31, 1) use reference 0, so (31, 1) predicts from its above-right neighbour alone.
    mov MODE, H264_INTER
    mov PIC_W, 33
    mov MB_Y, 0
    mov MB_X, 0
    mov r2, 5
    mov r3, 1
    loop 33, wide_top_end
    seq r4, MB_X, 32
    xor r1, r4, 1
    mbstart
    mvd r1, r2, r3, whole
    mbend vectors
    mov r2, -3
wide_top_end:
    add MB_X, MB_X, 1
    mov MB_Y, 1
    mov MB_X, 0
    mov r1, 1
    mov r2, 7
    loop 31, wide_bottom_end
    mbstart
    mvd r1, r2, r3, whole
    mbend vectors
wide_bottom_end:
    add MB_X, MB_X, 1
    # The context loader follows MB_X. A visit to column 40 inside (31, 1) must leave its vector to the
    # neighbours that MBSTART loaded, and makes the loader take column 31 again across the two row groups.
    # A table row written while the loader writes its row back must still be written. The two NOPs place the
    # TWRITE on the loader's table access in the current timing.
    mbstart
    mov MB_X, 40
    tstage 0, (LEAF1 | 0x123) | (LEAF1 | 0x456) << 16
    nop
    nop
    twrite 471
    loop 24, wide_wait_end
wide_wait_end:
    nop
    mvd r0, r2, r3, whole
    mov MB_X, 31
    mbend vectors
    vlc r5, 471
    dump r0, r5, r5, 10
    unitend
    nextunit discard

# UNIT 7: PARTITIONS, I_PCM AND THE I_PCM FLAG
# One P_8x8 macroblock of each sub-shape by quadrant, with reference indices up to 15, then 8x16, 16x8
# and sixteen 4x4 vectors. Their neighbours inside the macroblock are taken only once decoded.
    mov MODE, H264_INTER
    mov PIC_W, 4
    mov SLICE_XY, 0
    mov NUM_REF, 16
    mov QP, 30
    mov CHROMA_PRED, 0
    mov CBP, 0
    mov MB_X, 0
    mov MB_Y, 0
    mov MB_TYPE, 3
    mbstart
    mov r1, 15
    mov r2, 3
    mov r3, -2
    mvd r1, r2, r3, 8x8, 0, 4x4, 0
    mov r2, -40
    mvd r1, r2, r3, 8x8, 0, 4x4, 1
    mov r3, 17
    mvd r1, r2, r3, 8x8, 0, 4x4, 2
    mov r2, 1
    mvd r1, r2, r3, 8x8, 0, 4x4, 3
    mov r1, 3
    mvd r1, r2, r3, 8x8, 1, 8x4, 0
    mov r2, 9
    mvd r1, r2, r3, 8x8, 1, 8x4, 1
    mov r1, 8
    mvd r1, r2, r3, 8x8, 2, 4x8, 0
    mov r3, -300
    mvd r1, r2, r3, 8x8, 2, 4x8, 1
    mov r1, 15
    mvd r1, r2, r3, 8x8, 3, 8x8, 0
    mbend vectors|coded
    mov MB_X, 1
    mov MB_TYPE, 2
    mbstart
    mov r2, 6
    mov r3, 6
    mvd r1, r2, r3, 8x16, 0
    mov r1, 3
    mvd r1, r2, r3, 8x16, 1
    mbend vectors
    mov MB_X, 2
    mov MB_TYPE, 1
    mbstart
    mvd r1, r2, r3, 16x8, 0
    mov r1, 15
    mvd r1, r2, r3, 16x8, 1
    mbend vectors
    mov MB_X, 3
    mov MB_TYPE, 3
    mbstart
    mov r1, 2
    mov r2, 100
    mov r3, -7
    mvd r1, r2, r3, 8x8, 0, 4x4, 0
    add r2, r2, -13
    mvd r1, r2, r3, 8x8, 0, 4x4, 1
    add r1, r1, 1
    mvd r1, r2, r3, 8x8, 0, 4x4, 2
    add r2, r2, -13
    mvd r1, r2, r3, 8x8, 0, 4x4, 3
    add r1, r1, 1
    mvd r1, r2, r3, 8x8, 1, 4x4, 0
    add r2, r2, -13
    mvd r1, r2, r3, 8x8, 1, 4x4, 1
    add r1, r1, 1
    mvd r1, r2, r3, 8x8, 1, 4x4, 2
    add r2, r2, -13
    mvd r1, r2, r3, 8x8, 1, 4x4, 3
    add r1, r1, 1
    mvd r1, r2, r3, 8x8, 2, 4x4, 0
    add r2, r2, -13
    mvd r1, r2, r3, 8x8, 2, 4x4, 1
    add r1, r1, 1
    mvd r1, r2, r3, 8x8, 2, 4x4, 2
    add r2, r2, -13
    mvd r1, r2, r3, 8x8, 2, 4x4, 3
    add r1, r1, 1
    mvd r1, r2, r3, 8x8, 3, 4x4, 0
    add r2, r2, -13
    mvd r1, r2, r3, 8x8, 3, 4x4, 1
    add r1, r1, 1
    mvd r1, r2, r3, 8x8, 3, 4x4, 2
    add r2, r2, -13
    mvd r1, r2, r3, 8x8, 3, 4x4, 3
    mbend vectors|coded
    # I_PCM from an odd bit position, then an Intra 16x16 DC block whose nC of 16 comes from it
    mov MODE, H264_INTRA
    mov MB_X, 0
    mov MB_Y, 1
    mov MB_TYPE, 25
    getu r1, 3
    mbstart
    pcm
    mbend pcm|coded
    mov MB_X, 1
    mov MB_TYPE, 1
    mbstart
    resid i16
    mbend coded
    mov MODE, H264_INTER
    mov MB_X, 2
    mov MB_TYPE, 0
    mbstart
    mvskip
    mbend skipped|vectors
    mov MB_X, 3
    mov MB_TYPE, 30
    mbstart
    mbend pcm
    mov MB_X, 0
    mov MB_Y, 2
    mov MB_TYPE, 0
    mbstart
    mov r1, 0
    mov r2, 11
    mov r3, 12
    mvd r1, r2, r3, whole
    mbend vectors
    mov MB_X, 1
    mbstart
    mvd r1, r2, r3, whole
    mbend vectors|pcm
    unitend
    nextunit discard

# UNIT 8: A READ PAST THE END
    getu r1, 16
    eou r2
    getu r3, 8
    eou r4
    record r2, r1, r4, 6, last
    mov MB_X, 15
    mbstart
    mbend vectors|coded
    unitend
    nextunit discard

# UNIT 9: I_PCM PAST THE END
    mov MODE, H264_INTRA
    mov MB_X, 2
    mov MB_Y, 2
    mbstart
    pcm
    mbend pcm|coded
    unitend
idle:
    nextunit discard ; jump idle

# SUBROUTINES
# They stand at the top of the microcode, so that calls, returns and the dispatch use target bit 9.
.org 992
first_call:
    add r1, r1, 1000 ; call second_call
    ret
second_call:
    add r1, r1, 100 ; call third_call
    ret
third_call:
    add r1, r1, 10 ; call fourth_call
    ret
fourth_call:
    add r1, r1, 1 ; ret

dispatch:
    mov r0, r9 ; disp dispatch_table
dispatch_table:
    mov r3, 0 ; ret
    mov r3, 1 ; ret
    mov r3, 2 ; ret
    mov r3, 3 ; ret
    mov r3, 4 ; ret
    mov r3, 5 ; ret
    mov r3, 6 ; ret
    mov r3, 7 ; ret
    mov r3, 8 ; ret
    mov r3, 9 ; ret
    mov r3, 10 ; ret
    mov r3, 11 ; ret
    mov r3, 12 ; ret
    mov r3, 13 ; ret
    mov r3, 14 ; ret
    mov r3, 15 ; ret
