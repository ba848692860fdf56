VLD specification
=================

The VLD is one stream's bitstream parser and variable-length decoder for the multi-standard video decoder.
A sequencer runs syntax firmware from reloadable microcode and issues field, table and block instructions to a
shared front end. Coefficients leave on ``m_axis_coef_`` as 128-bit beats, and macroblock modes and motion
vectors leave on ``m_axis_rec_`` as 96-bit records. The block is built in ASAP7 for 1.0 GHz. Most of it sits
on the switched supply VDD_SW. The register file, the microcode, the power handshake and the isolation clamps
sit on VDD_AON.

The ports, registers and result formats are in "VLD interface" and "Stream and result formats". This document
gives the units, the instruction set, the firmware image and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - supply
     - memories
   * - always-on part: AXI4-Lite register file, firmware load, power handshake, clamps, root clock gate,
       reset registers
     - ``vld_aon``
     - AON
     - microcode, 2 x fakeram_256x64
   * - front end: stream FIFO, two-word window, barrel shifter, fixed-length and Exp-Golomb decode, short-code
       tables, CAVLC block decoder, MPEG-2 block decoder
     - ``vld_frontend``
     - SW
     - FIFO, 2 x fakeregfile_64x64
   * - sequencer: fetch, decode, issue, dispatch, loops, syntax registers, ALU
     - ``vld_sequencer``
     - SW
     - (microcode in AON)
   * - table engine: multi-level code tables, table build
     - ``vld_table``
     - SW
     - 2 x fakeram_256x128
   * - coefficient unit: placement lanes, double-buffered block store with written flags, drain
     - ``vld_coef``
     - SW
     - 4 x fakeregfile_128x64
   * - motion-vector unit: intra mode and vector prediction, above-row context, record assembly
     - ``vld_mv``
     - SW
     - 2 x fakeram_256x64
   * - output queues
     - ``vld_outq``
     - SW
     - flops

The switched units sit under ``u_core`` (module ``vld_core``) and the always-on part is ``u_aon``. Every SRAM
is instantiated through a wrapper (``vld_ram_256x64``, ``vld_ram_256x128``, ``vld_rf_128x64``,
``vld_rf_64x64``) whose macro instance is ``u_macro``. Each wrapper has a behavioral model for simulation
(``tb/models/``) that writes data as given and models the register files as two-port memories with a read
latency of one cycle.

Instruction set
---------------

A microinstruction is 64 bits. Every instruction performs one operation, which gives a 32-bit result ``R``,
writes ``R`` to register ``rd`` when ``rd`` is not 0, and then chooses the next address by its flow field.

.. list-table:: Instruction fields
   :header-rows: 1

   * - bits
     - field
   * - 63:59
     - ``op``
   * - 58:54
     - ``rd``, destination register
   * - 53:49
     - ``ra``, first source register
   * - 48:44
     - ``rb``, second source register
   * - 43:40
     - ``flow``
   * - 39:31
     - ``target``, a microcode address
   * - 30:0
     - ``operand``, by operation

.. list-table:: Flow
   :header-rows: 1

   * - code
     - name
     - next address
   * - 0
     - NEXT
     - the next address
   * - 1
     - JUMP
     - ``target``
   * - 2
     - BZ
     - ``target`` if ``R`` is 0
   * - 3
     - BNZ
     - ``target`` if ``R`` is not 0
   * - 4
     - BNEG
     - ``target`` if ``R[31]`` is 1
   * - 5
     - DISP
     - ``target + min(R, 15)``, unsigned
   * - 6
     - CALL
     - ``target``, pushing the next address (a stack of four)
   * - 7
     - RET
     - the address on top of the stack

Straight-line code issues one instruction a cycle. The instruction that follows a JUMP, CALL, RET or LOOP
issues 4 cycles after it. A conditional flow holds issue until its result. With the front end free and the
window ready, the next instruction issues 3 cycles after an ALU instruction and 4 cycles after a field that
completes in one cycle, and the target of a taken branch or dispatch 5 and 6 cycles after them. A LOOP
instruction runs its body with no bubbles. A CALL beyond four deep and a RET with an empty stack are not
allowed.

.. list-table:: Operations
   :header-rows: 1

   * - op
     - name
     - result ``R`` and action
   * - 0
     - NOP
     - 0
   * - 1
     - GETU
     - ``u(n)``, the next ``n`` bits, ``n = operand[4:0] + 1``, and 0 while the unit's error flag is set. A
       field whose own read crosses the end of the unit returns the bits before the end with zeros after
       them, and sets the flag, so only later fields return 0
   * - 2
     - PEEK
     - the next ``n`` bits without advancing, and 0 while the unit's error flag is set
   * - 3
     - SKIP
     - 0, advances ``n`` bits
   * - 4
     - UE
     - ``ue(v)``
   * - 5
     - SE
     - ``se(v)``, sign-extended
   * - 6
     - TE
     - ``te(v)`` with range ``reg[ra]``: ``!u(1)`` when the range is 1, else ``ue(v)``
   * - 7
     - ME
     - ``me(v)``: ``coded_block_pattern`` from ``ue(v)`` through the H.264 mapping for chroma formats 1 and 2,
       the intra column when ``operand[0]`` is 0 and the inter column when it is 1
   * - 8
     - VLC
     - a table-coded value: table descriptor in ``operand[11:0]`` (see Table engine)
   * - 9
     - ALIGN
     - 0, advances to the next byte boundary of the unit
   * - 10
     - MORE
     - H.264 ``more_rbsp_data()``, 1 or 0, and 0 while the unit's error flag is set
   * - 11
     - EOU
     - bit 0 is 1 when every bit of the unit has been read, and bit 1 is the unit's error flag (see Front
       end), so ``R`` is 3 after a read past the end
   * - 12
     - NEXTUNIT
     - 0. Discards the rest of the current unit when ``operand[0]`` is set or when any field, block or
       end-of-data instruction has run on the unit. Then, if the run permit is low, the sequencer stops here
       (see Run permit). Otherwise it waits until the next unit's first beat is in the window. This is the
       unit boundary. After a reset the first unit of the stream is the current unit, so a NEXTUNIT that
       finds a unit on which nothing has run, with ``operand[0]`` clear, keeps that unit and only waits for
       its first beat.
   * - 13
     - ALU
     - ``reg[ra] op B``, where ``B`` is ``operand[15:0]`` sign-extended when ``operand[20]`` is 1, else
       ``reg[rb]``; ``op = operand[19:16]``: 0 ADD, 1 SUB, 2 AND, 3 OR, 4 XOR, 5 SHL, 6 SHR, 7 SAR, 8 MOV (B),
       9 SLT (signed, 1 or 0), 10 SEQ (1 or 0), 11 MIN (signed), 12 MAX (signed), 13 SLTU. Shifts use ``B[4:0]``.
       Functions 14 and 15 are reserved and give 0
   * - 14
     - LOOP
     - 0. Runs the body from the next address to ``target`` inclusive ``count`` times, where ``count`` is
       all 32 bits of ``reg[ra]``, unsigned, when ``ra`` is not 0, else ``operand[15:0]``. A count of 0 skips
       the body. The flow field of a LOOP must be NEXT. The loop stack holds two loops, and only the inner
       one steps, when an instruction at its last address issues, whatever that instruction's flow. It then
       repeats, or after its last pass it ends and the outer loop becomes the inner one, which steps as well
       when its last address is the same. A third LOOP pushes the outer loop out. When the last word of the
       body branches, jumps, calls or returns, the loop steps as that word issues, and a taken flow then goes
       to its own target. A loop left by a branch stays on the stack and steps again whenever an instruction
       at its last address issues while it is the inner loop, until it ends or is pushed out. While it is
       there, the loop below it does not step at its own last address
   * - 15
     - MBSTART
     - 0. Starts the macroblock at (``MB_X``, ``MB_Y``): takes a free store half, loads the neighbours'
       context, clears the macroblock's state. Waits while both store halves are full
   * - 16
     - MBEND
     - 0. Ends the macroblock: sends its records, hands its store half to the drain when ``operand[3]`` is
       set, and writes its context. Flags: ``operand[0]`` skipped, ``[1]`` send the intra mode record,
       ``[2]`` send the vector records, ``[3]`` coded (drain), ``[4]`` unsupported (status 1), ``[5]``
       syntax error (status 2). The unit's error flag gives status 2 as well. A macroblock with a status
       other than 0 sends its header record alone and drains nothing. With no flags the header record is
       sent alone. The header takes ``MB_TYPE[5:0]`` (0 for a skipped H.264 macroblock), ``QP[5:0]`` and
       ``CBP[5:0]`` in H.264 or ``CBP[11:0]`` in MPEG-2. The records follow in the order header, intra mode,
       vectors, in either format. The intra mode record holds the modes of the last IMODES (all 2 after a
       reset of the switched domain). In MPEG-2 one vector record holds the two predictors. In H.264 the
       first vector record holds the last 16x16, upper or P_Skip vector of the macroblock (reference 0 and
       vector 0 when there is none), and a second follows once a lower MVD has run
   * - 17
     - UNITEND
     - 0. Sends the unit-end record with the unit's status and macroblock count. ``operand[1:0]`` is a
       status for the unit as a whole (1 unsupported, 2 syntax error, and 3 gives 2), merged with those of its
       macroblocks and with status 2 when the unit's error flag is set (the larger wins)
   * - 18
     - RESID
     - 0. H.264 residual of the macroblock, run by the front end and the coefficient unit on their own:
       ``operand[0]`` Intra 16x16, the coded block pattern from ``CBP``. The sequencer waits until it is done.
       An invalid code sets the unit's error flag (see Front end)
   * - 19
     - M2BLK
     - 0. One MPEG-2 block: ``operand[3:0]`` block number, ``operand[4]`` intra, ``operand[6:5]`` component
       (0 Y, 1 Cb, 2 Cr). Uses the DCT tables named in ``TBL_DCT`` and ``TBL_DC``. The sequencer waits until it
       is done. An invalid code or value sets the unit's error flag (see Front end)
   * - 20
     - IMODES
     - 0. H.264 Intra 4x4 prediction modes: sixteen ``prev_intra4x4_pred_mode_flag`` and
       ``rem_intra4x4_pred_mode`` pairs, one a cycle, and the derived ``Intra4x4PredMode`` of each block
   * - 21
     - MVD
     - 0. H.264 vector of one partition: ``ref_idx`` in ``reg[rd][1:0]`` (``rd`` is a source here and is not
       written), ``mvd`` in ``reg[ra]`` (horizontal) and ``reg[rb]`` (vertical); ``operand[1:0]`` partition: 0
       16x16, 1 upper 16x8, 2 lower 16x8
   * - 22
     - MVSKIP
     - 0. H.264 P_Skip vector
   * - 23
     - M2MV
     - 0. MPEG-2 forward vector component: ``motion_code`` in ``reg[ra]``, ``motion_residual`` in
       ``reg[rb]``, ``operand[0]`` 0 horizontal, 1 vertical; updates the predictor with the ``F_CODE``
       range rule. The unit takes ``motion_code`` from bits 5:0 and ``motion_residual`` from bits 7:0, and
       an ``f_code`` of 0 as 1 and one above 9 as 9
   * - 24
     - M2RESET
     - 0. MPEG-2: ``operand[0]`` resets the vector predictors to 0, ``operand[1]`` resets the DC predictors to
       ``1 << (intra_dc_precision + 7)``. A reset of the switched domain also sets both vector predictors to 0,
       so an MBEND with the vectors flag before the first M2MV after it sends vector 0
   * - 25
     - TSTAGE
     - 0. Copies ``instruction[47:0]`` into slot ``instruction[50:48]`` (0, 1 or 2) of the 128-bit table
       staging register (slot 2 takes bits 31:0 only). Fields ``rd``, ``ra``, ``rb``, ``target`` and
       ``flow`` do not apply; the flow is NEXT
   * - 26
     - TWRITE
     - 0. Writes the staging register to table row ``operand[8:0]`` (0 to 511) and clears it
   * - 27
     - RECORD
     - 0. Sends one record on ``m_axis_rec_``, in order with the records of MBEND and UNITEND: the kind
       ``operand[3:0]`` in bits ``[95:92]``, ``reg[rd][27:0]`` in ``[91:64]`` (``rd`` is a source here and is
       not written), ``reg[ra]`` in ``[63:32]`` and ``reg[rb]`` in ``[31:0]``, with ``tlast`` from
       ``operand[4]``. Waits while the record path holds an earlier record

A field instruction that needs more bits than the window holds waits for the stream. The window is
counted as holding data once it has two words, or the unit's last beat, so the first field of a unit waits
for its second beat even when the first beat would hold it. Field results are written in order, and an
instruction that reads a register waits for an earlier write to it.

Syntax registers
----------------

There are 32 registers of 32 bits. ``R0`` reads as 0. Registers 16 to 28 are also read by the units and by
record assembly; the firmware writes them like any other register.

.. list-table::
   :header-rows: 1

   * - register
     - name
     - use
   * - 16
     - ``MB_X``
     - macroblock column
   * - 17
     - ``MB_Y``
     - macroblock row
   * - 18
     - ``PIC_W``
     - picture width in macroblocks
   * - 19
     - ``MB_TYPE``
     - for the header record (H.264 ``mb_type``; MPEG-2 ``macroblock_type`` flags)
   * - 20
     - ``CBP``
     - coded block pattern
   * - 21
     - ``QP``
     - H.264 ``QP_Y``, MPEG-2 ``quantiser_scale_code``
   * - 22
     - ``SLICE_XY``
     - first macroblock of the slice: row in ``[24:16]``, column in ``[8:0]``
   * - 23
     - ``MODE``
     - ``[0]`` format (0 MPEG-2, 1 H.264), ``[2:1]`` chroma format (1, 2, 3), ``[3]`` intra_vlc_format,
       ``[4]`` H.264 P slice, ``[6:5]`` intra_dc_precision, ``[7]`` intra macroblock, ``[8]``
       constrained_intra_pred_flag
   * - 24
     - ``F_CODE``
     - MPEG-2 ``f_code[0][0]`` in ``[3:0]``, ``f_code[0][1]`` in ``[7:4]``
   * - 25
     - ``TBL_DCT``
     - table descriptors: B.14 in ``[11:0]``, B.15 in ``[23:12]``
   * - 26
     - ``TBL_DC``
     - table descriptors: ``dct_dc_size_luminance`` in ``[11:0]``, ``dct_dc_size_chrominance`` in ``[23:12]``
   * - 27
     - ``CHROMA_PRED``
     - H.264 ``intra_chroma_pred_mode`` for the header record
   * - 28
     - ``NUM_REF``
     - H.264 ``num_ref_idx_l0_active_minus1 + 1``

Front end
---------

The FIFO holds 64 words of 128 bits in two fakeregfile_64x64 macros side by side. The window holds two
words and a third is prefetched, so the macro's read latency stays out of the pointer loop. The bit pointer
moves in one cycle after a fixed-length field, and a new fixed-length field of up to 32 bits can be taken in
the next cycle. An Exp-Golomb field takes at most two cycles: the leading zeros are counted in the first, and
the value and pointer are set in the second. Codes of up to 9 bits (``ue`` values 0 to 30) are taken in one
cycle. The Exp-Golomb variants ``ue``, ``se``, ``te`` and ``me`` share one decoder, as in section 3.2.1 of
"Reconfigurable Parser Architecture Design with Microprogrammed Controller for Multiple Purposes".

Short-code tables beside the shifter decode H.264's ``coeff_token`` (with the trailing ones' signs),
``level_prefix`` with ``level_suffix``, ``total_zeros`` and ``run_before``, each in one cycle, except the
long level codes below. All CAVLC tables are in logic, because the standard fixes them and they are small, so
the table macros serve MPEG-2 and any firmware-defined code.

The CAVLC block decoder in the front end runs RESID. It walks the blocks of the macroblock in the order of
the standard's ``residual()`` syntax for 4:2:0, skips blocks that the coded block pattern leaves out, computes
``nC`` from the neighbouring blocks' total coefficient counts (left macroblock, above macroblock from the
context, and blocks of the current macroblock), and sends each nonzero coefficient with its position in
macroblock order to the coefficient unit. Levels are decoded from the highest frequency down, so a block's
levels are held until its runs place them.

Long level codes (from release 1.1). A ``level_prefix`` of 18 or 19 gives a code of 34 or 36 bits, longer than
the 32-bit window, so the level decoder reads it in two steps. When the first 18 bits of the window are zero
it moves the pointer by those 18 bits and stores nothing. In the next cycle in which the window is ready, a 1
in the first bit means prefix 18 and a 15-bit ``level_suffix`` (the pointer moves 16 bits), and 01 means
prefix 19 and a 16-bit ``level_suffix`` (the pointer moves 18 bits). The level is then formed and stored as
for a shorter code, and ``suffixLength`` steps up as the standard gives (every such level is above 96 in
magnitude). A long code therefore takes two cycles, and no other code changes its timing. Levels are kept as a
16-bit ``levelCode`` (level ``levelCode / 2 + 1`` for an even code, ``-(levelCode + 1) / 2`` for an odd one),
which holds every level of an 8-bit stream.

.. list-table:: Level codes by prefix (levelCode for suffixLength 0 to 6, trailing-ones adjustment included)
   :header-rows: 1

   * - ``level_prefix``
     - code bits
     - levelCode
     - level magnitude
     - decoded from
   * - 15
     - 28
     - 30 to 5,055
     - 16 to 2,528
     - release 1.0
   * - 16
     - 30
     - 4,126 to 13,247
     - 2,064 to 6,624
     - release 1.0
   * - 17
     - 32
     - 12,318 to 29,631
     - 6,160 to 14,816
     - release 1.0
   * - 18
     - 34
     - 28,702 to 62,399
     - 14,352 to 31,200
     - release 1.1
   * - 19
     - 36
     - 61,470 to 65,535, not 65,534
     - 30,736 to 32,767, and to 32,768 for a negative level
     - release 1.1

A prefix of 19 whose ``levelCode`` is 65,534 or above 65,535 gives a level outside -32,768 to 32,767, the
coefficient range of an 8-bit stream, and a prefix of 20 or more has no valid level. Both are invalid residual
codes (below). The block does not check the bound of 15 on ``level_prefix`` that the standard sets for profiles
66, 77 and 88. In release 1.0 every prefix of 18 or more is an invalid residual code.

Each step moves the pointer only in a cycle in which the window is ready, as every field does. A long code
that reaches past the end of the unit is a read past the end: each step whose move passes the last kept byte
raises ``OVERRUN`` and sets the unit's error flag. A second step that starts past the end reads zeros, which is
a prefix of 20 or more and an invalid residual code as well.

The MPEG-2 block decoder runs M2BLK. For an intra block it decodes ``dct_dc_size`` through the table named in
``TBL_DC`` and ``dct_dc_differential``, and adds the component's DC predictor. It then decodes run and level
pairs through the B.14 or B.15 table until end of block, reading the sign bit and the escape's 6-bit run and
12-bit level itself, and the special first code of a non-intra block.

End of data. ``MORE`` looks at the unit's last kept byte and returns 0 when only the stop bit and its
trailing zeros remain. ``EOU`` sets bit 0 when the pointer has reached the end of the last kept byte. Both
wait until the unit's ``tlast`` beat is in the window when the answer depends on it. The last 1 of the last
kept byte is taken as the stop bit, also in a unit whose data ends on its last bit with no stop bit, and
``MORE`` returns 0 from that bit on. A last kept byte of 0 is taken as holding its stop bit in its first bit.
A code that ends exactly at the end of the unit is no read past the end.

A field or block decoder that advances the pointer past the end of the last kept byte reads zeros there,
raises the ``OVERRUN`` event and sets the unit's error flag. A ``PEEK`` past the end sets nothing. The block
decoders also set the flag on an invalid residual code (below), which raises no ``OVERRUN``. The flag is
sticky and clears when NEXTUNIT moves to the next unit. ``EOU`` returns it in bit 1, and MBEND and UNITEND
merge it into their records as status 2, so firmware that branches on ``EOU`` being nonzero still sees the
end of the unit. While the flag is set, ``GETU``, ``PEEK`` and ``MORE`` return 0, as they do past the end of
the unit, so firmware that ends a slice on a ``MORE`` or a peeked code of 0 ends the unit after the macroblock
in which the flag was set.

Invalid residual codes. A block decoder that meets one of the codes below sets the unit's error flag before
the sequencer sees its RESID or M2BLK complete, and decodes on as the table gives, to the end of its block and
macroblock. Nothing it sends after the code counts, because MBEND then sends the header record alone with
status 2 and the macroblock drains nothing.

.. list-table:: Invalid residual codes
   :header-rows: 1

   * - decoder
     - code or value
     - taken as
   * - RESID
     - a ``coeff_token`` that the table for ``nC`` lacks
     - 16 bits, no coefficients
   * - RESID
     - ``TotalCoeff`` 16 in a block of 15 coefficients
     - as decoded
   * - RESID
     - a ``total_zeros`` that the table for ``TotalCoeff`` lacks
     - 0 bits, value 0
   * - RESID
     - ``TotalCoeff + total_zeros`` beyond the block
     - as decoded
   * - RESID
     - a ``run_before`` that the table for ``zerosLeft`` lacks
     - 0 bits, value 0
   * - RESID
     - ``run_before`` above ``zerosLeft``
     - ends the block's runs
   * - RESID
     - a ``level_prefix`` of 20 or more, or of 19 with a level outside -32,768 to 32,767 (release 1.0: a
       ``level_prefix`` of 18 or more)
     - as a prefix of 19, so the second step moves the pointer 18 bits
   * - M2BLK
     - a code whose table entry is a leaf of length 0 (no code)
     - the entry's value, end of block in the MPEG-2 image's DCT tables
   * - M2BLK
     - an escape level of 0 or -2048
     - written as read
   * - M2BLK
     - a coefficient at scan position 64 or beyond
     - placed at the position's low 6 bits
   * - M2BLK
     - an intra DC value outside 0 to 2^(8 + ``intra_dc_precision``) - 1
     - sent modulo 4096, kept by the predictor

Table engine
------------

The two fakeram_256x128 macros hold 512 rows of 128 bits (rows 0 to 255 in ``u_mem0``). A row holds eight
16-bit entries, entry ``e`` in bits ``[16e+15:16e]``. A table descriptor is 12 bits: the first row in
``[8:0]`` and the number of index bits ``k - 1`` in ``[11:9]`` (``k`` from 1 to 8).

A lookup peeks ``k`` bits as index ``i`` and reads entry ``i mod 8`` of row ``first + i / 8``.

- A leaf (bit 15 set) gives the code length ``[14:11]`` (0 to 15 bits consumed at this level) and the value
  ``[10:0]``. The pointer advances by the length, and the value is the result.
- A node (bit 15 clear) consumes all ``k`` bits, and gives the next level's ``k - 1`` in ``[14:12]`` and its
  first row in ``[8:0]``.

A first-level hit takes two cycles and each further level two more. TWRITE and lookups are served in
instruction order, so a lookup always sees every earlier write. For MPEG-2 DCT tables the value holds the run
in ``[10:6]`` and the level in ``[5:0]``. A level of 0 with a run of 0 is end of block, and a level of 0 with a
run of 1 is escape.

In H.264 mode rows 496 to 511 (the top of ``u_mem1``) hold the upper two bits of each column's context
vector components (see Motion-vector unit), so H.264 firmware must not write them.

Coefficient unit
----------------

The store is four fakeregfile_128x64 register files. Each half (words 0 to 63 and 64 to 127 of every macro)
holds 1,024 coefficients: coefficient ``i`` of a macroblock is in macro ``(i / 4) mod 4``, word
``half * 64 + i / 16``, lane ``i mod 4``. MBSTART gives decode a free half, while the other half drains.

Zeros are never written. One written flag per macro word and half (512 flops) marks what the current
macroblock wrote. The first write to a word writes all 64 bits, with zeros around the coefficient, and later
writes to it use the lane's write mask. An unflagged word drains as zeros, and the flags of a half clear when
its drain ends.

``COEF_LANES`` is the number of coefficients placed or drained a cycle (4 or 8). The drain reads
``COEF_LANES / 4`` macros a cycle and sends one beat each ``8 / COEF_LANES`` cycles.

Motion-vector unit
------------------

The unit derives H.264 Intra 4x4 prediction modes and motion vectors from the left, above, above-right and
above-left neighbours, following the standard's rules (median, 16x8 directional, P_Skip, and D in place of an
unavailable C), and MPEG-2 forward vectors from the predictor with the ``f_code`` range rule. Availability
comes from the picture edges and ``SLICE_XY``: the above row is available when it is at or after the slice's
first macroblock.

The above-row context is one 64-bit entry a macroblock column, column ``x`` in ``u_mem[x mod 2]`` row
``x / 2``, so the entries of ``x`` and ``x + 1`` are read in one cycle.

.. list-table:: Context entry
   :header-rows: 1

   * - bits
     - content
   * - 15:0
     - total coefficient counts of the bottom row's four luma blocks (blocks 10, 11, 14, 15), 4 bits each,
       saturated at 15
   * - 31:16
     - counts of the bottom Cb blocks 2 and 3, then Cr blocks 2 and 3
   * - 33:32
     - kind: 0 intra other than 4x4, 1 Intra 4x4, 2 inter
   * - 49:34
     - Intra 4x4: the bottom row's modes (blocks 10, 11, 14, 15)
   * - 63:34
     - inter: horizontal component ``[13:0]`` in ``[47:34]``, vertical ``[13:0]`` in ``[61:48]``,
       ``ref_idx`` in ``[63:62]``

A count of 15 or 16 gives ``nC`` of 8 or more either way, so saturating at 15 leaves the ``coeff_token``
table unchanged. The upper bits ``[15:14]`` of both vector components go to the table macro, four bits a
column, 32 columns a row in rows 496 to 510, which the unit reads and writes back through a 128-bit row
register as the macroblock column moves on. The entry of column ``x - 1`` is held in a register before the
current row overwrites it, for the above-left neighbour.

Record assembly is in this unit. MBEND sends the header record from the syntax registers, then the intra mode
record or the vector records. A following MBEND waits until these records have left before it takes its own
header. RECORD loads its record into the header register once the earlier records have left, and a following
MBEND waits until it has been sent. UNITEND also waits until the earlier records have left. Only then does it
take the unit's first 32 bits, its status and its macroblock count into the unit-end record, which is held
until it has been sent.

Run permit, reset entry and firmware reload
-------------------------------------------

The always-on part sends a registered run permit into the switched domain: the clamps are off and
``FW_VALID`` is set. After any reset of the switched domain the sequencer waits for the permit and then
starts at address 0, the reset entry, where the firmware runs its table build before it parses.

When the permit falls while the sequencer runs, the sequencer finishes the current unit and stops at the next
NEXTUNIT, and ``STATUS.STOPPED`` is set. The microcode accepts writes only while the sequencer is stopped or
its domain is in reset or isolated. When the permit rises again the sequencer restarts at address 0, so a new
image always runs its table build first.

The front end holds its own ``tready`` low until the run permit has arrived, so the two sides of the
``tready`` clamp never disagree about a transfer. From then until the next reset of the switched domain it
takes beats while its FIFO has room, whatever the permit. The sequencer tests the permit only while it waits
at a NEXTUNIT, so a permit that falls and rises again between two NEXTUNITs has no effect.

Firmware image
--------------

An image is 512 words of 64 bits, loaded through the register file at addresses 0 to 511. Address 0 is the
reset entry. Each image holds the parse program and a table-build routine that the reset entry calls. The
assembler (``fw/asm.py``) builds ``fw/mpeg2.hex`` and ``fw/h264.hex`` and reports their word counts.

.. list-table:: Image sizes
   :header-rows: 1

   * - image
     - parse program
     - table build
     - table rows
     - total words
   * - MPEG-2
     - 267
     - 245
     - 70
     - 512
   * - H.264
     - 492
     - 0
     - 0
     - 492

The H.264 image keeps one SPS, the last one received, whatever its ``seq_parameter_set_id``, and the PPS with
identifiers 0 to 3. A PPS with a larger identifier ends its unit with status 1 and is not kept, and a slice
that names one ends with status 1. A slice whose PPS names another SPS identifier than the kept one's ends
with status 2, as it does when no SPS has been received. An MPEG-2 sequence header with a horizontal or
vertical size of 0 ends its unit with status 2.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 1.0 ns
     - every unit, the microcode and the power handshake
   * - ``axil_clk``
     - 2.0 ns
     - the AXI4-Lite port and the register file; divided from ``clk`` by the chip, rising with every other
       ``clk`` rising edge

The two clocks have one source and a fixed phase, so paths between them are timed as synchronous paths.
There are no asynchronous inputs and no synchronizers. Every reset is synchronous and is registered once at
its port in the always-on part.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - 1.0 and 2.0 ns
     - ``scan_en`` = 0
   * - ``sleep``
     - 1.0 and 2.0 ns
     - ``scan_en`` = 0, clamp enable = 1
   * - ``shift``
     - both 10 ns
     - none

Power intent
------------

.. list-table::
   :header-rows: 1

   * - supply
     - region
     - holds
   * - VDD_AON
     - the always-on area on the south edge
     - register file, firmware load, microcode macros, power handshake, clamps, root clock gates, port reset
       registers
   * - VDD_SW
     - the rest of the core
     - every other unit and ten macros (FIFO, tables, store, context)
   * - VSS
     - the whole core
     - shared by both

Every signal that leaves the switched domain passes a clamp in the always-on part before it reaches a port, an
always-on flop or a macro: an AND2 cell (clamp to 0) for the stream ``tready``, the result ``tvalid``,
``tdata`` and ``tlast``, the microcode address and enables, the status and counts into the register file, and
the scan outputs of chains 2 to 15, and an OR2 cell (clamp to 1) for the idle flag that ``pwr_sleep_ack``
reads. The clamp enable comes from one flop that resets to 1 and otherwise follows ``pwr_iso_en``, and it is
held off while ``scan_en`` is high so that the chains shift through the clamps. The run permit into the
switched domain needs no clamp. The UPF (constraints/vld.upf) is written from the synthesized netlist by
``make upf`` and names every clamp instance.

The sleep and wake sequence at the ports is given in "VLD interface", section Sleep and wake. The
switched root clock gate is held open while ``pwr_sw_rst_n`` is low, so the synchronous resets of the switched
domain see clock edges, and the reset must last 8 cycles after the supply is good because each unit's reset
copy is pipelined.

Floorplan
---------

The outline is frozen. It was sized from the netlist at the freeze, in which the standard cells take 4,379
um2 and the twelve macros 7,210 um2. At 52% starting utilization the core needs 22,285 um2, which as a 3:2
rectangle on the site grid is 183.006 x 121.770 um (3,389 sites by 451 rows). With a margin of 1.08 um on
each side the die is 185.166 x 123.930 um, or 22,948 um2, within the outline goal of 22,950 um2. The flow
settings hold the core as these numbers, so a later netlist changes only the utilization that the floorplan
stage reports, and the floorplan check fails a die, core or row count that differs from them. An early
estimate of 206 x 137 um assumed 50,000 cells, and synthesis gives about 29,000 at eight lanes.

.. list-table:: Macros
   :header-rows: 1

   * - macros
     - size (um)
     - place and orientation
   * - 2 x fakeregfile_64x64 (FIFO)
     - 8.36 x 28.0
     - west edge beside the stream pins, stacked, MY so that the pins face the front end
   * - 2 x fakeram_256x128 (tables)
     - 16.72 x 84.0
     - north edge on either side of the table engine, MY and R0, facing each other
   * - 2 x fakeram_256x64 (microcode)
     - 16.72 x 42.0
     - south edge inside the always-on area, MY and R0, facing each other across a 20 um channel that holds
       the fetch address path and its clamps
   * - 2 x fakeram_256x64 (context)
     - 16.72 x 42.0
     - north edge west of the store, both MY
   * - 4 x fakeregfile_128x64 (store)
     - 8.36 x 33.6
     - east edge, two facing pairs (MY and R0) with the lane logic in their 16 um channel, flush with the north
       edge

Macros stand in R0 or MY only, because their supply pins are horizontal M4 straps that the vertical M5 straps
must cross, and every macro pin is on its west edge in R0. Each macro's origin is on a multiple of the M4
pitch (48 nm), so its pins lie on tracks, and its pin column sits halfway between two M5 tracks, so that a via
on a track never reaches the macro's M4 supply straps. Channels beside macros are at least 14 um wide,
because narrower rows get no taps.

Global placement keeps one free site to the right of every cell at a target density of 60%. The netlist
with the ``RECORD`` operation, about 1,000 cells larger than the frozen one, left one to six gcell edges over
capacity after repair without that padding, and with it global routing ends without overflow.

The always-on area is an exclusive fence from the east side of the second table macro to the east edge, 45.9
um tall (the 42 um microcode macros and 14 rows), which is 111.2 x 45.9 um. The stream pins are on the west
edge north of the always-on height, the result pins on the east edge within it, and the AXI4-Lite, power,
reset, clock, ``irq`` and scan pins on the south edge within the always-on span, so that every port buffer of
always-on logic stands on VDD_AON rows. ``s_axis_tready`` is the lowest west pin, outside the fence; its clamp
and port buffer stand at the fence's west end. The clock pins enter below the die's centre, where the tree's
root stands.

Power grid
----------

M1 and M2 carry the rails. Straps run on M5 (0.312 um), M6 (0.288 um) and M7 (0.544 um), each at a 5.4 um
pitch, and M8 and M9 form a mesh for power alone with straps of 1.8 um, just under the width from which a via
to them needs two cuts. In the switched area the mesh carries VSS and VDD_SW at an 8 um pitch; in the
always-on area it carries VSS and VDD_AON at 12 um, the least pitch at which the grid generator keeps all
three nets' straps there. VSS straps stand at the same offsets in both grids, so they line up across the
fence and are joined there. The store and FIFO register files draw about 10 mA each, so they get M5 straps of
their own every 1.62 um, clear of their pin columns, which spread the current over more M6 crossings. Over the
store they also get M6 straps every 1.8 um, joined to the core's M7. Rows stop short of a macro's halo, and
the halo cuts the core straps, so a pair of M5 straps stands just outside the halo of each store macro to
feed the row ends, where the store's macro clock buffers stand. Such pairs beside every switched macro took
enough M3 tracks with their via stacks to make global routing overflow. The other macros' M4 supply straps are crossed by the
M5 straps of their domain. Supply pins of every cell, taps and fill included, are connected by region in a
script that counts them, and a count with an open pin stops the flow.

Bumps of 16 um stand on a 40 um grid over the block, columns at x = 16, 56, 96, 136 and 176 um and rows at
y = 20, 60 and 100 um, so that the east column stands over the coefficient store. VSS takes seven sites,
VDD_SW six and VDD_AON two, both in the always-on row, which carry its load without straps over the switched
area. Each bump feeds every M9 strap of its net with at least half its width under the pad, at points 2 um
apart along it, which is how sign-off is given the sources. The limit is 2.4% of the supply at the typical
corner on each net. The drop is taken at the power of the peak workload, the bench run ``workload``. Its
stream is H.264 CAVLC of level 6.2, with I slices of I_NxN (92%) and I_16x16 macroblocks at QP 26 to 30 and
about 128 bits a macroblock, level 6.2's rate at 8K60. Its activity is counted over the middle half of
its macroblocks, where the bench measures the steady state, so that the reset, the firmware load and the idle
tail are left out.

Clock tree
----------

``clk`` enters at the south edge and drives the root buffer beside the pin. Below it the always-on root gate
feeds the always-on registers and the microcode macros, and the switched root gate, standing in the always-on
area under the die's centre, drives a trunk buffer at the core's centre, from which a balanced tree of LVT
buffers reaches the unit clock gates (ICGx2 in LVT) and the registers. The tree is routed on M5 and M6 with
double spacing; the router keeps the least width on those layers, so double width is not built. The
SRAM clock pins are taken off the network while the tree is built and then hung on the register tree, each
behind a buffer beside the macro on the branch whose arrival, with that buffer, comes nearest 15 ps ahead of
the registers' mean. The early clock eases hold at the macro inputs and setup from the macro outputs, while
setup into the macros has hundreds of picoseconds to spare.
``axil_clk`` has a tree of its own in the always-on area.

Insertion delay at the slow corner must be at most 350 ps on ``clk`` and 420 ps on ``axil_clk``, macro clock
pins included. Port registers of each clock must lie within 5% of the period of their mean arrival, which is
50 ps on ``clk``, so the always-on port registers of ``rst_n`` and ``pwr_`` hang on a branch matched to the
switched leaves.

The timing record (``make timing_record``, run by ``make signoff``) gives, from the final layout, the worst
setup paths at SS and hold paths at FF with the delay split into clock latency, clock-to-output, cell delay by
unit and wire delay, both halves of the branch loop (sequencer through the clamps into the microcode macros,
and the instruction back into the sequencer), and each macro group's clock arrival against the registers'
mean.

Scan
----

Every flop is swapped for its scan twin after the floorplan, and the chains are stitched by location after
the first global placement. There are 16 chains, one clock and one supply each: chain 0 on ``axil_clk`` in the
always-on area, chain 1 on ``clk`` in the always-on area, and chains 2 to 15 on ``clk`` in the switched domain,
balanced within 1%. ASAP7's scan flops have only an inverted output, so each chain inverts at every flop.
``scan_en`` has its own buffer tree and drives the test enable of every clock gate.
