Stream and result formats
=========================

Input stream
------------

The stream port carries one unit at a time, and ``s_axis_tlast`` marks the last beat of each unit. A unit is an
H.264 NAL unit (its header byte first, emulation prevention bytes already removed, so the payload is RBSP) or
an MPEG-2 start code with the data that follows it up to the next start code that is not an extension or user
data start code (a sequence header with its extensions and user data, a picture header with its extensions,
or one slice), so those two stay in the unit of the header that they follow. Byte 0 of a beat is
``s_axis_tdata[7:0]`` and comes first in the bitstream, and the most significant bit of each byte comes first.
``s_axis_tkeep`` is all ones except on a ``tlast`` beat, where it is contiguous from byte 0. Bits past the
last kept byte of a ``tlast`` beat are end of data.

A field never reads across the end of a unit. Bits read past the end of data are zero, and a field that
reads them is an overrun of the unit (a peek that looks past the end is not). The results show an overrun in
one way for both formats:

- In a slice, the macroblock during which the first overrun occurs sends its header record alone, with status
  2 and no coefficient beats, no further macroblock of the unit is sent, and the unit-end record follows with
  status 2.
- A header unit (an MPEG-2 sequence header or picture unit, an H.264 SPS or PPS) or a slice header that
  overruns sends only its unit-end record, with status 2. The MPEG-2 quantiser matrix records are the one
  exception (see Quantiser matrix record).

The status is 2 also when a value read past the end is outside the support, which alone would give status 1.

Coefficient beats
-----------------

Every macroblock that is not skipped drains its whole block store half as 128-bit beats on
``m_axis_coef_``. Coefficient ``k`` of beat ``j`` is ``tdata[16*k+15:16*k]`` and is the coefficient with
index ``8*j+k`` in macroblock order, as a 16-bit two's complement value. ``tlast`` is set on the last beat of
each macroblock. Skipped macroblocks send no beats.

.. list-table:: Beats per coded macroblock
   :header-rows: 1

   * - chroma format
     - MPEG-2 blocks
     - H.264 4x4 blocks
     - coefficients
     - beats
   * - 4:2:0
     - 6
     - 24
     - 384
     - 48
   * - 4:2:2
     - 8
     - not supported
     - 512
     - 64
   * - 4:4:4
     - 12
     - not supported
     - 768
     - 96

Macroblock order in H.264 (4:2:0) is the sixteen luma 4x4 blocks in decoding order (``luma4x4BlkIdx`` 0 to
15) at indices ``16*blk``, then the four Cb blocks (indices 256 to 319) and the four Cr blocks (320 to 383), in
decoding order. Within a block the coefficients are in zig-zag scan order, as decoded, with no inverse scan.

- Intra 16x16 macroblocks: ``Intra16x16DCLevel[i]`` is placed at position 0 of luma block ``i`` (``i`` is the
  DC scan index, not a raster position), and ``Intra16x16ACLevel`` of each block at positions 1 to 15.
- Chroma: ``ChromaDCLevel[c][i]`` is placed at position 0 of chroma block ``i`` of component ``c``, and
  ``ChromaACLevel`` at positions 1 to 15.
- Other luma blocks use positions 0 to 15.
- A block that is not coded drains as zeros.

Macroblock order in MPEG-2 is blocks 0 to 5 (4:2:0), 0 to 7 (4:2:2) or 0 to 11 (4:4:4) in the standard's
block order, 64 coefficients each, in scan order as decoded (``QFS[n]``, no inverse scan). For intra blocks,
position 0 holds the reconstructed DC value ``dc_dct_pred + dct_diff`` of that component, with the predictor
reset to ``1 << (intra_dc_precision + 7)`` at the start of each slice, after a non-intra macroblock and after
a skipped macroblock. Escape levels are 12-bit signed values, sign-extended.

Records
-------

Records are 96-bit words on ``m_axis_rec_``. Bits ``[95:92]`` give the kind. Each slice sends a parameter record
ahead of its first macroblock. Each macroblock sends a header record, then its intra mode record or its motion
vector records, and ``tlast`` is set on its last record. An MPEG-2 unit that loads a quantiser matrix sends
quantiser matrix records. Each unit ends with a unit-end record, also with ``tlast``. Unused bits are zero.

.. list-table:: Header record (kind 1)
   :header-rows: 1

   * - bits
     - field
   * - 91:83
     - ``mb_x``, macroblock column
   * - 82:74
     - ``mb_y``, macroblock row
   * - 73
     - format: 0 MPEG-2, 1 H.264
   * - 72
     - skipped
   * - 71
     - intra
   * - 70:65
     - H.264: ``mb_type`` as decoded for the slice type (a skipped macroblock has 0). MPEG-2: ``[70]``
       ``dct_type`` (0 when the macroblock has none), ``[69:65]`` the flags of ``macroblock_type`` as quant,
       motion_forward, motion_backward, pattern, intra (bit 69 is quant)
   * - 64:59
     - H.264: ``QP_Y`` after ``mb_qp_delta``. MPEG-2: ``quantiser_scale_code``
   * - 58:47
     - coded block pattern. H.264: ``coded_block_pattern`` in ``[52:47]``. MPEG-2: the block mask with block 0
       in bit 47 (all blocks for intra)
   * - 46:45
     - status: 0 decoded, 1 unsupported syntax, 2 syntax error
   * - 44:43
     - H.264 ``intra_chroma_pred_mode`` (intra macroblocks), otherwise 0
   * - 42:0
     - zero

A skipped MPEG-2 macroblock has ``dct_type`` and the flags 0, the current ``quantiser_scale_code`` and block
mask 0.

.. list-table:: Intra mode record (kind 2, H.264 Intra 4x4 only)
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - ``Intra4x4PredMode`` of luma block ``b`` in ``[4*b+3:4*b]``, blocks in decoding order

.. list-table:: Motion vector record (kind 3)
   :header-rows: 1

   * - bits
     - field
   * - 91:88
     - partition index: 0 for 16x16 and the upper 16x8 partition, 1 for the lower
   * - 87:84
     - reference index (H.264 ``ref_idx_l0``; 0 for MPEG-2)
   * - 83:68
     - horizontal component, signed 16 bits (H.264 quarter samples, MPEG-2 half samples)
   * - 67:52
     - vertical component, signed 16 bits

An H.264 P macroblock sends one vector record per partition (P_Skip and P_L0_16x16 one, P_L0_L0_16x8 two).
An MPEG-2 macroblock in a P picture that is not intra sends one vector record: the reconstructed forward
vector, or zero when ``motion_forward`` is clear or the macroblock is skipped.

.. list-table:: Unit-end record (kind 15)
   :header-rows: 1

   * - bits
     - field
   * - 79:48
     - the unit's first 32 bits as they appear in the stream, first bit in bit 79 (zeros past its end)
   * - 47:46
     - status of the unit: 0 decoded, 1 unsupported syntax met, 2 syntax error met
   * - 15:0
     - number of macroblocks decoded in the unit, skipped ones included, modulo 65,536 (a legal 8K slice
       holds up to 129,600 macroblocks)

Parameter record (kind 4)
-------------------------

Each slice sends one parameter record once its slice header has been parsed, ahead of the header record of its
first macroblock. The record carries the picture, slice and parameter-set values that inverse scan, inverse
quantization, reconstruction and the deblocking filter need and that the macroblock records do not carry. It
is a group of its own, so ``tlast`` is set. A slice whose header ends in unsupported syntax or a syntax error
sends no parameter record, only its unit-end record.

.. list-table:: Parameter record, both formats
   :header-rows: 1

   * - bits
     - field
   * - 91:90
     - zero
   * - 89
     - intra: 1 for an H.264 I slice or an MPEG-2 I picture
   * - 88
     - format: 0 MPEG-2, 1 H.264

.. list-table:: Parameter record, MPEG-2
   :header-rows: 1

   * - bits
     - field
   * - 87:74
     - zero
   * - 73:72
     - ``intra_dc_precision``
   * - 71:70
     - ``picture_structure`` (3, frame picture)
   * - 69
     - ``top_field_first``
   * - 68
     - ``frame_pred_frame_dct``
   * - 67
     - ``concealment_motion_vectors`` (0)
   * - 66
     - ``q_scale_type``
   * - 65
     - ``intra_vlc_format``
   * - 64
     - ``alternate_scan``
   * - 63:42
     - zero
   * - 41:32
     - picture width in macroblocks, ``(horizontal_size + 15) / 16``
   * - 31:26
     - zero
   * - 25:16
     - picture height in macroblocks, ``(vertical_size + 15) / 16`` when ``progressive_sequence`` is 1,
       else ``2 * ((vertical_size + 31) / 32)``
   * - 15:3
     - zero
   * - 2:1
     - ``chroma_format`` (1 4:2:0, 2 4:2:2, 3 4:4:4)
   * - 0
     - ``vertical_size`` is at most 2800, so the slices carry no ``slice_vertical_position_extension``

Bits 64 to 73 are the picture coding extension's fields from ``intra_dc_precision`` to ``alternate_scan``, in
the order of the stream, and bit 89 gives the picture type (I or P). The record is the same for every slice of
a picture. With the header record it gives what inverse scan and inverse quantization need:

- ``alternate_scan`` selects the scan that maps the coefficients, which leave in scan order, to raster order.
- ``q_scale_type`` maps each macroblock's ``quantiser_scale_code`` to ``quantiser_scale``.
- ``intra_dc_precision`` gives the multiplier of the intra DC value, which leaves already predicted.
- The quantiser matrices come from the quantiser matrix records below.
- ``dct_type`` is in the header record of each macroblock, as it changes from one macroblock to the next.

The sizes are in macroblocks, with the extensions' upper bits included, as reconstruction works on whole
macroblocks. Cropping to ``horizontal_size`` and ``vertical_size`` is a display matter and is not sent.
Values that the block uses itself are not sent. ``f_code`` is spent on the vectors, which leave reconstructed
in half samples, and ``frame_motion_type`` is frame-based in every supported picture. The picture header's
``full_pel_forward_vector`` and ``forward_f_code`` are not read, since an MPEG-2 stream holds them at 0 and 7
and ``f_code[0][0]`` and ``f_code[0][1]`` of the picture coding extension take their place.

.. list-table:: Parameter record, H.264
   :header-rows: 1

   * - bits
     - field
   * - 87:86
     - ``nal_ref_idc``
   * - 85:84
     - ``disable_deblocking_filter_idc`` (0 when ``deblocking_filter_control_present_flag`` is 0)
   * - 83:82
     - ``num_ref_idx_l0_active_minus1`` of a P slice, after the slice header's override. 0 in an I slice
   * - 81:73
     - ``pic_height_in_map_units_minus1``, which is the height in macroblocks less one for frame coding
   * - 72:64
     - ``pic_width_in_mbs_minus1``
   * - 63
     - IDR picture (``nal_unit_type`` 5)
   * - 62:61
     - ``pic_parameter_set_id``
   * - 60
     - ``constrained_intra_pred_flag``
   * - 59:56
     - ``slice_alpha_c0_offset_div2``, signed (0 when absent)
   * - 55:52
     - ``slice_beta_offset_div2``, signed (0 when absent)
   * - 51:47
     - ``second_chroma_qp_index_offset``, signed. Equal to ``chroma_qp_index_offset`` when the picture
       parameter set ends before it
   * - 46:42
     - ``chroma_qp_index_offset``, signed
   * - 41:38
     - ``log2_max_frame_num_minus4``
   * - 37:33
     - ``max_num_ref_frames``
   * - 32
     - ``no_output_of_prior_pics_flag`` of an IDR slice, otherwise 0
   * - 31:16
     - ``pic_order_cnt_lsb`` (0 when ``pic_order_cnt_type`` is 1 or 2)
   * - 15:0
     - ``frame_num``, except in an IDR slice, where ``frame_num`` is 0 and the field holds ``idr_pic_id``

Values outside the standard's ranges are syntax errors (status 2): ``chroma_qp_index_offset`` and
``second_chroma_qp_index_offset`` outside -12 to 12 in the picture parameter set, and
``disable_deblocking_filter_idc`` above 2, ``slice_alpha_c0_offset_div2`` or ``slice_beta_offset_div2``
outside -6 to 6 in the slice header. So every field fits its width.

H.264 inverse quantization uses flat scaling matrices only (``Flat_4x4_16``), with ``QP_Y`` from the header
record and ``QP_C`` from the two chroma offsets above. Explicit weighted prediction is not supported, so the
reconstruction applies the default weighted sample prediction. Both are enforced as unsupported syntax (see
below).

The block does not keep the decoded picture buffer. The records support the standard's default reference
handling: the initial ``RefPicList0`` in descending ``FrameNumWrap`` order and the sliding window, for which the record
carries ``frame_num``, ``MaxFrameNum``, ``max_num_ref_frames``, ``nal_ref_idc`` and the IDR flags. Reference list
modification, memory management operations, long-term references and gaps in ``frame_num`` are unsupported
(see below). The POC fields ``delta_pic_order_cnt_bottom`` and ``delta_pic_order_cnt[ ]``, ``pic_order_cnt_type``
and ``log2_max_pic_order_cnt_lsb`` are not sent, so output order is not derived from the records. The values in
bits 0 to 31, 61 to 63 and 86 to 87 are those of the standard's test for the first slice of a new picture,
except for those POC fields, so pictures that differ only in them are not told apart by the records.

Quantiser matrix record (kind 5)
--------------------------------

An MPEG-2 unit that loads a quantiser matrix sends it as eight quantiser matrix records, ahead of its
unit-end record. Matrices are loaded by the sequence header and by a quant matrix extension in a picture unit.
Each record is a group of its own, so ``tlast`` is set.

.. list-table:: Quantiser matrix record (kind 5)
   :header-rows: 1

   * - bits
     - field
   * - 91:72
     - zero
   * - 71:68
     - the matrices that the values replace: bit 68 ``intra_quantiser_matrix``, 69
       ``non_intra_quantiser_matrix``, 70 ``chroma_intra_quantiser_matrix``, 71
       ``chroma_non_intra_quantiser_matrix``
   * - 67:64
     - part ``p``, 0 to 7
   * - 63:0
     - values ``8p`` to ``8p + 7`` of the matrix in the order of the stream, value ``8p + k`` in bits
       ``[63-8k:56-8k]``

The values are in the order in which the stream sends them, which is the zig-zag scan whatever
``alternate_scan`` is. They are sent as read, so a value of 0 or a first intra value other than 8 is not
checked. The records of one matrix are sent in the order of their parts, and the matrices in the order of the
syntax.

Loading ``intra_quantiser_matrix`` also replaces ``chroma_intra_quantiser_matrix``, and loading
``non_intra_quantiser_matrix`` also replaces ``chroma_non_intra_quantiser_matrix``, so those records have bits
68 and 70, or 69 and 71, set. The chroma matrices of a quant matrix extension replace only themselves.

The records of a unit take effect at its unit-end record unless that record has status 2, so the receiver
holds them until then. A matrix is sent as it is read. A unit that overruns sends it with 0 for the values
past its end, and its status 2 voids it. An unsupported picture (a B picture, for example) still reads its
quant matrix extension and sends its matrices, which take effect with its status 1, because the stream's
later pictures use them. A picture unit with status 2 may have lost a matrix, so it also drops the sequence
(see MPEG-2 header state). A sequence header unit that ends with status 0 sets every matrix that its records
do not replace to the standard's default (the default intra matrix, and 16 throughout for the non-intra
matrices). A quant matrix extension leaves every matrix that it does not load as it was. Until the first
sequence header there are no matrices, and no slice is decoded.

Unsupported syntax
------------------

H.264 support covers CAVLC (``entropy_coding_mode_flag`` = 0), 4:2:0, frame macroblocks, I and P slices,
``transform_8x8_mode_flag`` = 0, up to four reference pictures, and the macroblock types I_NxN (4x4 only),
I_16x16, P_L0_16x16, P_L0_L0_16x8 and P_Skip. Any other macroblock type (P_L0_L0_8x16, P_8x8, P_8x8ref0,
I_PCM) sends its header record with status 1, and the rest of the unit is discarded, followed by the unit-end
record with status 1.

H.264 parameter sets outside this support end with status 1 where the field is read: an SPS with
``chroma_format_idc`` other than 1 (monochrome included), a bit depth above 8,
``qpprime_y_zero_transform_bypass_flag``, ``seq_scaling_matrix_present_flag``,
``gaps_in_frame_num_value_allowed_flag``, ``frame_mbs_only_flag`` 0, or more than 512 macroblock columns or
rows, and a PPS with ``entropy_coding_mode_flag``, slice groups, ``transform_8x8_mode_flag`` or
``pic_scaling_matrix_present_flag``. A slice ends with status 1, with no parameter record, when its type is B,
SP or SI, when it sets ``ref_pic_list_modification_flag_l0``, ``adaptive_ref_pic_marking_mode_flag`` or
``long_term_reference_flag``, or when ``redundant_pic_cnt`` is not 0. A P slice with more than four active
reference pictures, or on a PPS with ``weighted_pred_flag`` set, is parsed to the end of its header and then
ends with status 1.

The block keeps one SPS (the last one received) and the PPS with identifiers 0 to 3. After any reset of the
switched domain none is kept, so the stream must repeat every parameter set that later slices use. An SPS or
PPS that ends with status 1 leaves its identifier with an unsupported set, and one that ends with status 2
with a missing set, also when the value that made it unsupported was read past its end. A slice on an
unsupported set ends with status 1, and one on a missing set, or on a PPS whose SPS identifier is not the kept
one's, ends with status 2. Neither sends a parameter record.

MPEG-2 support covers I and P frame pictures with frame prediction (``frame_pred_frame_dct`` may be 0 or 1),
no concealment motion vectors, 4:2:0, 4:2:2 and 4:4:4, and pictures of up to 8,192 samples (512 macroblocks)
each way. These end their unit with status 1:

- a sequence header without a sequence extension (MPEG-1), with a size above 8,192, or with an extension of
  identifier 3 or above (quant matrix, copyright, sequence scalable and later ones) in its unit;
- a picture other than I or P, a field picture, or one with concealment motion vectors (its matrices are
  still sent);
- a start code that is not a picture, slice, sequence header, group of pictures, user data or sequence end;
- a macroblock with a ``frame_motion_type`` other than frame-based, which sends its header record with status
  1 and ends the slice.

Motion vector components are kept at 16 bits throughout, so every vector that H.264 levels 6 to 6.2 allow is
carried exactly.

H.264 syntax errors
-------------------

These H.264 faults end their unit with status 2. A fault in a header unit or a slice header sends only the
unit-end record. A fault inside a macroblock sends that macroblock's header record with status 2, ``mb_type``
as decoded (63 for a value above 63), ``QP_Y`` before ``mb_qp_delta``, the intra flag and the other fields
zero, and no further macroblock of the unit.

.. list-table::
   :header-rows: 1

   * - where
     - fault
   * - NAL header
     - ``forbidden_zero_bit`` set
   * - SPS
     - ``seq_parameter_set_id`` above 31 (the kept SPS stays), ``log2_max_frame_num_minus4`` or
       ``log2_max_pic_order_cnt_lsb_minus4`` above 12, ``pic_order_cnt_type`` above 2,
       ``num_ref_frames_in_pic_order_cnt_cycle`` above 255, ``max_num_ref_frames`` above 16
   * - PPS
     - ``pic_parameter_set_id`` above 255, ``seq_parameter_set_id`` above 31, more than 32 references,
       ``pic_init_qp`` outside 0 to 51, a chroma QP offset outside -12 to 12
   * - slice header
     - ``slice_type`` above 9, a missing parameter set, ``num_ref_idx_l0_active_minus1`` above 31, ``SliceQPY``
       outside 0 to 51, the deblocking fields above, ``first_mb_in_slice`` beyond the picture
   * - macroblock
     - ``mb_type`` beyond the slice type's range, ``ref_idx_l0`` above ``num_ref_idx_l0_active_minus1``
   * - residual
     - a ``coeff_token``, ``total_zeros`` or ``run_before`` code that its table lacks, ``TotalCoeff`` or
       ``TotalCoeff + total_zeros`` beyond the block, ``run_before`` above the zeros left, a ``level_prefix``
       of 20 or more, a ``level_prefix`` of 19 with a level outside -32,768 to 32,767 (release 1.0: a
       ``level_prefix`` of 18 or more)

A residual fault is found by the block as it reads the code, like a read past the end of the unit. The
macroblock sends its header record alone with status 2, with the fields of a decoded macroblock (``QP_Y``
after ``mb_qp_delta``, the coded block pattern and the chroma prediction mode as read), no further macroblock
of the unit is sent, and the unit-end record follows with status 2. From release 1.1 the block decodes every
level of an 8-bit stream, -32,768 to 32,767, with a ``level_prefix`` of up to 19. A code of prefix 18 or 19
costs the block one more cycle. Release 1.0 decodes a ``level_prefix`` of up to 17 (levels up to 14,816 in
magnitude) and takes one of 18 or more as a fault.

An ``mb_skip_run`` that passes the end of the picture sends no skipped macroblock, since the whole run is
tested against the macroblocks left before the first of them starts, and a coded macroblock beyond the end
of the picture sends no record. In both cases the unit-end record follows with status 2. An ``mb_skip_run``
that reads past the end of the unit sends no skipped macroblock either.

Some codes are taken as the block decodes them, with no fault. An Exp-Golomb prefix of 31 zeros or more is
taken as 31 zeros followed by a 32-bit code, so it gives a large value (``ue`` 0xFFFFFFFF for an all-zero
code, ``se`` 0) that the range checks above then meet. A ``coded_block_pattern`` code number above 47 gives
pattern 0. ``intra_chroma_pred_mode`` above 3 is sent as its two low bits. ``mb_qp_delta`` is not checked
either: ``QP_Y + mb_qp_delta`` outside 0 to 51 is brought back by one step of 52, which is exact for every
delta from -26 to 25, and the header carries the six low bits of the result. A ``level_prefix`` above 15 is
decoded in every profile, although the standard allows it only in profiles other than 66, 77 and 88.

MPEG-2 header state
-------------------

The block keeps one sequence and one picture. A sequence header unit drops both when it starts and keeps the
sequence only if it ends with status 0. A picture unit drops the picture when it starts and keeps it only if
it ends with status 0. A picture unit that ends with status 2 drops the sequence as well, because it may have
lost a matrix. After any reset of the switched domain neither is kept.

- A picture without a kept sequence ends with status 2.
- A slice without a kept picture ends with status 1 and sends nothing else.
- A group of pictures, user data or sequence end unit ends with status 0 and changes nothing. Only its start
  code is read.
- The first 24 bits of a unit are taken as the start code prefix and are not checked.

MPEG-2 syntax errors
--------------------

A slice stays in one macroblock row, as the standard requires. These faults end their unit with status 2:

.. list-table::
   :header-rows: 1

   * - where
     - fault
   * - sequence header
     - a marker bit clear, ``chroma_format`` 0, a horizontal or vertical size of 0
   * - picture
     - an I or P picture whose first extension is not the picture coding extension, a P picture with a
       forward ``f_code`` outside 1 to 9
   * - slice header
     - ``quantiser_scale_code`` 0, a slice row at or beyond the picture height
   * - macroblock
     - an invalid increment or ``macroblock_type``, a skipped macroblock in an I picture,
       ``quantiser_scale_code`` 0, ``coded_block_pattern`` 0 in 4:2:0, an address beyond the slice's row
   * - block
     - an intra DC value outside 0 to ``2^(8 + intra_dc_precision) - 1``, an escape level of 0 or -2048, a
       coefficient beyond position 63, a DCT code of twelve zeros, which neither table holds

A header or slice header fault sends only the unit-end record. A macroblock fault sends one header record with
status 2 and ends the slice. Its fields are the decoded ``macroblock_type`` flags and the last
``quantiser_scale_code`` (0 after a ``quantiser_scale_code`` of 0), with the intra flag and the coded block
pattern 0. ``dct_type`` is as read when the fault comes after it (a ``quantiser_scale_code`` or
``coded_block_pattern`` of 0), and 0 otherwise. A fault found before ``macroblock_type`` (an increment that
B.1 lacks, the MPEG-1 stuffing code among them, or a skipped macroblock in an I picture) sends flags 0. It is
reported at the place after the slice's last macroblock, or at ``mb_x`` 0 of the slice's row when none was
sent. A block fault instead sends the macroblock's header as a read past the end does, with the decoded
fields and status 2. An address beyond the row is reported at the first place after the row, ``mb_x`` 0 and
``mb_y`` one more than the slice's row (modulo 512), after the skipped macroblocks that are still in the row. A
slice whose header is followed only by stuffing has no macroblock and ends with status 0.

Some syntax is passed over or taken as the block decodes it, with no fault and status 0:

- A start code other than an extension or user data start code inside a header unit is searched past like
  any other bytes.
- A DCT code that B.15 lacks and B.14 holds decodes as in B.14, as the two tables share those rows.
- A ``motion_code`` that B.10 lacks (beginning ``0000 000`` or ``0000 0010``) reads as 0 after 4 bits.
- A ``coded_block_pattern`` of nine zeros reads as 0 after 5 bits, which is a fault in 4:2:0 only.

The bit counts above are those of the MPEG-2 image's code tables.
