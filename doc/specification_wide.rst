VLD derivative vld_wide: specification
=======================================

The derivative ``vld_wide`` is the VLD with twice the microcode and a 256-bit above-row context. With them it
takes every H.264 P macroblock type with up to 16 active references, I_PCM in I and P slices, and checks
MPEG-2 header units for stray start codes. Everything else is the VLD of release 1.1, as "VLD specification",
"VLD interface" and "Stream and result formats" give it: ports, clocks, modes, budgets, the front end, the
table engine, the coefficient unit and the peak workload. This document gives only what differs.

Releases 1.0 and 1.1 (levels ``vld`` and ``vld_eco``) are built from their own files, which the derivative
leaves as they are. The derivative's versions of the files that it changes stand as whole files under
``wide/``, in the same folders as the files they replace (``wide/rtl``, ``wide/fw``, ``wide/model``,
``wide/tb``, ``wide/flow``, ``wide/constraints``). Its directed cases are in ``tests/cases/wide/``. make builds
the derivative's tree under ``build/wide/src`` from release 1.1's patched copy, then lays the files of
``wide/`` and ``tests/cases/wide/`` over it, so the derivative carries release 1.1's level fix.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - supply
     - ``vld``
     - ``vld_wide``
   * - microcode
     - AON
     - 512 x 64, 2 x fakeram_256x64
     - 1,024 x 64, 4 x fakeram_256x64 (``u_ucode.u_bank0`` to ``u_bank3``)
   * - above-row context
     - SW
     - 512 x 64, 2 x fakeram_256x64
     - 512 x 256, 4 x fakeram_256x128 (``u_mv.u_context.u_even_low``, ``u_even_high``, ``u_odd_low``,
       ``u_odd_high``)
   * - stream FIFO, code tables, block store
     - SW
     - 2, 2 and 4 macros
     - unchanged

Microcode address bits ``[9:8]`` select the macro, and only the selected macro is enabled for a fetch or a
write. The read word is selected by those bits registered with the fetch.

The microcode's write permit is registered on the always-on side, so the sequencer's stop state no longer
reaches the bank enables through the clamps. Being one cycle old, it still accepts a commit in the first cycle
of ``STATUS.RUNNING``, in which no fetch can happen yet, and a commit that meets a fetch waits for a cycle
without one.

Column ``x`` of the above-row context is in bank ``x mod 2`` at row ``x / 2``, so the entries of ``x`` and
``x + 1`` are read in one cycle. Each bank is two macros side by side: bits ``[127:0]`` of the entry in the
low macro and ``[255:128]`` in the high one. Each macroblock reads its own column's entry as its above
neighbour and holds that entry in a register when its MBEND overwrites the column, so the next macroblock
takes its above-left neighbour from the register. At column 0, and for the first macroblock of a slice, the
above-left neighbour comes from the availability rules alone.

The table macro rows 496 to 511, which ``vld`` kept for the upper vector bits, return to the firmware.

Context entry
-------------

.. list-table:: Above-row context entry (256 bits)
   :header-rows: 1

   * - bits
     - content
   * - 15:0
     - total coefficient counts of the bottom row's luma blocks 10, 11, 14 and 15, 4 bits each, saturated at 15
   * - 31:16
     - counts of Cb blocks 2 and 3, then Cr blocks 2 and 3
   * - 33:32
     - kind: 0 unavailable, 1 intra (Intra 4x4 or Intra 16x16), 2 inter (P_Skip included), 3 I_PCM
   * - 49:34
     - Intra 4x4 prediction modes of blocks 10, 11, 14 and 15; 2 for every other kind
   * - 63:50
     - zero
   * - 95:64, 127:96, 159:128, 191:160
     - vectors of blocks 10, 11, 14 and 15: horizontal component in the low 16 bits, vertical in the high 16
       bits, zero for a macroblock that is not inter
   * - 195:192
     - ``ref_idx_l0`` of the bottom-left 8x8 quadrant (blocks 10 and 11)
   * - 199:196
     - ``ref_idx_l0`` of the bottom-right 8x8 quadrant (blocks 14 and 15)
   * - 255:200
     - zero

186 bits carry information. An intra or I_PCM neighbour is available for vector prediction with reference
index -1, which no ``ref_idx_l0`` equals, and vector 0. An I_PCM neighbour counts as 16 coefficients in every
block for ``nC``, and as an intra macroblock other than Intra 4x4 for mode prediction. With
``constrained_intra_pred_flag`` set, an inter neighbour (P_Skip included) makes the predicted mode of an
Intra 4x4 block 2, and ``prev_intra4x4_pred_mode_flag`` and ``rem_intra4x4_pred_mode`` then apply as usual.

Motion-vector unit registers
----------------------------

.. list-table::
   :header-rows: 1

   * - register
     - content
   * - left neighbour
     - kind, vectors of the right column (blocks 5, 7, 13, 15), ``ref_idx_l0`` of the right quadrants (1 and
       3), and the four Intra 4x4 modes of the right column
   * - current macroblock
     - sixteen 4x4 vectors, four quadrant ``ref_idx_l0`` values, and a decoded flag for each 4x4 block
   * - partition list
     - shape, ``mbPartIdx`` and ``subMbPartIdx`` of each MVD of the macroblock in order, up to 16, from which
       MBEND sends the vector records

The left neighbour's total coefficient counts stay in the front end's CAVLC decoder, as in ``vld``. The
unit never writes kind 0 into an entry, since availability comes from the macroblock's position and the
slice's first macroblock. The left kind is used as the above entry's kind is, so a P_Skip beside an Intra 4x4 left neighbour takes the
left neighbour as available with reference index -1.

Vector prediction
-----------------

Each MVD predicts the vector of one partition or sub-partition by the standard's rules (H.264, 8.4.1.3), adds
the difference and writes the vector into every 4x4 block that the partition covers. The neighbours are
taken at the partition's corners: A left of its upper-left block, B above it, C above and right of its
upper-right block at the partition's prediction width, and D above and left of its upper-left block. A
neighbour inside the current macroblock is available only when its block has been decoded, and one in the
macroblock to the right of the current row, or beyond the picture or before the slice's first macroblock, is
not available. C is replaced by D when C is not available. The directional rules of 16x8 and 8x16 and the
median rule (one matching reference index takes its vector; B and C both unavailable with A available takes
A) follow the standard. An MVD or MVSKIP takes the unit for 5 cycles, and MBSTART and MBEND wait one cycle
more for the last sum. An MVD beyond the sixteenth of a macroblock sends no record, but it still writes its
vector into the blocks that it covers, so the record of a listed partition whose first block it covers shows
that vector. Inside an 8x8 quadrant the prediction width is the sub-partition's width, for P_8x8ref0 as for
P_8x8. P_Skip is predicted as in ``vld``.

Instruction set
---------------

The derivative's microinstruction keeps ``vld``'s fields and operations, with a 10-bit ``target`` and a
30-bit ``operand``.

.. list-table:: Instruction fields of vld_wide
   :header-rows: 1

   * - bits
     - field
   * - 63:59
     - ``op``
   * - 58:54
     - ``rd``
   * - 53:49
     - ``ra``
   * - 48:44
     - ``rb``
   * - 43:40
     - ``flow``
   * - 39:30
     - ``target``, a microcode address of 0 to 1,023
   * - 29:0
     - ``operand``

The assembler takes the target width and the image size (``vld``: 9 bits and 512 words; ``vld_wide``: 10
bits and 1,024 words) as the level's setting, so ``vld``'s images assemble exactly as released. TSTAGE keeps
its layout (``instruction[47:0]`` into slot ``instruction[50:48]``).

Operations that change:

.. list-table::
   :header-rows: 1

   * - op
     - name
     - result ``R`` and action in vld_wide
   * - 16
     - MBEND
     - as in ``vld``, with ``operand[6]`` I_PCM: the macroblock's context kind is I_PCM. With the vectors flag
       it sends one vector record for each MVD of the macroblock, in order, or one record from MVSKIP. With
       the vectors flag and neither, it sends one record with reference 0 and vector 0
   * - 21
     - MVD
     - 0. Vector of one partition or sub-partition: ``ref_idx_l0`` in ``reg[rd][3:0]`` (``rd`` is a source
       here and is not written), ``mvd`` in ``reg[ra]`` (horizontal) and ``reg[rb]`` (vertical).
       ``operand[1:0]`` macroblock partition shape (0 16x16, 1 16x8, 2 8x16, 3 8x8), ``operand[3:2]``
       ``mbPartIdx``, ``operand[5:4]`` sub-macroblock shape for shape 3 (0 8x8, 1 8x4, 2 4x8, 3 4x4),
       ``operand[7:6]`` ``subMbPartIdx``
   * - 28
     - PCM
     - 0. I_PCM samples: advances to the next byte boundary of the unit (``pcm_alignment_zero_bit`` is not
       checked), then reads 384 samples of 8 bits, one a cycle, as coefficients 0 to 383 of the current store
       half, and sets the total coefficient count of every luma and chroma block of the macroblock to 16 for
       ``nC``. The sequencer waits until it is done. A read past the end of the unit sets the unit's error flag.
       PCM takes one cycle to align and then one sample a cycle while the window is ready, 385 cycles with
       the stream ahead

Records
-------

.. list-table:: Motion vector record (kind 3) of vld_wide
   :header-rows: 1

   * - bits
     - field
   * - 91:88
     - ``mbPartIdx``: 0 for 16x16 and P_Skip, 0 or 1 for 16x8 (upper, lower) and 8x16 (left, right), 0 to 3
       for the 8x8 quadrants
   * - 87:84
     - ``ref_idx_l0`` (0 for P_Skip and MPEG-2)
   * - 83:68
     - horizontal component, signed 16 bits
   * - 67:52
     - vertical component, signed 16 bits
   * - 51:50
     - ``subMbPartIdx`` (0 unless the shape is 8x4, 4x8 or 4x4)
   * - 49:47
     - shape: 0 16x16 (also P_Skip and MPEG-2), 1 16x8, 2 8x16, 3 8x8, 4 8x4, 5 4x8, 6 4x4

An H.264 P macroblock sends one vector record for each partition or sub-partition in decoding order, up to 16.

The H.264 parameter record (kind 4) carries ``num_ref_idx_l0_active_minus1`` of a P slice in two places:
bits ``[1:0]`` in ``[83:82]`` as in ``vld``, and bits ``[3:2]`` in ``[91:90]``, which are zero in ``vld``'s
record. Every other record is as in ``vld``.
The header record of an I_PCM macroblock has ``mb_type`` 25 in an I slice and 30 in a P slice, the intra flag,
``QP_Y`` unchanged (it has no ``mb_qp_delta``), coded block pattern 0 and ``intra_chroma_pred_mode`` 0.

I_PCM on the coefficient port
-----------------------------

An I_PCM macroblock drains as 48 beats like any 4:2:0 H.264 macroblock. Sample ``k`` of the macroblock in
stream order (256 luma samples in raster order, then 64 Cb and 64 Cr samples in raster order) is coefficient
``k``: beat ``k / 8``, lane ``k mod 8`` (bits ``[16 * (k mod 8) + 15 : 16 * (k mod 8)]``), zero-extended to 16
bits. The receiver tells the beats of an I_PCM macroblock from coefficients by the ``mb_type`` of the header
record that owns them.

MPEG-2 stray start codes
------------------------

In a sequence header or picture unit, the firmware searches past the header for extension start codes. The
search looks at 32 bits at every byte boundary from where it starts to the end of the unit, with zeros past
the end. An extension start code (0xB5) is taken, and a user data start code (0xB2) is passed over like other
bytes. Any other start code prefix (0x000001) ends the unit with status 2 (syntax error) at once, as a fault
in a header unit, also a prefix in the unit's last three bytes (code 0). A picture unit so ended drops the
sequence, also for a B picture. Quantiser matrix records already read are sent, as on
an overrun, and the unit-end record with status 2 keeps them from taking effect. ``vld`` passes over such a
start code.

The search only peeks at the bits past the end of the unit and reads none of them, as ``PEEK`` does in
``vld``. A stray start code therefore raises ``SYNTAX_ERROR`` but not ``OVERRUN``, also a prefix in the unit's
last three bytes. A header unit that is cut short still raises ``OVERRUN`` when a field is read past its end.

Cycles
------

The peak workload decodes as in ``vld``, since the I slice loop of the derivative's H.264 image is release
1.1's word for word. The bench run ``h264_p`` measures the new macroblock types on the firmware's timing case:
slices of 33 macroblocks of one type without residual, each vector equal to its prediction, timed from the
second macroblock's header record to the last one's. At eight lanes the drain takes 48 cycles a macroblock,
which sets the pace of P_L0_16x16 with one reference.

.. list-table:: Cycles a macroblock without residual (bench)
   :header-rows: 1

   * - macroblock type
     - 1 reference
     - 16 references
   * - P_L0_16x16
     - 48.42
     - 53
   * - P_L0_L0_16x8, P_L0_L0_8x16
     - 74
     - 82
   * - P_8x8, four 8x8 sub-macroblocks
     - 151
     - 186
   * - P_8x8, four 8x4 or four 4x8
     - 179
     -
   * - P_8x8, four 4x4
     - 219
     - 254
   * - P_8x8ref0, four 8x8 (two references)
     - 148
     -
   * - I_PCM in an I slice, in a P slice
     - 434.58, 453
     -

A P_8x8 macroblock of sixteen 4x4 sub-partitions beside an Intra 4x4 macroblock takes 294 cycles without
residual and 334.9 with the peak workload's intra residual, against the 256 that two macroblocks get at
8K60. The worst pair that we found within level 6.2's limits takes 540 cycles, 2.1 times the 256 (see
"Worst pair at level 6.2" below). The derivative's throughput goal covers the all-intra peak workload only, and P
streams of small partitions decode below 8K60. This release changes no RTL or firmware for them, and the
figures below decide the next job.

The motion-vector unit loads the next macroblock's context while MBEND still sends its vector records. This
matters when the receiver takes the records slowly, so that a macroblock's sixteen vector records outlast the
parsing of a P_Skip after it. The timing case ends with a slice of 33 P_Skip and one in which P_8x8 of sixteen
4x4 sub-partitions and P_Skip alternate, and the bench plays it twice: with every record taken at once, and
with a receiver that takes a record only in every twelfth cycle. The design meets these bounds, which the
bench checks:

.. list-table:: Bounds in cycles a macroblock (bench)
   :header-rows: 1

   * - slice
     - records taken at once
     - one record in 12 cycles
   * - 33 P_Skip
     - 20.2 (20.19)
     - 24.0 (24.00)
   * - P_8x8 of sixteen 4x4 and P_Skip alternating
     - 135.7 (135.65)
     - 185.5 (185.42)

The figures in parentheses are those measured. A context load that waits until the records are sent takes
the alternating slice to 191.61 cycles with the slow receiver, above its bound. Each pair of that slice has 17
vectors, one more than level 6.2 allows, so it times the records only.

A 1,024-word firmware load takes at least 8 ``axil_clk`` cycles a word (3 for ``UC_DATA_LO``, 5 for the commit
of ``UC_DATA_HI``), 8,195 cycles or 16.4 us at 500 MHz with the ``UC_ADDR`` write, against 8.2 us for ``vld``.

Where the cycles go
~~~~~~~~~~~~~~~~~~~

We counted the cycles of a P_8x8 macroblock of sixteen 4x4 sub-partitions on the RTL with a probe in a copy of
the bench: ``python3 scripts/wide_cycles.py --out DIR`` on commit 2509ec2 (the same figures as a first run
on the working tree before the script and its case were committed). The script lays out the
derivative's tree in ``DIR``, adds the probe and a run ``prate`` to the bench's copy there, leaves the bench's
own runs as they are, and runs ``h264_p`` and ``prate``. The probe counts each cycle once, by what the
sequencer's issue stage does in it: the instruction that it issues, or else the first of these that holds it.

- a unit boundary
- a branch or dispatch waiting for its result
- a redirect, after a jump, call, return or loop
- a unit command not yet taken, split by the unit and the cause (prediction, records, drain, context load)
- no instruction fetched yet
- an operand not yet written, by a field or by the ALU
- a unit command waiting for results in flight
- a field command waiting for the front end

Work beside issue (the front end's decoding, the prediction pipeline, records leaving) counts only where it
holds issue. The window is the one of ``h264_p`` for the slice ``4x4_ref1`` of ``fw_timing``, and its classes
add up to 219.00 cycles a macroblock, the same run's ``FIGURE mb_cycles_4x4_ref1 219.00``. The
instruction-set simulator gives 218 for this slice (``python3 -m fw.iss --run tests/cases/fw_timing --units
--lanes 8`` in the same tree) and does not model the waits on the motion-vector unit, so we did not use it.

.. list-table:: P_8x8 of sixteen 4x4 sub-partitions, one reference, no residual (bench with probe)
   :header-rows: 1

   * - category
     - cycles
     - share
     - made of
   * - field decode
     - 89
     - 40.6%
     - 40 field commands issued (``mb_skip_run``, ``mb_type``, four ``sub_mb_type``, 32 ``mvd_l0``,
       ``coded_block_pattern``, the ``more_rbsp_data`` test) and 49 cycles in which an MVD waits for its two
       differences to be written
   * - sequencer dispatch
     - 102
     - 46.6%
     - 26 ALU, branch and jump instructions issued, 28 cycles of fetch after taken branches, jumps and
       dispatches, 5 of redirect, 33 in which a branch or dispatch waits for its result (20 from the ALU, 13
       from the front end), 6 of operand waits on the ALU, and 4 to issue MBSTART and MBEND and have them taken
   * - prediction in the motion-vector unit
     - 28
     - 12.8%
     - 16 MVD commands issued and 12 cycles in which the unit takes them
   * - record issue
     - 0
     - 0%
     - the 17 records leave while the next macroblock's fields are decoded
   * - waits (unit busy, drain, context load)
     - 0
     - 0%
     - none
   * - total
     - 219
     - 100%
     -

Beside issue, the front end is busy for 41 cycles a macroblock, the prediction pipeline for 64 (four for each
vector), the record port for 17 and the context loader for 4.1. The pace is set by the sequencer's own
instructions and by the wait from a field command to its result, not by the units behind it.

Worst pair at level 6.2
~~~~~~~~~~~~~~~~~~~~~~~

The block takes High-profile streams (the peak workload's sequence parameter set carries ``profile_idc`` 100
and ``level_idc`` 62), so we use the High profile's limits. For level 6.2, ITU-T H.264 (Annex A, Table A-1)
gives MaxMvsPer2Mb 16, MaxBR 800,000 and MaxCPB 800,000. In the High profile the last two count units of
1,250 bits (``cpbBrVclFactor``), which makes 1,000 Mbit/s and a buffer of 1,000 Mbit. At 8K60 (480 x 270
macroblocks, 7,776,000 a second) a macroblock gets 128.6 cycles at 1.0 GHz, which the throughput goal rounds
to 128, so two get 256, and the bit rate gives 128.6 bits a macroblock on average, 257.2 bits a pair. The Main
profile's factor of 1,000 gives 800 Mbit/s, 102.9 bits a macroblock, a smaller budget, so the High profile is
the worse case. We read the two limits as follows.

- MaxMvsPer2Mb holds for every two consecutive macroblocks, so a stream may repeat a pair that keeps it for a
  whole picture. A P_Skip has one vector, so sixteen 4x4 sub-partitions beside a P_Skip (17 vectors) are
  outside the limit, and a macroblock of sixteen vectors can stand only between intra macroblocks.
- The bit rate bounds the mean over the buffer's span. The buffer holds one second at MaxBR, so one pair, or
  one picture, may carry far more than 257 bits as a burst that the pictures around it pay for. A sustained
  pair therefore gets 257 bits on average, and one bit a cycle keeps up with it. A burst is bounded only by
  the vector limit and the syntax.

The bench run ``prate`` (same command and tree) decodes the case ``pairs`` of ``tests/cases/wide/prate``,
written by ``generate.py`` beside it, which runs in the derivative's tree as ``python3
tests/cases/prate/generate.py``. Each slice holds 33 macroblocks of one pattern on a picture of 11 x 3
macroblocks, with records taken at once and the stream never starved, and is timed over 15 pairs, from the
second macroblock's header record to the thirty-first's. Every output is checked against the model, and the
run passes. Bits are those of the same 30 macroblocks. A vector equals its prediction unless the row says
otherwise, and "P_8x8 of 8x4" is a P_8x8 macroblock of four 8x4 sub-macroblocks.

.. list-table:: Pairs of macroblocks at one reference unless given (bench run ``prate``)
   :header-rows: 1

   * - pair
     - vectors
     - bits
     - cycles
   * - P_8x8 of 4x4 beside Intra 4x4, no residual
     - 16
     - 105
     - 294
   * - P_8x8 of 4x4 beside Intra 4x4 with the peak workload's residual
     - 16
     - 199
     - 334.9
   * - P_8x8 of 4x4 beside Intra 16x16, an empty DC block only
     - 16
     - 72
     - 307
   * - P_8x8 of 4x4 beside I_PCM
     - 16
     - 3,144
     - 672
   * - P_8x8 of 4x4 beside Intra 4x4, 16 references
     - 16
     - 119
     - 329
   * - P_8x8 of 8x4, twice (4x8 the same)
     - 16
     - 70
     - 358
   * - P_8x8 of 4x4, 4x4, 8x4, 8x4 beside P_8x8 of four 8x8
     - 16
     - 66
     - 350
   * - P_8x8 of 8x4, twice, 16 references
     - 16
     - 97
     - 428
   * - P_8x8 of 8x4, twice, every block coded and empty
     - 16
     - 140
     - 434
   * - P_8x8 of 8x4, twice, 2 references, every block coded and empty
     - 16
     - 148
     - 504
   * - P_8x8 of 8x4, twice, 16 references, every block coded and empty
     - 16
     - 167
     - 504
   * - the same with four 11-bit differences a macroblock
     - 16
     - 249
     - 512
   * - P_8x8 of 8x4, twice, 2 references, every block coded, one +-1 in each luma and chroma DC block
     - 16
     - 248
     - 540
   * - P_8x8 of 8x4, twice, with the peak workload's residual
     - 16
     - 290
     - 437.9
   * - P_8x8 of 8x4, twice, 16 references, every coefficient nonzero
     - 16
     - 3,207
     - 1,938.8
   * - P_8x8 of 4x4 beside P_Skip (beyond the limit)
     - 17
     - 63
     - 266
   * - P_8x8 of 4x4, twice (beyond the limit)
     - 32
     - 118
     - 438

The worst pair that we found within both limits is two P_8x8 macroblocks of four 8x4 sub-macroblocks (four 4x8
took the same cycles without residual), eight vectors each, with more than one reference and every block coded,
each luma and chroma DC block holding a single coefficient of +-1 and each chroma AC block none. Sixteen vectors
split eight and eight cost more than sixteen and none or twelve and four, because a sub-macroblock costs more
than the vectors added to it (P_8x8 takes 151 cycles with four vectors, 179 with eight and 219 with sixteen). A
single +-1 adds one symbol, and one cycle, for three bits, more than an 11-bit vector difference adds for ten.
The pair takes 540 cycles, 284 more than the 256 that two macroblocks get at 8K60 (2.1 times), and carries 248
bits, inside the 257 of the average rate. A whole picture of such pairs keeps both limits, and the block decodes
it at 28.6 frames a second at 8K. Two and sixteen references take the same cycles, because each ``ref_idx_l0``
code of up to 9 bits takes one cycle, so the five frames that level 6.2's decoded picture buffer holds at 8K do
not lower the figure. The Main profile's 800 Mbit/s (206 bits a pair) admits the 504-cycle pairs.

Of the worst pair's 540 cycles, field decode takes 236 (43.7%, of which 96 wait for RESID), sequencer
dispatch 280 (51.9%), prediction 24 (4.4%), and record issue and waits none. Without residual and with one
reference the same pair takes 358 cycles, of which dispatch is 236 (65.9%), with 72 cycles of fetch after
taken branches, jumps and dispatches and 66 in which a branch or dispatch waits for its result.

The bit rate does not keep these pairs within 8K60. The worst pair spends 2.18 cycles a bit, while the peak
workload spends 0.67 (``FIGURE mb_cycles 85.95`` from ``tb/run.sh workload`` in the same tree, for the 128.7
bits a macroblock of its case), and without residual two P_8x8 of 8x4 need only 70 bits for 358 cycles.
Bursts take longer a pair but not a bit. The pair with every coefficient nonzero takes 0.60 cycles a bit, and
sixteen 4x4 beside I_PCM 0.21. So the average rate bounds the cycles of residual and I_PCM, while the vector
limit alone leaves P_8x8 macroblocks of small partitions at 270 cycles each in the worst pair found.

Floorplan and frozen outline
----------------------------

The derivative has a floorplan of its own, derived in "VLD derivative vld_wide: floorplan". The sections
Floorplan, Power grid and Clock tree of "VLD specification" describe ``vld`` and do not apply to it. The
outline was frozen with the RTL: the RTL of commit 9891e41 synthesizes to 33,109 cells, whose 5,015 um2 with
the sixteen macros' 12,828 um2 fill a 3:2 core of 4,202 sites by 561 rows (226.908 x 151.470 um) to 51.9%.
With 1.08 um on each side the die is 229.068 x 153.630 um, 35,192 um2. The context banks stand on the south
edge west of the always-on area, the four microcode macros stand in one row of the always-on area as two
facing pairs, each across its own fetch channel, with the address clamps between the channels, and the tables
are the only tall macros above the always-on area.

Interface changes
-----------------

.. list-table::
   :header-rows: 1

   * - register
     - vld_wide
   * - ``ID`` (0x000)
     - 0x564C5702: ``ID[15:8]`` is 0x57 for the derivative, and ``ID[7:0]`` is 2 because the derivative decodes
       every ``level_prefix`` up to 19 as release 1.1 does
   * - ``UC_ADDR`` (0x010)
     - ``[9:0]`` microcode address of the next write; the image is 1,024 words at addresses 0 to 1,023

A ``sub_mb_type`` above 3 in a P slice is a syntax error of the macroblock (status 2), as a ``mb_type`` beyond
the slice type's range is.

H.264 support adds the macroblock types P_L0_L0_8x16, P_8x8 and P_8x8ref0 with every sub-macroblock type,
I_PCM in I and P slices, and up to 16 active references (``num_ref_idx_l0_active_minus1`` up to 15; a P slice
with more is parsed to the end of its header and ends with status 1). Still unsupported, with status 1 as in
``vld``: B, SP and SI slices, CABAC, the 8x8 transform, field and MBAFF coding, chroma formats other than
4:2:0, weighted prediction, reference list modification, adaptive reference marking and scaling matrices.

The power controller may release ``pwr_iso_en`` after step 2 of "VLD interface", section Sleep and wake,
without driving ``pwr_sw_rst_n`` low or removing VDD_SW, when it abandons a power-down. The switched clock is
stopped while the clamps are closed, so no beat is accepted while isolated and the switched state is kept.
After the release the block waits for the stream as after a wake, and the stream restarts at an MPEG-2
sequence header or at an H.264 access unit preceded by its SPS and PPS. "VLD interface" does not state this
rule. The derivative's bench checks it in its ``sleep`` run, with the reads of 0 through the clamps that "VLD
interface", section Register map, gives for an isolated domain.

The hand-off views are those of "Integration notes", section Hand-off files, named after the top ``vld_wide``:
the GDS with top cell ``vld_wide``, the abstract, the timing models (libraries ``vld_wide_SS``, ``vld_wide_TT``
and ``vld_wide_FF`` of the cell ``vld_wide``), the netlists with and without supplies, the parasitics, the
constraints of each mode and the UPF. They are built from the derivative's final layout with the bumps of its
own sign-off configuration. "VLD derivative vld_wide: integration notes" gives what differs for the top level.
