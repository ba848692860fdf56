Stream and result formats
=========================

Input stream
------------

The stream port carries one unit at a time, and ``s_axis_tlast`` marks the last beat of each unit. A unit is an
H.264 NAL unit (its header byte first, emulation prevention bytes already removed, so the payload is RBSP) or
an MPEG-2 start code with the data that follows it up to the next start code (a sequence header with its
extension, a picture header with its coding extension, or one slice). Byte 0 of a beat is
``s_axis_tdata[7:0]`` and comes first in the bitstream, and the most significant bit of each byte comes first.
``s_axis_tkeep`` is all ones except on a ``tlast`` beat, where it is contiguous from byte 0. Bits past the
last kept byte of a ``tlast`` beat are end of data.

A field never reads across the end of a unit. Bits read past the end of data are zero, and the front end
raises the overrun status.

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

Records are 96-bit words on ``m_axis_rec_``. Bits ``[95:92]`` give the kind. Each macroblock sends a header
record, then its intra mode record or its motion vector records, and ``tlast`` is set on its last record. Each
unit ends with a unit-end record, also with ``tlast``. Unused bits are zero.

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
     - H.264: ``mb_type`` as decoded for the slice type (a skipped macroblock has 0). MPEG-2: ``[69:65]`` the
       flags of ``macroblock_type`` as quant, motion_forward, motion_backward, pattern, intra (bit 69 is quant)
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
     - number of macroblocks decoded in the unit, skipped ones included

Unsupported syntax
------------------

H.264 support covers CAVLC (``entropy_coding_mode_flag`` = 0), 4:2:0, frame macroblocks, I and P slices,
``transform_8x8_mode_flag`` = 0, up to four reference pictures, and the macroblock types I_NxN (4x4 only),
I_16x16, P_L0_16x16, P_L0_L0_16x8 and P_Skip. Any other macroblock type (P_L0_L0_8x16, P_8x8, P_8x8ref0,
I_PCM) sends its header record with status 1, and the rest of the unit is discarded, followed by the unit-end
record with status 1. MPEG-2 support covers I and P frame pictures with frame prediction
(``frame_pred_frame_dct`` may be 0 or 1; ``frame_motion_type`` must be frame-based), no concealment motion
vectors, 4:2:0, 4:2:2 and 4:4:4.

Motion vector components are kept at 16 bits throughout, so every vector that H.264 levels 6 to 6.2 allow is
carried exactly.
