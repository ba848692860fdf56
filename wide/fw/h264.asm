.reg T1, r1
.reg T2, r2                 # slice type during the slice
.reg T3, r3
.reg T4, r4
.reg SKIPRUN, r3
.reg REF0, r5
.reg MVX0, r6
.reg MVY0, r7
.reg REF1, r8
.reg MVX1, r9
.reg MVY1, r10
.reg REFS, r5               # P_8x8: ref_idx_l0 of the quadrants, four bits each, quadrant 0 lowest
.reg MVX, r6
.reg MVY, r7
.reg SUB0, r8               # P_8x8: sub_mb_type of each quadrant
.reg SUB1, r9
.reg SUB2, r10
.reg SUB3, r3
.reg REFMAX, r11            # num_ref_idx_l0_active_minus1
.reg NAL, r12               # NAL unit header byte
.reg SPS_ID, r12            # seq_parameter_set_id << 24 while an SPS is parsed
.reg LAST_X, r12            # PIC_W - 1 during P slice data
.reg SPS, r13               # see SPS FIELDS below
.reg PPS0, r14              # picture parameter sets 0 to 3, packed as PPSF
.reg PPS1, r15
.reg PPS2, r29
.reg PPS3, r30
.reg PPSF, r31              # the slice's picture parameter set, see PPS FLAGS below
.reg TOTAL, r24             # macroblocks in the picture of the kept SPS
.reg LEFT, r25              # macroblocks left in the picture during slice data
.reg MAX_REFS, r26          # max_num_ref_frames of the kept SPS
.reg PAR_HIGH, r8           # parameter record [91:64], [63:32] and [31:0] during the slice header
.reg PAR_MID, r6
.reg PAR_LOW, r7
.reg POC, r9

# SPS FIELDS
.equ SPS_POC_LSB, 0x20      # pic_order_cnt_lsb present
.equ SPS_POC_DELTA, 0x40    # delta_pic_order_cnt present
.equ SPS_HEIGHT_SHIFT, 9    # pic_height_in_map_units_minus1 in [17:9], log2_max_frame_num in [4:0]
.equ SPS_POC_SHIFT, 18      # log2_max_pic_order_cnt_lsb in [22:18]
.equ SPS_ID_SHIFT, 26       # seq_parameter_set_id in [30:26], also for an unsupported SPS
.equ SPS_UNSUPPORTED, 0x8000    # in the upper half, tested by the sign
.equ SPS_MISSING, -2        # none received since reset, or the last one was a syntax error

# PPS FLAGS
.equ PPS_BOTTOM_POC, 0x1
.equ PPS_WEIGHTED, 0x2
.equ PPS_DEBLOCKING, 0x4
.equ PPS_REDUNDANT, 0x8
.equ PPS_CONSTRAINED, 0x10
.equ PPS_REF_SHIFT, 5       # num_ref_idx_l0_default_active_minus1 in [9:5]
.equ PPS_CHROMA_SHIFT, 10   # chroma_qp_index_offset in [14:10], the second one in [19:15]
.equ PPS_QP_SHIFT, 20       # pic_init_qp in [25:20]
.equ PPS_SPS_SHIFT, 26      # seq_parameter_set_id in [30:26]
.equ PPS_UNSUPPORTED, -1    # the whole word, tested by its sign
.equ PPS_MISSING, -2        # none received since reset

.equ MODE_H264_420, 0x3
.equ MODE_P, 0x10
.equ MODE_INTRA, 0x80
.equ NOT_INTRA, -129

# ADVANCE TO THE NEXT MACROBLOCK
# Branch-free, so it costs five cycles on every path.
.macro advance
    add MB_X, MB_X, 1
    seq T1, MB_X, PIC_W
    add MB_Y, MB_Y, T1
    sub T1, T1, 1
    and MB_X, MB_X, T1
.endm

# MB_QP_DELTA WITH QP_Y WRAPPED TO 0..51
# The wrap is out of line, so QP_Y in range costs no branch.
.macro qp_delta wrap
    se T1
    add QP, QP, T1
    sltu r0, QP, 52 ; bz \wrap
.endm

.macro qp_wrap back
    slt r0, QP, 0 ; bnz \@low
    sub QP, QP, 52 ; jump \back
\@low:
    add QP, QP, 52 ; jump \back
.endm

# REF_IDX_L0 OF TWO PARTITIONS
.macro two_refs done
    mov REF0, 0
    mov REF1, 0
    mov r0, REFMAX ; bz \done
    te REF0, REFMAX
    te REF1, REFMAX
    sltu r0, REFMAX, REF0 ; bnz syntax_error
    sltu r0, REFMAX, REF1 ; bnz syntax_error
.endm

# REF_IDX_L0 OF ONE MORE QUADRANT, INTO REFS AT A SHIFT
.macro quadrant_ref shift
    te T1, REFMAX
    sltu r0, REFMAX, T1 ; bnz syntax_error
    shl T1, T1, \shift
    or REFS, REFS, T1
.endm

# VECTORS OF ONE 8X8 QUADRANT
# A dispatch on its sub_mb_type, then one MVD for each sub-partition, with ref_idx_l0 in REFS[3:0].
.macro quadrant index, type, done
    mov r0, \type ; disp \@types
\@types:
    jump \@8x8
    jump \@8x4
    jump \@4x8
    sub_vector \index, 4x4, 0
    sub_vector \index, 4x4, 1
    sub_vector \index, 4x4, 2
    se MVX
    se MVY
    mvd REFS, MVX, MVY, 8x8, \index, 4x4, 3 ; jump \done
\@8x8:
    se MVX
    se MVY
    mvd REFS, MVX, MVY, 8x8, \index, 8x8, 0 ; jump \done
\@8x4:
    sub_vector \index, 8x4, 0
    se MVX
    se MVY
    mvd REFS, MVX, MVY, 8x8, \index, 8x4, 1 ; jump \done
\@4x8:
    sub_vector \index, 4x8, 0
    se MVX
    se MVY
    mvd REFS, MVX, MVY, 8x8, \index, 4x8, 1 ; jump \done
.endm

.macro sub_vector index, shape, part
    se MVX
    se MVY
    mvd REFS, MVX, MVY, 8x8, \index, \shape, \part
.endm

# RESET ENTRY
reset:
    mov SPS, SPS_MISSING
    mov PPS0, PPS_MISSING
    mov PPS1, PPS_MISSING
    mov PPS2, PPS_MISSING
    mov PPS3, PPS_MISSING
    nextunit ; jump unit_start

unit_end:
    unitend
    nextunit discard

# NAL UNIT HEADER
unit_start:
    getu NAL, 3             # forbidden_zero_bit, nal_ref_idc
    sltu r0, NAL, 4 ; bz unit_syntax_error
    getu T1, 5 ; disp nal_types
nal_type:
    shl NAL, NAL, 5
    or NAL, NAL, T1 ; jump slice
nal_types:
    jump unit_end           # 0
    jump nal_type           # 1 non-IDR slice
    jump unit_unsupported   # 2 data partition A
    jump unit_unsupported   # 3 data partition B
    jump unit_unsupported   # 4 data partition C
    jump nal_type           # 5 IDR slice
    jump unit_end           # 6
    jump sps                # 7
    jump pps                # 8
    jump unit_end           # 9
    jump unit_end           # 10
    jump unit_end           # 11
    jump unit_end           # 12
    jump unit_end           # 13
    jump unit_unsupported   # 14 prefix
    jump nal_high           # 15 and above
nal_high:
    seq r0, T1, 15 ; bnz unit_unsupported
    seq r0, T1, 20 ; bnz unit_unsupported
    seq r0, T1, 21 ; bnz unit_unsupported
    jump unit_end

unit_unsupported:
    unitend unsupported
    nextunit discard ; jump unit_start

unit_syntax_error:
    unitend syntax_error
    nextunit discard ; jump unit_start

# SLICE ON A PARAMETER SET NOT RECEIVED OR NOT SUPPORTED
slice_pps_bad:
    seq r0, PPSF, PPS_MISSING ; bnz unit_syntax_error
    jump unit_unsupported

# SEQUENCE PARAMETER SET
sps:
    getu T1, 8              # profile_idc
    skip 16                 # constraint flags, level_idc
    ue SPS_ID               # seq_parameter_set_id
    sltu r0, SPS_ID, 32 ; bz unit_syntax_error
    shl SPS_ID, SPS_ID, SPS_ID_SHIFT
    seq r0, T1, 66 ; bnz sps_frame
    seq r0, T1, 77 ; bnz sps_frame
    seq r0, T1, 88 ; bnz sps_frame
sps_high:
    ue T2                   # chroma_format_idc
    seq r0, T2, 3 ; bz sps_depth
    skip 1                  # separate_colour_plane_flag
sps_depth:
    ue T3                   # bit_depth_luma_minus8
    ue T4                   # bit_depth_chroma_minus8
    seq r0, T2, 1 ; bz sps_unsupported
    or r0, T3, T4 ; bnz sps_unsupported
    getu r0, 1 ; bnz sps_unsupported    # qpprime_y_zero_transform_bypass_flag
    getu r0, 1 ; bnz sps_unsupported    # seq_scaling_matrix_present_flag
sps_frame:
    ue SPS
    sltu r0, SPS, 13 ; bz sps_syntax_error
    add SPS, SPS, 4         # log2_max_frame_num
    ue T1 ; bz sps_poc0     # pic_order_cnt_type
    sub T1, T1, 1 ; bz sps_poc1
    sub r0, T1, 1 ; bz sps_refs
sps_syntax_error:
    mov SPS, SPS_MISSING ; jump unit_syntax_error
sps_poc1:
    getu T2, 1 ; bnz sps_poc1_zero
    or SPS, SPS, SPS_POC_DELTA
sps_poc1_zero:
    se r0                   # offset_for_non_ref_pic
    se r0                   # offset_for_top_to_bottom_field
    ue T2                   # num_ref_frames_in_pic_order_cnt_cycle
    sltu r0, T2, 256 ; bz sps_syntax_error
    loop T2, sps_cycle_end
sps_cycle_end:
    se r0
    jump sps_refs
sps_poc0:
    ue T1
    sltu r0, T1, 13 ; bz sps_syntax_error
    add T1, T1, 4           # log2_max_pic_order_cnt_lsb
    shl T1, T1, SPS_POC_SHIFT
    or SPS, SPS, T1
    or SPS, SPS, SPS_POC_LSB
sps_refs:
    ue MAX_REFS             # max_num_ref_frames
    sltu r0, MAX_REFS, 17 ; bz sps_syntax_error
    getu r0, 1 ; bnz sps_unsupported    # gaps_in_frame_num_value_allowed_flag
    ue PIC_W                # pic_width_in_mbs_minus1
    ue T1                   # pic_height_in_map_units_minus1
    getu r0, 1 ; bz sps_unsupported    # frame_mbs_only_flag
    skip 1                  # direct_8x8_inference_flag
    getu r0, 1 ; bz sps_vui # frame_cropping_flag
    loop 4, sps_crop
sps_crop:
    ue r0
# A VUI is skipped unread, so only an SPS without one can have read past its end. An unsupported SPS comes
# here too, because one that has read past its end is dropped.
sps_vui:
    getu r0, 1 ; bnz sps_size
sps_overrun:
    eou T2
    and r0, T2, 2 ; bnz sps_syntax_error
    slt r0, SPS, 0 ; bnz unit_unsupported
sps_size:
    sltu r0, PIC_W, 512 ; bz sps_unsupported
    sltu r0, T1, 512 ; bz sps_unsupported
    add PIC_W, PIC_W, 1
    shl T2, T1, SPS_HEIGHT_SHIFT
    or SPS, SPS, T2
    add T1, T1, 1
    mov TOTAL, 0
    loop T1, sps_total
sps_total:
    add TOTAL, TOTAL, PIC_W
    or SPS, SPS, SPS_ID ; jump unit_end
sps_unsupported:
    li SPS, SPS_UNSUPPORTED << 16
    or SPS, SPS, SPS_ID ; jump sps_overrun

# PICTURE PARAMETER SET
# Identifiers above 3 are not kept and end with status 1. A range fault in T3 is reported after the
# fields that make a set unsupported, as those come first.
pps:
    ue T4                   # pic_parameter_set_id
    sltu r0, T4, 256 ; bz unit_syntax_error
    sltu r0, T4, 4 ; bz unit_unsupported
    ue PPSF                 # seq_parameter_set_id
    sltu r0, PPSF, 32 ; bz pps_syntax_error
    shl PPSF, PPSF, PPS_SPS_SHIFT
    getu r0, 1 ; bnz pps_unsupported   # entropy_coding_mode_flag
    getu T1, 1              # bottom_field_pic_order_in_frame_present_flag
    or PPSF, PPSF, T1
    ue r0 ; bnz pps_unsupported        # num_slice_groups_minus1
    ue T1                   # num_ref_idx_l0_default_active_minus1
    sltu T3, T1, 32
    shl T1, T1, PPS_REF_SHIFT
    or PPSF, PPSF, T1
    ue r0                   # num_ref_idx_l1_default_active_minus1
    getu T1, 1              # weighted_pred_flag
    shl T1, T1, 1
    or PPSF, PPSF, T1
    skip 2                  # weighted_bipred_idc
    se T1                   # pic_init_qp_minus26
    add T1, T1, 26
    sltu T2, T1, 52
    and T3, T3, T2
    shl T1, T1, PPS_QP_SHIFT
    or PPSF, PPSF, T1
    se r0                   # pic_init_qs_minus26
    se r5                   # chroma_qp_index_offset
    add T1, r5, 12
    sltu T2, T1, 25
    and T3, T3, T2
    mov r6, r5
    getu T1, 1              # deblocking_filter_control_present_flag
    shl T1, T1, 2
    or PPSF, PPSF, T1
    getu T1, 1              # constrained_intra_pred_flag
    shl T1, T1, 4
    or PPSF, PPSF, T1
    getu T1, 1              # redundant_pic_cnt_present_flag
    shl T1, T1, 3
    or PPSF, PPSF, T1
    more r0 ; bz pps_range
    getu r0, 1 ; bnz pps_unsupported   # transform_8x8_mode_flag
    getu r0, 1 ; bnz pps_unsupported   # pic_scaling_matrix_present_flag
    se r6                   # second_chroma_qp_index_offset
    add T1, r6, 12
    sltu T2, T1, 25
    and T3, T3, T2
pps_range:
    and r5, r5, 31
    shl r5, r5, PPS_CHROMA_SHIFT
    or PPSF, PPSF, r5
    and r6, r6, 31
    shl r6, r6, PPS_CHROMA_SHIFT + 5
    or PPSF, PPSF, r6
pps_overrun:
    eou T1
    sltu T1, T1, 2          # no read past the end
    and T3, T3, T1
    mov r0, T3 ; bnz pps_save
pps_syntax_error:
    mov PPSF, PPS_MISSING
pps_save:
    min r0, T4, 4 ; disp pps_store
pps_store:
    mov PPS0, PPSF ; jump pps_done
    mov PPS1, PPSF ; jump pps_done
    mov PPS2, PPSF ; jump pps_done
    mov PPS3, PPSF ; jump pps_done
pps_done:
    seq r0, PPSF, PPS_MISSING ; bnz unit_syntax_error
    slt r0, PPSF, 0 ; bnz unit_unsupported
    jump unit_end
pps_unsupported:
    mov T3, 1
    mov PPSF, PPS_UNSUPPORTED ; jump pps_overrun
pps_load:
    mov PPSF, PPS0 ; jump slice_frame
    mov PPSF, PPS1 ; jump slice_frame
    mov PPSF, PPS2 ; jump slice_frame
    mov PPSF, PPS3 ; jump slice_frame
    jump unit_unsupported   # identifiers above 3

# SLICE HEADER
slice:
    ue T3                   # first_mb_in_slice
    ue T2                   # slice_type
    sltu r0, T2, 5 ; bnz slice_type_known
    sub T2, T2, 5
    sltu r0, T2, 5 ; bz unit_syntax_error
slice_type_known:
    seq r0, T2, 2 ; bnz slice_type_ok
    mov r0, T2 ; bnz unit_unsupported  # B, SP and SI
slice_type_ok:
    ue T1                   # pic_parameter_set_id
    shl PAR_MID, T1, 29
    min r0, T1, 4 ; disp pps_load
# The block keeps one SPS, so a slice whose PPS names another identifier finds none.
slice_frame:
    slt r0, PPSF, 0 ; bnz slice_pps_bad
    seq r0, SPS, SPS_MISSING ; bnz unit_syntax_error
    xor T1, PPSF, SPS
    shr T1, T1, PPS_SPS_SHIFT
    and T1, T1, 31 ; bnz unit_syntax_error
    slt r0, SPS, 0 ; bnz unit_unsupported
    and T1, SPS, 31
    mov PAR_LOW, 0
    loop T1, slice_frame_num
    getu T4, 1
    shl PAR_LOW, PAR_LOW, 1
slice_frame_num:
    or PAR_LOW, PAR_LOW, T4
    and T1, NAL, 31
    seq r0, T1, 5 ; bz slice_poc
    shl T1, T1, 31          # IDR
    or PAR_MID, PAR_MID, T1
    ue T1                   # idr_pic_id
    shl T1, T1, 16
    shr PAR_LOW, T1, 16
slice_poc:
    and r0, SPS, SPS_POC_LSB ; bz slice_poc1
    shr T1, SPS, SPS_POC_SHIFT
    and T1, T1, 31
    mov POC, 0
    loop T1, slice_poc_lsb
    getu T4, 1
    shl POC, POC, 1
slice_poc_lsb:
    or POC, POC, T4
    shl POC, POC, 16
    or PAR_LOW, PAR_LOW, POC
    and r0, PPSF, PPS_BOTTOM_POC ; bz slice_redundant
    se r0                   # delta_pic_order_cnt_bottom
    jump slice_redundant
slice_poc1:
    and r0, SPS, SPS_POC_DELTA ; bz slice_redundant
    se r0                   # delta_pic_order_cnt[0]
    and r0, PPSF, PPS_BOTTOM_POC ; bz slice_redundant
    se r0                   # delta_pic_order_cnt[1]
slice_redundant:
    and r0, PPSF, PPS_REDUNDANT ; bz slice_refs
    ue r0 ; bnz unit_unsupported        # redundant_pic_cnt
slice_refs:
    shr REFMAX, PPSF, PPS_REF_SHIFT
    and REFMAX, REFMAX, 31
    mov r0, T2 ; bnz slice_marking
    getu r0, 1 ; bz slice_modification
    ue REFMAX               # num_ref_idx_l0_active_minus1
    sltu r0, REFMAX, 32 ; bz unit_syntax_error
slice_modification:
    getu r0, 1 ; bnz unit_unsupported   # ref_pic_list_modification_flag_l0
slice_weights:
    and r0, PPSF, PPS_WEIGHTED ; bz slice_marking
    ue r0                   # luma_log2_weight_denom
    ue r0                   # chroma_log2_weight_denom
    add T1, REFMAX, 1
    loop T1, slice_weight_end
    getu r0, 1 ; bz slice_weight_chroma
    se r0
    se r0
slice_weight_chroma:
    getu r0, 1 ; bz slice_weight_end
    se r0
    se r0
    se r0
    se r0
slice_weight_end:
    nop
slice_marking:
    add NUM_REF, REFMAX, 1
    and r0, NAL, 0x60 ; bz slice_qp
    and T1, NAL, 31
    seq r0, T1, 5 ; bz slice_adaptive
    getu T1, 1              # no_output_of_prior_pics_flag
    or PAR_MID, PAR_MID, T1
    getu r0, 1 ; bnz unit_unsupported   # long_term_reference_flag
    jump slice_qp
slice_adaptive:
    getu r0, 1 ; bnz unit_unsupported   # adaptive_ref_pic_marking_mode_flag
slice_qp:
    se T1                   # slice_qp_delta
    shr QP, PPSF, PPS_QP_SHIFT
    and QP, QP, 63
    add QP, QP, T1
    sltu r0, QP, 52 ; bz unit_syntax_error
    mov PAR_HIGH, 0
    and r0, PPSF, PPS_DEBLOCKING ; bz slice_checks
    ue T1                   # disable_deblocking_filter_idc
    sltu r0, T1, 3 ; bz unit_syntax_error
    shl PAR_HIGH, T1, 20
    seq r0, T1, 1 ; bnz slice_checks
    se T1                   # slice_alpha_c0_offset_div2
    se T4                   # slice_beta_offset_div2
    add POC, T1, 6
    sltu r0, POC, 13 ; bz unit_syntax_error
    add POC, T4, 6
    sltu r0, POC, 13 ; bz unit_syntax_error
    and T1, T1, 15
    shl T1, T1, 24
    or PAR_MID, PAR_MID, T1
    and T4, T4, 15
    shl T4, T4, 20
    or PAR_MID, PAR_MID, T4

# HEADER CHECKS IN THE MODEL'S ORDER
slice_checks:
    eou T1
    and r0, T1, 2 ; bnz unit_syntax_error
    mov r0, T2 ; bnz slice_first
    sltu r0, REFMAX, 16 ; bz unit_unsupported   # more than 16 reference pictures
    and r0, PPSF, PPS_WEIGHTED ; bnz unit_unsupported
slice_first:
    sltu r0, T3, TOTAL ; bz unit_syntax_error
    sub LEFT, TOTAL, T3

# FIRST MACROBLOCK BY REPEATED SUBTRACTION
slice_position:
    mov MB_X, T3
    mov MB_Y, 0
slice_row:
    sub T1, MB_X, PIC_W ; bneg slice_row_done
    mov MB_X, T1
    add MB_Y, MB_Y, 1 ; jump slice_row
slice_row_done:
    shl T1, MB_Y, 16
    or SLICE_XY, T1, MB_X
    and MODE, PPSF, PPS_CONSTRAINED
    shl MODE, MODE, 4
    or MODE, MODE, MODE_H264_420

# PARAMETER RECORD
    li T1, 0x3FE00
    and T1, SPS, T1         # pic_height_in_map_units_minus1
    or PAR_HIGH, PAR_HIGH, T1
    sub T1, PIC_W, 1
    or PAR_HIGH, PAR_HIGH, T1
    and T1, NAL, 0x60       # nal_ref_idc
    shl T1, T1, 17
    or PAR_HIGH, PAR_HIGH, T1
    add T1, T2, 1           # intra and the format
    shl T1, T1, 24
    or PAR_HIGH, PAR_HIGH, T1
    li T1, 0xFFC00          # both chroma offsets
    and T1, PPSF, T1
    or PAR_MID, PAR_MID, T1
    and T1, PPSF, PPS_CONSTRAINED
    shl T1, T1, 24
    or PAR_MID, PAR_MID, T1
    and T1, SPS, 31         # log2_max_frame_num
    sub T1, T1, 4
    shl T1, T1, 6
    or PAR_MID, PAR_MID, T1
    shl T1, MAX_REFS, 1
    or PAR_MID, PAR_MID, T1
    mov r0, T2 ; bnz slice_record
    and T1, REFMAX, 3
    shl T1, T1, 18
    or PAR_HIGH, PAR_HIGH, T1
    shr T1, REFMAX, 2
    shl T1, T1, 26
    or PAR_HIGH, PAR_HIGH, T1
slice_record:
    record PAR_HIGH, PAR_MID, PAR_LOW, param, last
    mov r0, T2 ; bz p_slice
    or MODE, MODE, MODE_INTRA
    shr LEFT, SPS, SPS_HEIGHT_SHIFT
    and LEFT, LEFT, 511
    sub LEFT, LEFT, MB_Y

# I SLICE DATA
# I_NxN is the peak workload. It falls through every branch, so its only bubbles are the loop branch's.
i_mb:
    mbstart
    ue MB_TYPE ; bnz i_other
    imodes
    ue CHROMA_PRED
    me CBP, intra ; bz i_uncoded
    qp_delta i_qp_wrap
i_resid:
    resid
    mbend modes|coded
i_next:
    add MB_X, MB_X, 1
    seq r0, MB_X, PIC_W ; bnz i_row
i_more:
    more T1 ; bnz i_mb
    jump unit_end
# An I slice counts rows in LEFT, so that the address test costs nothing inside a row.
i_row:
    mov MB_X, 0
    add MB_Y, MB_Y, 1
    more T1 ; bz unit_end
    sub LEFT, LEFT, 1 ; bneg unit_syntax_error
    jump i_mb
i_qp_wrap:
    qp_wrap i_resid
i_uncoded:
    mbend modes|coded ; jump i_next

# I_16x16 AND UNSUPPORTED TYPES OF AN I SLICE
i_other:
    mov T1, MB_TYPE ; jump intra16
intra16_i_done:
    jump i_next

# I_16x16 with T1 holding the I-slice mb_type and T2 the slice type for the return
intra16:
    sltu r0, T1, 25 ; bz intra16_pcm
    sub T1, T1, 1
    shr T3, T1, 2           # 0..5
    sltu T4, T3, 3
    sub T4, T4, 1           # -1 when the luma blocks are coded
    and T1, T4, 3
    sub T3, T3, T1          # chroma pattern
    shl T3, T3, 4
    and T4, T4, 15
    or CBP, T3, T4
    ue CHROMA_PRED
    qp_delta intra16_qp_wrap
intra16_resid:
    resid i16
    mbend coded
    mov r0, T2 ; bnz intra16_i_done
    jump p_done
intra16_qp_wrap:
    qp_wrap intra16_resid
intra16_pcm:
    seq r0, T1, 25 ; bz syntax_error

# I_PCM: mb_type 25 of an I slice or 30 of a P slice, QP_Y unchanged
pcm_mb:
    mov CBP, 0
    mov CHROMA_PRED, 0
    pcm
    mbend pcm|coded
    mov r0, T2 ; bnz intra16_i_done
    jump p_done
syntax_error:
    and MODE, MODE, NOT_INTRA
    sltu r0, MB_TYPE, 64 ; bnz syntax_error_send
    mov MB_TYPE, 63
syntax_error_send:
    mov CBP, 0
    mov CHROMA_PRED, 0
    mbend syntax_error ; jump unit_end

# P SLICE DATA
# P_L0_16x16 falls through every branch, and the macroblock step is spread over the waits: the
# row-end test fills the cycle in which MVD waits for its fields, and the mask is applied at the
# loop head. One loop serves a single reference picture, which has no ref_idx_l0, and one serves
# more. Every other macroblock type returns through p_done.
p_slice:
    or MODE, MODE, MODE_P
    sub LAST_X, PIC_W, 1
    mov REF0, 0
    jump p_mb

p_step:
    and MB_X, MB_X, T4
p_mb:
    ue SKIPRUN ; bnz p_skip
p_coded:
    sub LEFT, LEFT, 1 ; bneg unit_syntax_error
    mbstart
    ue MB_TYPE ; bnz p_other
    mov r0, REFMAX ; bnz p_ref
p_vector:
    se MVX0
    se MVY0
    seq T4, MB_X, LAST_X
    mvd REF0, MVX0, MVY0, whole
    me CBP, inter ; bnz p_resid
    mbend vectors|coded
p_next:
    add MB_Y, MB_Y, T4
    sub T4, T4, 1
    add MB_X, MB_X, 1
    more r0 ; bnz p_step
    and MB_X, MB_X, T4 ; jump unit_end
p_resid:
    qp_delta p_resid_wrap
p_resid_coded:
    resid
    mbend vectors|coded ; jump p_next
p_resid_wrap:
    qp_wrap p_resid_coded
p_ref:
    te REF0, REFMAX
    sltu r0, REFMAX, REF0 ; bnz syntax_error
    jump p_vector

# SKIPPED MACROBLOCKS
p_skip:
    eou T1
    and r0, T1, 2 ; bnz unit_end
    sltu r0, LEFT, SKIPRUN ; bnz unit_syntax_error
    sub LEFT, LEFT, SKIPRUN
    mov MB_TYPE, 0
    mov CBP, 0
    mov CHROMA_PRED, 0
    and MODE, MODE, NOT_INTRA
    loop SKIPRUN, p_skip_end
    mbstart
    mvskip
    mbend skipped|vectors
    add MB_X, MB_X, 1
    seq T1, MB_X, PIC_W
    add MB_Y, MB_Y, T1
    sub T1, T1, 1
p_skip_end:
    and MB_X, MB_X, T1
    more r0 ; bz unit_end
    jump p_coded

# OTHER MACROBLOCK TYPES OF A P SLICE
p_other:
    sub T1, MB_TYPE, 5
    sltu r0, MB_TYPE, 6 ; bz p_intra
    sub r0, MB_TYPE, 1 ; disp p_types
p_types:
    and MODE, MODE, NOT_INTRA ; jump p_16x8      # 1 P_L0_L0_16x8
    and MODE, MODE, NOT_INTRA ; jump p_8x16      # 2 P_L0_L0_8x16
    and MODE, MODE, NOT_INTRA ; jump p_8x8       # 3 P_8x8
    and MODE, MODE, NOT_INTRA ; jump p_8x8       # 4 P_8x8ref0
    or MODE, MODE, MODE_INTRA ; jump p_inxn      # 5 I_NxN
p_intra:
    sltu r0, T1, 26 ; bz syntax_error
    or MODE, MODE, MODE_INTRA ; jump intra16

p_inxn:
    imodes
    ue CHROMA_PRED
    me CBP, intra ; bz p_inxn_end
    qp_delta p_inxn_qp_wrap
p_inxn_resid:
    resid
p_inxn_end:
    mbend modes|coded ; jump p_done
p_inxn_qp_wrap:
    qp_wrap p_inxn_resid

p_16x8:
    two_refs p_16x8_mvd
p_16x8_mvd:
    se MVX0
    se MVY0
    se MVX1
    se MVY1
    mvd REF0, MVX0, MVY0, 16x8, 0
    mvd REF1, MVX1, MVY1, 16x8, 1 ; jump p_inter_residual

p_8x16:
    two_refs p_8x16_mvd
p_8x16_mvd:
    se MVX0
    se MVY0
    se MVX1
    se MVY1
    mvd REF0, MVX0, MVY0, 8x16, 0
    mvd REF1, MVX1, MVY1, 8x16, 1

p_inter_residual:
    me CBP, inter ; bz p_inter_end
    qp_delta p_inter_qp_wrap
p_inter_resid:
    resid
p_inter_end:
    mbend vectors|coded
p_done:
    and MODE, MODE, NOT_INTRA
    mov CHROMA_PRED, 0
    advance
    more r0 ; bnz p_mb
    jump unit_end
p_inter_qp_wrap:
    qp_wrap p_inter_resid

# P_8X8 AND P_8X8REF0
# The four sub_mb_type values come first, then the four ref_idx_l0 values unless the type is P_8x8ref0,
# then the vectors quadrant by quadrant. One test of all four types suffices, since every type below 4
# leaves bits 31:2 of their OR clear.
p_8x8:
    ue SUB0
    ue SUB1
    ue SUB2
    ue SUB3
    or T1, SUB0, SUB1
    or T1, T1, SUB2
    or T1, T1, SUB3
    sltu r0, T1, 4 ; bz syntax_error
    mov REFS, 0
    seq r0, MB_TYPE, 4 ; bnz p_8x8_q0
    mov r0, REFMAX ; bz p_8x8_q0
    te REFS, REFMAX
    sltu r0, REFMAX, REFS ; bnz syntax_error
    quadrant_ref 4
    quadrant_ref 8
    quadrant_ref 12
p_8x8_q0:
    quadrant 0, SUB0, p_8x8_q1
p_8x8_q1:
    shr REFS, REFS, 4
    quadrant 1, SUB1, p_8x8_q2
p_8x8_q2:
    shr REFS, REFS, 4
    quadrant 2, SUB2, p_8x8_q3
p_8x8_q3:
    shr REFS, REFS, 4
    quadrant 3, SUB3, p_inter_residual
