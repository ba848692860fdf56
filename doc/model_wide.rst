Reference model of vld_wide
===========================

The derivative's reference model is the model of release 1.1 (see "Reference model and test cases") with the
syntax that ``vld_wide`` adds: every H.264 P macroblock type with up to 16 active references, I_PCM in I and P
slices, the vector record of the derivative, and MPEG-2 header units that end on a stray start code. The files
that change stand whole in ``wide/model/``, and ``scripts/wide_source.sh`` lays them over release 1.1's
patched copy, so the derivative's tree holds one complete package. Everything that this note does not name
decodes as in release 1.1.

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``outputs.py``
     - vector record with ``subMbPartIdx`` in bits 51:50 and the shape in bits 49:47
   * - ``h264.py``
     - P_L0_L0_8x16, P_8x8 and P_8x8ref0 with ``sub_mb_pred``, prediction of each partition and
       sub-partition, I_PCM, 16 references, the upper reference count bits in the parameter record
   * - ``mpeg2.py``
     - the stray start-code rule in the extension search
   * - ``h264_encoder.py``, ``h264_plans.py``
     - the same syntax on the encoder's side, with its own neighbour search on picture-wide grids
   * - ``streamgen.py``
     - the derivative's cases
   * - ``tests/test_model.py``
     - hand-assembled P_8x8, P_L0_L0_8x16, I_PCM and 16-reference streams, the stray start-code search,
       and every case

H.264 P macroblocks
-------------------

``mb_pred`` and ``sub_mb_pred`` are read in the syntax's order: the four ``sub_mb_type`` of P_8x8 and
P_8x8ref0, every ``ref_idx_l0``, then every ``mvd_l0``. The vectors are then predicted one partition or
sub-partition at a time in decoding order (H.264 8.4.1.3), and each one is written into the 4x4 blocks that
it covers before the next is predicted. The neighbours are the blocks left of (A), above (B), above and right
of (C) and above and left of (D) the partition, with C taken at the partition's own width, which is the
sub-partition's width inside an 8x8 partition. A block of the current macroblock that has not been
predicted yet, a block in the macroblock to the right, and a block outside the picture or the slice are not
available, and D replaces C where C is not available. The upper 16x8 partition takes B, the lower one A,
the left 8x16 partition A and the right one C, when that neighbour's reference index equals its own. Every
other partition takes the median rule, in which an intra or I_PCM neighbour is available with reference
index -1 and vector 0.

Each partition or sub-partition sends one vector record, in decoding order:

.. list-table::
   :header-rows: 1

   * - macroblock
     - records
     - ``mbPartIdx``
     - ``subMbPartIdx``
     - shape
   * - P_Skip, P_L0_16x16
     - 1
     - 0
     - 0
     - 0
   * - P_L0_L0_16x8
     - 2
     - 0, 1
     - 0
     - 1
   * - P_L0_L0_8x16
     - 2
     - 0, 1
     - 0
     - 2
   * - P_8x8, P_8x8ref0
     - 4 to 16
     - quadrant 0 to 3
     - 0 to 3
     - 3 to 6 after the quadrant's ``sub_mb_type``

The MPEG-2 vector record keeps shape 0, so it is the record of release 1.1.

I_PCM
-----

``mb_type`` 25 in an I slice and 30 in a P slice. The reader moves to the next byte boundary without
checking ``pcm_alignment_zero_bit`` and reads 384 samples, which leave as coefficients 0 to 383 of the
macroblock's 48 beats, zero-extended. The header record carries the intra flag, ``QP_Y`` unchanged, coded
block pattern 0 and chroma mode 0, and no mode or vector record follows. For its neighbours the macroblock
has 16 coefficients in every luma and chroma block, is intra but not Intra 4x4 (mode 2 for their
prediction), and stays usable for intra prediction under ``constrained_intra_pred_flag``.

Rules we fixed
--------------

- More than 16 active references end a P slice with status 1 after its header, with no parameter record.
  A ``ref_idx_l0`` above ``num_ref_idx_l0_active_minus1`` is a syntax error of the macroblock, as in
  release 1.1. P_8x8ref0 reads no ``ref_idx_l0``, also with several references.
- ``sub_mb_type`` above 3 is a syntax error of the macroblock (status 2), as ``mb_type`` beyond the slice
  type's range is.
- The prediction width of a sub-partition of P_8x8ref0 is the sub-partition's width, as in P_8x8, so both
  types predict alike and differ only in the reference indices.
- The parameter record keeps ``num_ref_idx_l0_active_minus1[1:0]`` in bits 83:82 and carries bits 3:2 in
  bits 91:90, which are zero in release 1.1. So a slice with at most four references sends the record of
  release 1.1.
- An I_PCM macroblock whose samples run past the end of the unit sends its header record alone with status 2
  and no beats, and the unit ends with status 2, as any read past the end does. An I_PCM macroblock that ends
  on the unit's last byte with no stop bit after it ends the slice, because the last 1 of the unit is taken
  as the stop bit.
- The MPEG-2 extension search of a sequence header or picture unit looks at 32 bits at every byte boundary
  from where it starts up to the end of the unit, with zeros past the end. An extension start code is taken
  as before and a user data start code is passed over like other bytes. Any other start code prefix ends the
  unit with status 2 at once, also one in the unit's last three bytes, whose code is then 0. The search
  covers the bytes of extensions that are not parsed and starts, in a picture unit, at the byte boundary
  after ``picture_coding_type``. Quantiser matrix records sent before the stray start code stay sent and are
  voided by the status, and a picture unit that ends so drops the sequence as well, as every picture unit
  with status 2 does. An extension of identifier 3 or above in a sequence header found before a stray start
  code still ends the unit with status 1.

Cases
-----

The derivative's cases are in ``tests/cases/wide/``. Their expected results are the encoder's own, checked
against the model's decode, except for the units that end in a fault, whose results are the model's decode,
checked by the generator for the status that the case is written for.

.. list-table::
   :header-rows: 1

   * - case
     - contents
     - macroblocks
     - stream bits
   * - ``p_partitions``
     - a P slice of 8 x 4 macroblocks with four references: P_L0_16x16, P_L0_L0_16x8, P_L0_L0_8x16, P_8x8
       with each sub-macroblock type in all four quadrants and mixed, P_8x8ref0, skipped and intra macroblocks
     - 32
     - 7,120
   * - ``p_skip_intra_left``
     - three P pictures of 3 x 2: a top row with vector (8, 0) on reference 0, then an Intra 4x4, Intra 16x16 or
       I_PCM macroblock beside a P_Skip, which must take (8, 0)
     - 18
     - 4,224
   * - ``constrained_intra``
     - ``constrained_intra_pred_flag`` set: Intra 4x4 macroblocks beside P macroblocks on one side and Intra 4x4
       modes 0 or 1 on the other, whose blocks next to the inter macroblock must predict mode 2
     - 9
     - 784
   * - ``references_16``
     - P slices with 16, 5 and 2 active references over every shape, ``ref_idx_l0`` up to 15, a slice with 17
       references (status 1) and a ``ref_idx_l0`` of 3 with three references (status 2)
     - 38
     - 5,136
   * - ``partition_edges``
     - 5 x 3 macroblocks of 8x8 and 4x4 sub-partitions, 8x16 and 16x8 along the left, right and top edges,
       and a second slice that starts at column 2 of row 1
     - 15
     - 3,912
   * - ``row_480``
     - two full rows of 480 P macroblocks, one reference, no residual: half P_L0_16x16, the rest 16x8, 8x16,
       P_8x8 and P_8x8ref0, and sub-partitions of every type in the first and last two columns
     - 960
     - 23,032
   * - ``pcm``
     - I_PCM in an I slice and in a P slice beside Intra 4x4, Intra 16x16, P_8x8 and skipped macroblocks, as
       the last macroblock of a unit with and without a stop bit, and cut 200 bytes short (status 2)
     - 18
     - 26,616
   * - ``mpeg2_stray``
     - MPEG-2 sequence header and picture units with stray start codes after and before their extensions, a
       prefix in a unit's last three bytes, a B picture with one, user data and two trailing zero bytes that
       are no start code, each followed by a slice
     - 9
     - 13,320

The released cases with vector records of 16x8 partitions, stray start codes in header units or
P_L0_L0_8x16 macroblocks change under the derivative's model, and their derivative versions stand in
``tests/cases/wide/`` under the same names: ``above``, ``damaged_h264``, ``damaged_h264_extra``,
``damaged_mpeg2``, ``dc_after_dense``, ``h264_p``, ``h264_truncated``, ``mpeg2_truncated`` and ``narrow``. Their
streams are unchanged, except that of ``h264_p``: its last unit now holds a P_L0_L0_8x16 macroblock that
decodes, followed by three more macroblocks, where release 1.1 ended the unit there with status 1. In
``mpeg2_truncated`` the picture unit with a stray start code now ends with status 2 and drops the sequence,
so the slice after it ends with status 1. The ``microcode`` case holds a 1,024-word image in the derivative's
encoding, with its subroutines in banks 2 and 3, a dispatch table across words 767 and 768 and its records
and stream as released. Every other case of the generator is the same as release 1.1's.

Regenerating and checking
-------------------------

The generator runs in the derivative's tree, which ``scripts/wide_source.sh`` assembles::

    scripts/wide_source.sh FOLDER
    cd FOLDER && python3 -m model.streamgen --all --out OUTPUT

``OUTPUT`` must then equal ``FOLDER/tests/cases`` for every case that the generator writes
(``python3 -m model.streamgen --list`` names them). A case that differs from release 1.1's is copied into
``tests/cases/wide/``. The self-test in the same tree regenerates every case and compares it with the tree's
files, and decodes the committed cases::

    cd FOLDER && python3 -m unittest discover -s tests -p test_model.py

What is not covered
-------------------

The encoder and the decoder were written for the derivative together, so the hand-assembled P_8x8 and
P_L0_L0_8x16 streams, whose vectors were worked out from the standard's neighbour rules, are the check that
does not rest on either. They cover sub-partition 3 of a 4x4 quadrant taking D, a right 8x8 partition taking
C from the macroblock above and to the right, both 8x16 directions, C replaced by D at the picture's right
edge, and a P_Skip beside a P_8x8. The encoder writes no B slices, field syntax or weighted prediction.
