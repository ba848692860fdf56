Firmware of vld_wide
====================

The derivative ``vld_wide`` runs images of 1,024 microinstructions in its own encoding, in which ``target``
takes bits 39:30 and ``operand`` bits 29:0 (see "VLD derivative vld_wide: specification"). Its firmware
sources, assembler, instruction-set simulator and images stand in ``wide/fw/`` and replace those of ``fw/``
in the derivative's tree, which ``scripts/wide_source.sh`` builds from release 1.1's patched copy. The rate
images are assembled from the unchanged sources of ``fw/``. Everything that "Firmware" says of ``vld``'s
images holds for the derivative's unless this note says otherwise.

The images are ``h264.hex``, ``mpeg2.hex``, ``fl_rate.hex``, ``eg_rate.hex``, ``vlc_rate.hex`` and ``isa.hex``,
each 1,024 lines of 16 hex digits with unused words 0. They are generated and committed with their sources.
The decoding images of release 2.0.1 are ``wide/fw/h264.hex`` and ``wide/fw/mpeg2.hex``.

Assembler setting
-----------------

The assembler takes the target width and the image size from the level. ``vld`` keeps the encoding of
release 1.0, so ``wide/fw/asm.py --level vld`` assembles each of ``vld``'s sources into the released image bit
for bit (the sha256 of every one of the six images of ``fw/`` is unchanged).

.. list-table::
   :header-rows: 1

   * - level
     - ``target``
     - ``operand``
     - image
     - additions
   * - ``vld``
     - 39:31, 9 bits
     - 30:0
     - 512 words
     - none
   * - ``vld_wide`` (the default)
     - 39:30, 10 bits
     - 29:0
     - 1,024 words
     - ``pcm``, the MVD operand of every partition, MBEND's I_PCM flag, ``.org``

The derivative's syntax adds these forms to those of "Firmware":

.. list-table::
   :header-rows: 1

   * - form
     - encodes
   * - ``pcm``
     - PCM (op 28)
   * - ``mvd rref, rx, ry, 16x16``, ``16x8, I``, ``8x16, I`` or ``8x8, I, SUB, J``
     - MVD of partition ``I`` (``mbPartIdx``) and, for 8x8, sub-shape ``SUB`` (8x8, 8x4, 4x8 or 4x4) and
       ``subMbPartIdx`` ``J``; ``whole``, ``upper`` and ``lower`` stand for ``16x16``, ``16x8, 0`` and
       ``16x8, 1``
   * - ``mbend ... | pcm``
     - MBEND ``operand[6]``, the I_PCM context kind
   * - ``.org ADDRESS``
     - the next word at ``ADDRESS``, which must not lie below the words already placed

Commands
--------

The images and cases are made in the derivative's tree and copied into the repository. From the repository
root, with ``W`` a folder of one's own:

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``scripts/wide_source.sh W``
     - lays ``wide/`` and ``tests/cases/wide/`` over release 1.1's patched copy in ``W``
   * - ``make -C W/fw check``
     - compares every image with what its source assembles to and every firmware case with what its
       generator writes, checks the MPEG-2 tables, and runs every case of the tree that has expected files on
       the simulator; exits 1 on any difference
   * - ``make -C W/fw test-check``
     - expects the check to fail on two broken images: one whose first I_NxN ``MBEND`` has lost its intra mode
       flag (on ``workload``), and one whose first 4x4 ``MVD`` of ``subMbPartIdx`` 1 or 2 names the other
       index (on ``fw_partitions``)
   * - ``make -C W/fw all``
     - assembles every image into ``W/fw``, to be copied to ``wide/fw/``
   * - ``cd W && python3 -m fw.cases --out DIR`` and ``python3 -m fw.isa_case --out DIR``
     - write the firmware's cases to ``DIR``; those that differ from release 1.1's are copied to
       ``tests/cases/wide/``
   * - ``cd W && python3 -m fw.iss --run tests/cases/NAME --units``
     - runs a case and prints the cycles and macroblocks of each unit

``fw.cases`` writes ``fw_headers``, ``fw_unsupported``, ``fw_unsupported_mpeg2``, ``fw_syntax`` and
``fw_syntax_mpeg2`` as in ``vld``, and ``fw_partitions``, ``fw_stray_mpeg2`` and ``fw_timing``. Three of the
released cases come out byte for byte as released, so ``tests/cases/wide/`` holds only ``fw_headers``
(16x8 vector records now carry their shape), ``fw_unsupported`` (a slice with 17 references takes the place
of one with 5) and the new cases, with ``isa``.

H.264 program
-------------

The I slice loop, with its I_NxN path, is the one of release 1.1, word for word. The simulator runs the
``workload`` case in 25,833 cycles on both images, 83.2 cycles a macroblock at eight lanes, and the
derivative's testbench gives ``FIGURE mb_cycles 85.95`` with this image, as ``vld``'s does.

A P slice takes up to 16 active references. One with more ends with status 1 after its header, and the
limit of 32 still gives status 2 before it. ``num_ref_idx_l0_active_minus1`` enters the parameter record as
bits 1:0 in bits 83:82 and bits 3:2 in bits 91:90.

P_L0_16x16 keeps its loop. The other types leave it on ``mb_type`` as in ``vld`` and return through the common
tail:

- P_L0_L0_16x8 and P_L0_L0_8x16 read both ``ref_idx_l0`` values when there is more than one reference, test
  each against ``num_ref_idx_l0_active_minus1``, read both differences and issue two MVDs.
- P_8x8 and P_8x8ref0 read the four ``sub_mb_type`` values, then the four ``ref_idx_l0`` values unless the
  type is P_8x8ref0 or there is one reference, then the differences quadrant by quadrant. The reference
  indices are packed four bits each into ``r5``, which each quadrant shifts down, because MVD reads
  ``reg[rd][3:0]``. Each quadrant dispatches on its ``sub_mb_type`` to one MVD for each sub-partition, whose
  shape and indices are fixed in the instruction, so the program holds four variants of each quadrant with
  nine MVDs among them, 36 MVDs and 127 words with their fields, jump tables and jumps.
- The four ``sub_mb_type`` values are tested at once: each is below 4 exactly when their OR is, so one branch
  replaces four. A value of 4 or more ends the unit with status 2 after the header record, as a
  ``ref_idx_l0`` beyond the active count does.
- I_PCM (``mb_type`` 25 of an I slice, 30 of a P slice) sets ``CBP`` and ``CHROMA_PRED`` to 0, runs PCM and ends
  the macroblock with ``mbend pcm|coded``. ``QP_Y`` is left as it was.

The unsupported macroblock types of ``vld`` are gone, so the H.264 image no longer sends a header record with
status 1.

These are the simulator's cycles of each type, from ``fw_timing``: slices of 33 macroblocks of one type
without residual, each vector equal to its prediction so that every difference is a one-bit code. The
figure is the mean from the second macroblock's ``MBSTART`` to the last one's, which leaves out the slice
header. At eight lanes the drain takes 48 cycles a macroblock, which sets the pace of P_L0_16x16 with one
reference (47.4); every other row is the sequencer's own.

.. list-table:: Cycles a macroblock without residual (simulator)
   :header-rows: 1

   * - macroblock type
     - 1 reference
     - 16 references
   * - P_L0_16x16 (as ``vld``)
     - 39
     - 52
   * - P_L0_L0_16x8
     - 72
     - 80
   * - P_L0_L0_8x16
     - 70
     - 78
   * - P_8x8, four 8x8 sub-macroblocks
     - 150
     - 185
   * - P_8x8, four 8x4
     - 178
     -
   * - P_8x8, four 4x8
     - 178
     -
   * - P_8x8, four 4x4
     - 218
     - 253
   * - P_8x8ref0, four 8x8 (two references)
     - 147
     -
   * - I_PCM in an I slice
     - 434.6
     -
   * - I_PCM in a P slice
     - 453
     -

A P_8x8 macroblock spends about 13 cycles a quadrant on its dispatch: the ALU result that the dispatch waits
for, the redirect to the jump table, the jump to the variant and the jump to the next quadrant. I_PCM is PCM's
385 cycles (the byte alignment and 384 samples) and the macroblock's own instructions. ``fw_timing`` ends with
a slice of 33 P_Skip macroblocks (16.0 cycles a macroblock) and one of P_8x8 macroblocks of sixteen 4x4
sub-partitions alternating with P_Skip (127.1). The bench run ``h264_p`` measures every slice of the case on
the RTL, and the derivative's specification gives those figures and the bounds that the bench holds.

MPEG-2 program
--------------

The extension search now stops at a byte-aligned start code prefix that is followed by any code other than
0xB5 (extension) or 0xB2 (user data), and returns -2. It peeks 24 bits at each byte and falls through to the
next byte when they are not a prefix, so a byte that starts no start code takes the 15 cycles of ``vld``, and
only a prefix reads the 32 bits that tell the code. Both header units already took every negative return
other than -3 (the end of the unit) as a read past the end, so the sequence header ends with status 2 and a
picture ends with status 2 and marks the sequence as missing, the order of "VLD derivative vld_wide:
specification". Matrices read before the stray start code have been sent, and the unit-end record with
status 2 keeps them from taking effect. The peeks read zeros past the end of the unit, so a prefix in
the unit's last three bytes reads as start code 0 and ends the unit the same way, as the model does. The
check costs 5 words, and the ``mpeg2`` case takes 34,294 cycles against the 34,267 of ``vld``. The rest of the
program, the matrix routine included, is that of ``vld``'s image of release 1.2.

Image sizes
-----------

.. list-table::
   :header-rows: 1

   * - image
     - parse program
     - table build
     - table rows
     - total words
   * - MPEG-2
     - 272
     - 245
     - 70
     - 517
   * - H.264
     - 664
     - 0
     - 0
     - 664
   * - ``fl_rate``, ``eg_rate``
     - 5
     - 0
     - 0
     - 5
   * - ``vlc_rate``
     - 5
     - 18
     - 6
     - 23
   * - ``isa``
     - 614
     - 30
     - 9
     - 644

The table build is the one of release 1.1, and the MPEG-2 tables take rows 0 to 69. Rows 496 to 511, which
``vld``'s motion-vector unit kept, are free for tables, and the assembler's default range (``.rows 0, 511``)
already covered them, so no source names them. The H.264 image leaves 360 words free and the MPEG-2 image 507.

Firmware load
-------------

An image is loaded as "VLD interface" gives it: one write of ``UC_ADDR`` and then ``UC_DATA_LO`` and
``UC_DATA_HI`` for each word, now 1,024 words at addresses 0 to 1,023. The register file's state machine
takes 3 ``axil_clk`` cycles for a plain write (the accept cycle, the response, the return to idle) and 5 for
the commit of ``UC_DATA_HI`` (accept, the request, its acknowledge from the microcode, its release and the
response), so a word takes at least 8 cycles of ``axil_clk`` at 500 MHz, 16 ns, when the master issues each
write as soon as the last response is taken. 1,024 words then take 8,195 cycles with the ``UC_ADDR`` write,
16.4 us, against 8.2 us for ``vld``'s 512. This figure is derived from the register file's RTL, which is
``vld``'s with a 10-bit ``UC_ADDR``. The testbench does not measure it.

What the images leave out
-------------------------

- Everything that "VLD derivative vld_wide: specification" lists as unsupported: B, SP and SI slices, CABAC,
  the 8x8 transform, field and MBAFF coding, H.264 chroma formats other than 4:2:0, weighted prediction,
  reference list modification, adaptive reference marking and scaling matrices, each with status 1 as in
  ``vld``.
- ``intra_chroma_pred_mode`` and ``mb_qp_delta`` are still not range-checked, as the I_NxN path would lose
  its speed.
- ``pcm_alignment_zero_bit`` is not checked, and PCM reads the samples without a test of their value.
- ``MODE[9]`` is still not written by the MPEG-2 image, since nothing reads it, and the MPEG-1 stuffing code
  is still taken as a fault.
- The H.264 image keeps one SPS and the PPS with identifiers 0 to 3, as in ``vld``.

Coverage
--------

``fw_partitions`` runs every P macroblock type and every ``sub_mb_type`` in every quadrant against 1, 2 (a
one-bit ``te``) and 16 references, with skipped, Intra 4x4 and I_PCM macroblocks beside them, I_PCM in an I
slice with constrained intra prediction, and these faults, each in a slice of its own: a ``ref_idx_l0``
beyond the active count in P_L0_L0_16x8, P_L0_L0_8x16 and P_8x8, a ``sub_mb_type`` of 4 in P_8x8 and in
P_8x8ref0, and I_PCM cut short in an I and a P slice. ``fw_stray_mpeg2`` holds stray start codes after a
sequence extension, after user data and after other extensions of a sequence header, a prefix in the last
three bytes of one, and stray start codes ahead of and after the picture coding extension of I, P and B
pictures, each followed by the units that depend on the header. ``isa`` adds a unit with every partition
shape and sub-shape, reference indices up to 15, sixteen 4x4 vectors in one macroblock, PCM from an odd bit
position, an Intra 16x16 block whose ``nC`` of 8 comes from the I_PCM neighbour, MBEND's I_PCM flag alone
and with vectors, and a unit in which PCM reads past the end. Its subroutines and dispatch table stand at
address 992 and above, so its calls, returns and dispatch use bit 9 of ``target``.

On the simulator every case of the derivative's tree passes: release 1.1's cases, those whose results the
derivative's model changed, and the model's new cases (``p_partitions``, ``partition_edges``, ``pcm``,
``references_16``, ``row_480``, ``constrained_intra``, ``p_skip_intra_left``, ``mpeg2_stray``).

Simulator
---------

``wide/fw/iss.py`` is ``fw/iss.py`` with the derivative's encoding and 1,024 words. MVD predicts the partition
or sub-partition that its operand names from the model's neighbours, with blocks of the current macroblock
available once an MVD has written them, C replaced by D, and the directional rules of 16x8 and 8x16. As in the
motion-vector unit, the macroblock keeps a vector for each 4x4 block and one reference index for each 8x8
quadrant, which an MVD sets for every quadrant that it touches, and each MVD adds its shape and indices to a
list. MBEND sends one vector record for each entry in order, with the vector and reference index that the
registers hold at the partition's first block, or the P_Skip vector, or reference 0 and vector 0 when the list
is empty. Valid H.264 syntax gives every sub-partition of a quadrant the same index and never writes a block
twice, so reading the registers at MBEND gives the records that each MVD computed, except in a program such as
``isa``'s, which changes the index inside a quadrant. PCM aligns to a byte, reads 384 samples into the store
and sets every block's count to 16, and counts 385 cycles. MBEND's I_PCM flag makes the macroblock an I_PCM
neighbour. The simulator was checked against the derivative's model on every case above, which the model
writes from its own prediction.
