Design review
=============

The plan was reviewed before design work from the statement of work and the plan alone, and again later
from the plan and the requirements alone. Each row is a case that failed on the plan as written,
what we changed, and the test or run that covers it. Rows 18 to 22 come from the second review. Rows 23 to 50
come from reading the first full pass and from the damaged-stream and instruction-set runs; the result-record
change of rows 24 to 36 was reviewed from the statement of work and the specification alone before it was
built. Rows 51 to 58 come from the review of the release 1.1 change (long level codes), made from the
statement of work, the specification and the change plan before its RTL was written, and from writing its
tests. Rows 59 to 62 restate the review of the derivative ``vld_wide``'s plan, and rows 63 to 72 come from
the review of the derivative's specification, made from the statement of work, the specification and the
change plan alone before its RTL was frozen, and from writing its model. Rows 73 to 79 are defects found on
releases 1.1 and 2.0 after their release, mended in releases 1.2 and 2.0.1, and row 80 one found on releases
1.2 and 2.0.1, mended in releases 1.3 and 2.0.2.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Field rates counted at the stream port pass a slow parser, because the FIFO and window hold 268
       fields of 32 bits ahead of it, and 1-bit codes move one word in 256 cycles.
     - serious
     - Rates are counted only in steady state, from the first cycle that ``tready`` falls with ``tvalid``
       high, over at least 200 words, one code length a run. Each rate firmware states its loop body.
     - bench run ``rates`` (three measurements), which fails below one field a cycle (two for a table-coded
       field)
   * - 2
     - One field a cycle with two-cycle Exp-Golomb and table fields needs 148 cycles for an intra 4x4
       macroblock of 120 bits of short codes, against 128.
     - serious
     - RESID runs the whole residual in the front end, CAVLC codes decode in one cycle from logic tables,
       short Exp-Golomb codes take one cycle, and repeated syntax uses zero-overhead loops.
     - bench run ``workload`` (``FIGURE mb_cycles``), ``coef_rate``, ``h264_p`` (``tokens`` case: every
       ``coeff_token`` of the four luma tables)
   * - 3
     - A 64-bit above-row entry cannot hold every H.264 P partition's context, and the above-left neighbour at
       the last column was missing.
     - serious
     - The entry holds counts, a kind, and intra modes or one vector. P macroblocks are limited to those with
       one bottom-row vector, and others end the unit with status 1. Column ``x - 1`` is held for D.
     - bench run ``h264_p``
   * - 4
     - Clearing the store by row leaves stale coefficients in macros that the row's write did not touch.
     - serious
     - One written flag per macro word and half; unflagged words drain as zeros; a first write writes the
       whole word.
     - bench run ``backpressure`` on the ``dc_after_dense`` case
   * - 5
     - Sleep at a slice boundary loses accepted words, and a stream that idles mid-unit never reaches the
       boundary.
     - serious
     - ``tlast`` frames units; ``tready`` drops after the next ``tlast``; all accepted data is parsed and
       drained before the acknowledge; the stream restarts at a sequence header or an access unit after wake.
     - bench run ``sleep`` (also a request with no beat accepted since the reset, and a request while an
       ignored unit, already parsed, lacks its ``tlast`` beat)
   * - 6
     - A south pin west of the always-on rectangle gets its port buffer on VDD_SW rows and floats in sleep.
     - serious
     - South pins lie within the rectangle's span. ``s_axis_tready`` has its clamp and buffer at the
       rectangle's west end with an unbuffered route to the pin.
     - floorplan check in CI, sleep simulation of the final netlist
   * - 7
     - ``rst_n`` during sleep resets the clamp enable to 0 and opens the clamps onto the dead domain.
     - serious
     - The clamp-enable flop resets to 1 and otherwise follows ``pwr_iso_en``.
     - bench run ``sleep`` (``rst_n`` pulse while asleep)
   * - 8
     - On wake the switched reset releases while the clamps are on, so the sequencer can decode a stale
       microcode word; the synchronous resets need clock edges that the root gate withheld.
     - serious
     - A registered run permit (clamps off and firmware valid) is waited for at the reset entry; the switched
       root gate is open while ``pwr_sw_rst_n`` is low.
     - bench runs ``sleep`` and ``resets`` (``pwr_sw_rst_n`` with both store halves full)
   * - 9
     - VDD_AON gets one or two bumps in the rectangle's row of sites and drops about 3%.
     - serious
     - The bump columns were moved so that the always-on row holds two VDD_AON bumps beside one VSS bump,
       with a 12 um always-on mesh. That carried the always-on load at 1.3% in the runs, so VDD_AON's straps
       stay in their area and the switched area's mesh carries VSS and VDD_SW at 8 um.
     - sign-off ``ir`` on each net, IR maps
   * - 10
     - The cell limit of 100,000 lets synthesis reach three times the estimate.
     - serious
     - None: the count is an estimate and the bar guards against runaway synthesis. Each synthesis reports
       the count against 50,000.
     - runs table
   * - 11
     - Choosing lanes to come nearest 50,000 cells can add lanes to reach a size or cut them below the rate.
     - serious
     - Lanes are 4 or 8 only, both dividing beats and rows; the nearer to 50,000 is chosen.
     - first synthesis record
   * - 12
     - 2 mW a macro was not part of the limits, so the drop check could pass without it.
     - minor
     - The limits add 2 mW to each macro.
     - sign-off ``power`` and ``ir``
   * - 13
     - Channels sized to their contents fall under 14 um beside macros, where rows get no taps.
     - minor
     - Channels are at least 14 um.
     - floorplan check in CI, sign-off ``placement``
   * - 14
     - Always-on port registers sit on a shallow branch, outside the port-register spread that sign-off allows.
     - minor
     - A delay-matched always-on branch for port registers.
     - sign-off ``clocks``, own skew script
   * - 15
     - H.264 emulation prevention bytes would shift every later field.
     - minor
     - The stream carries RBSP.
     - interface specification
   * - 16
     - The table macros have no write mask and the kit's macro models OR new data into old words.
     - minor
     - A staging register writes whole rows; the project's own macro models write data as given.
     - firmware assembler's size report, bench on own models, bench run ``fw_reload`` (``microcode`` case,
       tables in rows 400 to 402, every entry of rows 100 and 300, slot 2 staged with bits 47:32 set)
   * - 17
     - The floorplan sketch and the text disagreed on the coefficient unit's corner.
     - minor
     - Sketch corrected.
     - none needed
   * - 18
     - On wake, the front end stores a waiting stream beat every cycle while the clamp hides its ``tready``.
     - serious
     - The front end holds its own ``tready`` low until the run permit arrives.
     - bench run ``sleep`` (a beat held valid across the wake), and every run that decodes one case from a
       reset (a beat held valid until ``FW_VALID`` is set)
   * - 19
     - Reloading firmware neither stops the sequencer nor returns it to the table build, so it can run a mix of
       two images with the old tables.
     - serious
     - When the permit falls, the sequencer stops at its next unit boundary; commits are refused while it runs;
       it restarts at address 0 when the permit returns.
     - bench run ``fw_reload``
   * - 20
     - Paths between ``clk`` and ``axil_clk`` are timed for coincident clock ports only, so a later or earlier
       divided clock at the top level breaks hold or setup on them.
     - serious
     - The integration notes give a window of 50 ps between the two clock ports, and the SDCs add it as
       inter-clock uncertainty for setup and hold in both directions.
     - sign-off ``timing`` in every mode
   * - 21
     - A 14-bit vector component in the above-row context truncates vectors that levels 6 to 6.2 allow.
     - serious
     - Components are 16 bits throughout; the upper two bits of each column's components are kept in table
       rows 496 to 510, which the H.264 image does not use.
     - bench run ``h264_p`` (components beyond 2,048 samples; ``above`` case: forty columns of P
       macroblocks that predict from the above and above-right vectors)
   * - 22
     - AXI4-Lite accepts microcode writes while ``rst_n`` holds the write path in reset, and the words are lost.
     - serious
     - ``awready``, ``wready`` and ``arready`` are low while the ``clk`` domain is in reset; an accepted write
       completes after the reset.
     - bench run ``resets``
   * - 23
     - An H.264 slice cut inside a macroblock: the model gives the macroblock and the unit status 2, while the
       block raises only ``OVERRUN`` and its unit-end record says 0.
     - serious
     - ``MBEND`` and ``UNITEND`` merge the unit's overrun as status 2. The H.264 firmware tests ``EOU`` bit 1
       after an SPS, a PPS, a slice header and a skip run, and the model's header for that macroblock carries
       the fields as the block sends them.
     - bench run ``h264_p`` (case ``h264_truncated``), ``make fw-check``
   * - 24
     - H.264 reconstruction cannot dequantize chroma or deblock from the results: ``chroma_qp_index_offset``,
       ``disable_deblocking_filter_idc`` and its offsets, the slice type and ``constrained_intra_pred_flag``
       are in no record.
     - serious
     - Each slice sends a parameter record (kind 4) ahead of its first macroblock, built by the firmware with
       ``RECORD``. Scaling matrices and explicit weighted prediction are unsupported (status 1).
     - every H.264 case (bench runs ``workload``, ``h264_p``), ``fw_unsupported``
   * - 25
     - H.264 ``frame_num`` wraps at 16 with two references, or a slice modifies its reference list: the records
       give neither ``MaxFrameNum`` nor the commands, so ``ref_idx`` 1 maps to the wrong picture.
     - serious
     - The parameter record carries ``log2_max_frame_num_minus4``, ``max_num_ref_frames`` and
       ``no_output_of_prior_pics_flag``. List modification, adaptive marking, long-term IDR, redundant slices
       and gaps in ``frame_num`` end with status 1.
     - ``fw_unsupported`` (simulator and bench run ``h264_p``)
   * - 26
     - After a wake the stream names a PPS that was only sent before the sleep, or a PPS ends in an error: the
       block might decode slices on a stale set.
     - minor
     - No change to the block: the reset entry marks every set missing, and a set that ends with status 1 or 2
       is kept as unsupported or missing, so its slices end with status 1 or 2. The formats now say so, and
       that the stream must repeat its parameter sets after a wake.
     - ``fw_syntax``, ``fw_unsupported``
   * - 27
     - H.264 fields the firmware did not check: a huge ``first_mb_in_slice`` keeps the firmware in its
       row-subtraction loop for up to 2^32 iterations, a skip run or a macroblock beyond the picture is sent,
       and a set ``forbidden_zero_bit``, chroma QP offsets, deblocking fields, ``SliceQPY`` and
       ``ref_idx_l0`` out of range all give status 0.
     - serious
     - Each is checked, with status 2 as the model gives it. The macroblock count of the kept SPS bounds
       ``first_mb_in_slice``, every skip run and every macroblock. ``intra_chroma_pred_mode`` and
       ``mb_qp_delta`` stay unchecked, to keep tests out of the I_NxN loop, and the formats give their outcome,
       which the model follows.
     - ``fw_syntax`` (simulator and bench)
   * - 28
     - An invalid ``coeff_token``, ``total_zeros`` or ``run_before`` code, or a level beyond 16 bits, inside an
       H.264 slice: the block decodes on with status 0, the model gives status 2.
     - minor
     - The CAVLC decoder flags these codes, ``TotalCoeff`` or ``TotalCoeff + total_zeros`` beyond the block, a
       ``run_before`` above the zeros left and a ``level_prefix`` of 18 or more (20 or more, or 19 out of range,
       from release 1.1, row 51) into the unit's error flag, which
       an overrun also sets. ``MBEND`` and ``UNITEND`` merge it as status 2, and ``GETU``, ``PEEK`` and ``MORE``
       return 0 while it is set, so the firmware's slice loop ends the unit after the macroblock. The model
       ends the macroblock there as after a read past the end.
     - bench runs ``h264_p`` (case ``h264_residual``, one slice a code) and ``damaged`` (``damaged_h264``, 21
       units differed before), ``make fw-check``
   * - 29
     - An MPEG-2 slice cut inside a macroblock: the model gives the macroblock and the unit status 2, while the
       block raises only ``OVERRUN`` and its unit-end record says 0.
     - serious
     - ``MBEND`` and ``UNITEND`` merge the unit's overrun as status 2. The MPEG-2 firmware tests ``EOU`` bit 1 at
       the end of each header unit, after a slice header and before a skip run, and the model follows the
       firmware's order of reads.
     - bench run ``mpeg2`` (case ``mpeg2_truncated``), ``make fw-check``
   * - 30
     - MPEG-2 reconstruction cannot use the results: ``alternate_scan``, ``q_scale_type``, ``intra_dc_precision``,
       loaded quantiser matrices and each macroblock's ``dct_type`` are in no record.
     - serious
     - Each slice sends a parameter record (kind 4) and each loaded matrix eight quantiser matrix records (kind 5),
       both built by the firmware with ``RECORD``. ``dct_type`` goes to header bit 70.
     - every MPEG-2 case (bench run ``mpeg2``), ``make fw-check``
   * - 31
     - A B picture carries a quant matrix extension: its unit is unsupported and sent no matrix, so the next P
       pictures are dequantized with the old matrix, all with status 0.
     - serious
     - An unsupported picture still reads its extensions and sends its matrices, and matrix records take effect
       unless their unit ends with status 2.
     - ``mpeg2_truncated`` (simulator and bench run ``mpeg2``)
   * - 32
     - An MPEG-2 picture or sequence header unit ends with status 1 or 2: the formats did not say which state its
       later pictures and slices use.
     - serious
     - The formats give the state: a sequence or picture is kept only after its unit ends with status 0, and a
       picture unit with status 2 drops the sequence too, as it may have lost a matrix. Pictures without a sequence
       end with status 2, slices without a picture with status 1.
     - ``mpeg2_truncated``, ``fw_syntax_mpeg2``
   * - 33
     - An MPEG-2 sequence wider or taller than 512 macroblocks: the formats listed no outcome.
     - minor
     - None in the block, which already ends such a sequence header with status 1. The formats now list it.
     - ``fw_unsupported_mpeg2``
   * - 34
     - An interlaced MPEG-2 sequence of 720 lines has 46 macroblock rows, but the firmware counted 45 and no record
       carried the height.
     - minor
     - The firmware reads ``progressive_sequence`` and rounds the row count up to even for interlaced sequences,
       and the parameter record carries the height and width in macroblocks.
     - ``mpeg2_truncated`` (row 45 decodes, row 46 fails)
   * - 35
     - The formats did not say how coefficient beats pair with header records, or from when a parameter or matrix
       record applies, so a receiver could match them by time.
     - minor
     - The interface specification gives the pairing by count and that these records govern the macroblocks whose
       header records follow them.
     - none needed
   * - 36
     - The MPEG-2 unit definition said "up to the next start code", which would put each extension in a unit of its
       own.
     - minor
     - The formats say that extension and user data start codes stay in the unit of the header they follow, and
       give the status of group of pictures and sequence end units.
     - none needed
   * - 37
     - MPEG-2 conditions the firmware did not check: a slice row or a macroblock address beyond the picture
       was decoded with the row wrapping, a start code inside a header unit was ignored by the block and a fault
       in the model, and a DC out of range, escape levels 0 and -2048, a run beyond the block and an invalid DCT
       code were faults in the model but decoded by the block.
     - serious
     - Rows and addresses are checked (status 2), with a slice kept in one row as the standard requires. The
       block decoder now flags the block faults as a read past the end, and the firmware tests ``EOU`` after
       each macroblock so that no further macroblock is sent. A start code inside a header unit stays passed
       over, as the formats say, since its check needs 4 words and the image has none free.
     - ``mpeg2_truncated`` (bench run ``mpeg2``), bench run ``damaged`` (case ``damaged_mpeg2``)
   * - 38
     - On damaged MPEG-2 data the model raised a fault at codes that B.15, B.10 or B.9 lack, while the block's
       table walk decodes them (B.15's missing codes as in B.14, the others as 0).
     - minor
     - The model follows the table walk of the MPEG-2 image, and the formats give the outcome.
     - ``damaged_mpeg2`` (simulator), bench run ``damaged``
   * - 39
     - The run records give no timing path, so nothing shows what limits the clock, how much of the branch loop
       through the clamps is left, or where the macros are clocked against the registers.
     - minor
     - A timing record of the final layout: the worst setup paths at SS and hold paths at FF split into clock
       latency, clock-to-output, cell delay by unit and wire delay, both halves of the branch loop, each macro
       group's clock arrival against the registers' mean, and the limiting path of each clock.
     - ``make timing_record`` (run by ``make signoff``), ``make test-timing_record``
   * - 40
     - The drop limit was judged at the average power of the whole workload run, reset, firmware load and idle
       tail included, so the peak workload's activity was diluted.
     - minor
     - The power check counts activity over the bench's steady-state window of the workload (the middle half of
       its macroblocks). On the layout of the frozen netlist this raised the power from 80.83 to 81.30 mW and
       the drop on VDD_SW from 2.33% to 2.34% (limit 2.4%).
     - sign-off ``power`` and ``ir``
   * - 41
     - An MPEG-2 macroblock with a ``motion_code`` of 0 in one component: the firmware skipped ``M2MV`` for it,
       and the block's vector record sends 0 for that component instead of the predictor.
     - serious
     - The firmware runs ``M2MV`` for every component of a forward vector, with no residual for a code of 0,
       at no cost in words.
     - ``mpeg2_truncated`` (bench run ``mpeg2``, record 55 failed before), ``damaged_mpeg2``
   * - 42
     - A unit ends with status 2 only through the unit's error flag (a read past the end or an invalid residual
       code): ``SYNTAX_ERROR`` was not raised, since it followed the firmware's flags alone.
     - minor
     - ``SYNTAX_ERROR`` is raised by every header or unit-end record sent with status 2. ``OVERRUN`` stays for
       reads past the end only, and the interface specification says so.
     - bench runs ``h264_p`` and ``mpeg2`` (cases ``h264_residual`` and ``mpeg2_residual``, ``EVENTS`` cleared
       before each), ``damaged``
   * - 43
     - The MPEG-2 vector record carried only the components that ``M2MV`` had run for in the macroblock, so its
       content depended on the firmware's choice for a ``motion_code`` of 0.
     - minor
     - The record takes both predictors at ``MBEND``, which ``M2RESET`` clears and a code of 0 leaves as they are.
       With today's image, which runs ``M2MV`` for both components, no case tells the two rules apart.
     - ``mpeg2_residual`` (a vector component with ``motion_code`` 0 next to one without), bench run ``mpeg2``
   * - 44
     - The instruction-set simulator took a ``coded_block_pattern`` code number above 47 as code 0 (pattern 47 in
       an intra macroblock) and read an Exp-Golomb prefix of 32 zeros, where the block and the model give
       pattern 0 and stop the prefix at 31 zeros.
     - minor
     - The simulator follows the block, as the formats give it.
     - ``make fw-check`` (``damaged_h264``, 8 records differed before)
   * - 45
     - An H.264 unit whose value read past the end is unsupported syntax (a slice's ``pic_parameter_set_id``
       above 3, an SPS's ``frame_mbs_only_flag`` 0, a P ``mb_type`` of 3): the model gave status 1, where the
       block merges the read past the end as status 2. The firmware then kept such an SPS or PPS as
       unsupported, so a slice on it ended with status 1, not 2 as for a missing set.
     - minor
     - The model lets the read past the end outrank unsupported syntax, for the unit and for the macroblock's
       header, and drops a parameter set that read past its end. The firmware tests ``EOU`` bit 1 where an SPS
       or PPS is found unsupported and keeps it as missing then, for 2 words.
     - ``h264_truncated`` in bench run ``h264_p`` (the model from before stops its generator, and the image
       from before fails 2 of its records in the simulator), ``damaged_h264`` (2 records failed before),
       bench run ``damaged``
   * - 46
     - A unit or macroblock that reaches unsupported syntax only in bits read past its end is sent with status
       2, but ``UNSUPPORTED`` was raised as well, since it followed the firmware's flags before the merge.
     - minor
     - ``UNSUPPORTED`` is raised by every header or unit-end record sent with status 1, as ``SYNTAX_ERROR`` is
       for status 2, and the interface specification says so.
     - bench run ``damaged`` (case ``damaged_h264_extra``, whose unit 89 raised ``UNSUPPORTED`` before)
   * - 47
     - The bench caught 24 and 25 of 30 mutants on two other draws: ALU functions 14 and 15, ``M2MV`` with one
       component and ``MBEND`` flag combinations are function of the reloadable microcode, but no image of the
       two formats runs them.
     - serious
     - An image of the project's own runs every operation, ALU function, flow, loop form, dispatch, table
       write and read, macroblock and unit flag and ``RECORD``, and its outputs are checked against the
       instruction-set simulator. The specification gives the encodings it had left open as the block does them.
     - bench run ``isa``; the five mutant draws in runs/mutant_draws.rst
   * - 48
     - The front-end unit bench failed its MPEG-2 scripts, since it derived the commands from the model's reads
       with the table's old increment coding.
     - minor
     - The script follows the table's coding and the model's block interface. All unit benches run in CI.
     - ``make unit-benches``
   * - 49
     - From a random initial state the FIFO, store and table assertions fired before the first reset.
     - minor
     - The assertions wait until a reset has been seen. One bench run from a random initial state runs in CI.
     - ``make bench-random-start`` (three seeds, each failed with ``tests/cases/bad_random_start.diff``)
   * - 50
     - With the activity of the workload's steady state, VDD_SW dropped 17.75 mV (2.54%) at the store's macro
       clock buffer, at a row end fed over 4 um of rail, since the macro's halo cuts the nearest core strap.
     - serious
     - A pair of M5 straps stands just outside each store macro's halo, and the store gets M6 straps every 1.8
       um. On the trial layout the drop fell to 14.47 mV (2.07%), at the store macro's pin.
     - sign-off ``ir``, own IR maps
   * - 51
     - Release 1.1: unit 8 of the case ``h264_residual`` is a ``level_prefix`` of 18, a fault in release 1.0.
       With long codes it decodes (level 14,353), its padding is parsed as a further macroblock, and the
       case's expected records are wrong.
     - minor
     - The unit's code has 20 zeros, a fault in both releases. Its records and coefficients are unchanged.
     - bench run ``h264_p`` (case ``h264_residual``) on both releases
   * - 52
     - Release 1.1: the window adds the decoders' ORed length to the pointer in every cycle, whether or not
       they advance. A second step that drives 18 bits while the window is not ready moves the pointer each
       cycle that it waits.
     - serious
     - Both steps give a length only in a cycle in which the window is ready, as every decoder does, and the
       specification says so. An assertion in the CAVLC decoder checks that the length is 0 without an
       advance.
     - bench run ``h264_p`` (case ``h264_long_levels`` with 90% stream gaps), the assertion in every run
   * - 53
     - Release 1.1: the out-of-range cases (prefix 19 at 32,768 and -32,769, prefix 20) give status 2 in
       release 1.0 too, so they prove nothing there. A decoder that checks the range before the trailing-ones
       adjustment, or leaves out levelCode 65,534, sends 0x8000 with status 0.
     - serious
     - The case has levelCode 65,534 (a fault) and 65,535 (-32,768, valid) after the adjustment, and the
       largest prefix-19 codes. The sign-off of release 1.1 plants a decoder without the 65,534 term.
     - case ``h264_long_levels`` (units 19 to 28), fault ``eco_range_edge`` of the release 1.1 sign-off
   * - 54
     - Release 1.1: the README and the formats give 31,201 as the largest level of prefix 18. It is 31,200
       (levelCode 62,399); 31,201 is the first level of prefix 19 at suffixLength 6.
     - minor
     - The formats, the specification's table of level codes and the README give the bounds of each prefix.
     - ``LongLevelTest`` in tests/test_model.py
   * - 55
     - Release 1.1: the bound of 15 on ``level_prefix`` for profiles 66, 77 and 88 is not checked, but only the
       specification says so. A profile-77 stream with prefix 16 to 19 gets status 0.
     - minor
     - The formats and the model's description say it too.
     - case ``h264_long_levels`` (unit 31, profile 77 with prefixes 18 and 19)
   * - 56
     - Release 1.1: software cannot tell the releases apart, although a prefix of 18 gives status 2 on one and
       decodes on the other.
     - minor
     - ``ID[7:0]`` is the release: 0x564C4402 from release 1.1.
     - bench runs ``axil`` and ``resets``, and the sleep simulation's register reads
   * - 57
     - Release 1.1: the specification said the second step comes in the next cycle, and that the step whose
       move passes the end raises ``OVERRUN``, although a step waits for the window and both steps can pass it.
     - minor
     - The specification says that a step waits for a ready window and that each step past the end raises
       ``OVERRUN`` (a sticky event).
     - case ``h264_long_levels`` (units 12 to 18, codes cut by the end)
   * - 58
     - Release 1.1: the specification does not say what ``MORE`` returns when a unit's data ends on its last bit
       with no stop bit, which the cases of a long code at the end of a unit depend on.
     - minor
     - The last 1 of the last kept byte is the stop bit in every unit, and a code that ends at the end of the
       unit is no read past the end, as the block and the model already behaved.
     - case ``h264_long_levels`` (units 9 to 11)
   * - 59
     - Derivative: firmware, assembler and bench were to be shared with ``vld``. With a 10-bit ``target`` a
       rebuilt ``vld`` loads an H.264 image whose branches its 9-bit field misreads, and the MPEG-2 image with
       the stray start-code check exceeds 512 words.
     - serious
     - Everything ``vld`` builds from stays as released. The derivative's files stand whole in ``wide/`` and are
       laid over release 1.1's patched copy; the assembler takes the target width and image size as the level's
       setting; the derivative has its own images and bench ``vld_wide_tb``.
     - ``make generated`` (``vld``'s images and cases equal their generators), ``vld_tb`` and ``vld_eco`` sign-
       off in CI beside the derivative
   * - 60
     - Derivative: four microcode macros facing one fetch channel stack 84 um tall and push the always-on area
       east, away from the clock root.
     - moderate
     - One row of two facing pairs, each across its own fetch channel, with the address clamps between the
       channels, spanning the die's centre.
     - derivative floorplan check; own insertion-delay check on the derivative's layout
   * - 61
     - Derivative: the left-neighbour registers had no kind, and a 4-bit reference index cannot hold -1. Beside
       an Intra 4x4 left neighbour a P_Skip with B and C at (8, 0), reference 0, must take (8, 0), not (0, 0).
     - moderate
     - The left kind is kept and used as the above entry's kind, so an intra or I_PCM neighbour is available
       with reference index -1.
     - case ``p_skip_intra_left`` in run ``h264_p`` of ``vld_wide_tb``; unit bench of the motion-vector unit
   * - 62
     - Derivative: context banks of two macros side by side leave the outer macro's pins facing the inner
       macro's back, and stacked banks do not fit the height.
     - minor
     - Each bank is a facing pair across its own channel, placed as the derivative's floorplan derives.
     - derivative floorplan check; sign-off placement and routing
   * - 63
     - Derivative: the specification had no floorplan, power grid or clock tree, so the released 22,285 um2 core
       would hold 12,828 um2 of macros (57.6% before any cell), and 84 um context macros over the always-on area
       need 129.9 um of height against 121.8 um.
     - serious
     - The derivative has its own floorplan, bump plan and clock tree, derived in its own document, and its
       outline is frozen with its RTL.
     - derivative floorplan check; the first full pass
   * - 64
     - Derivative: the parameter record's 2-bit ``num_ref_idx_l0_active_minus1`` cannot carry 6 to 16
       references, while the vector records carry ``ref_idx_l0`` up to 15.
     - moderate
     - Bits ``[3:2]`` go into bits ``[91:90]`` of the H.264 parameter record.
     - case ``references_16`` (16, 5 and 2 references)
   * - 65
     - Derivative: the specification made an Intra 4x4 block beside an inter neighbour with constrained intra
       prediction take mode 2. With ``rem_intra4x4_pred_mode`` 4 the standard gives mode 5.
     - moderate
     - The predicted mode is 2, and the flag and remainder apply as usual.
     - case ``constrained_intra``
   * - 66
     - Derivative: no image sizes, cycles of the new macroblock types or load time were given, and a P_8x8
       macroblock of sixteen 4x4 sub-partitions beside an intra one must fit 256 cycles at level 6.2.
     - moderate
     - The derivative's firmware document gives the image sizes, the cycles of each new type and the load time.
       The pair does not fit: it takes 294 cycles without residual, and the worst pair found within level
       6.2's vector and bit-rate limits takes 540 (derivative specification, section Cycles). Open: no RTL or
       firmware changes for it in release 2.0, and the figures decide the next job.
     - the firmware document's cycle table from the instruction-set simulator; bench run ``h264_p``; the
       bench run ``prate`` with its cycle probe (``scripts/wide_cycles.py``)
   * - 67
     - Derivative: ``ID`` 0x564C5701 reads as release 1.0 in ``ID[7:0]``, whose ``level_prefix`` 18 and 19 are
       faults, although the derivative decodes them.
     - minor
     - ``ID`` is 0x564C5702: ``ID[15:8]`` marks the derivative and ``ID[7:0]`` stays the release of the level
       fix.
     - bench runs ``axil`` and ``resets`` of ``vld_wide_tb``
   * - 68
     - Derivative: the stray start-code rule said that only the unit-end record is sent, and also that the
       matrix records do not take effect, which presumes that they were sent.
     - minor
     - Matrix records already read are sent, and the unit-end record with status 2 keeps them from taking
       effect; the search is stated exactly, including a prefix in the unit's last three bytes.
     - case ``mpeg2_stray`` in run ``mpeg2`` of ``vld_wide_tb``
   * - 69
     - Derivative: at column 479 the above-left neighbour is column 478 of the row above, which macroblock (478,
       y) has already overwritten, so holding column x - 1 before the current macroblock writes gives the left
       macroblock's vector.
     - minor
     - Each macroblock holds its own column's old entry when its MBEND overwrites it, for the next macroblock.
     - case ``row_480``; unit bench of the motion-vector unit (480-column trace)
   * - 70
     - Derivative: a ``sub_mb_type`` above 3 had no outcome.
     - minor
     - It is a syntax error of the macroblock (status 2).
     - firmware case ``fw_partitions``
   * - 71
     - Derivative: the prediction width rule names P_8x8, and P_8x8ref0 was left open.
     - minor
     - P_8x8ref0 takes the sub-partition's width as P_8x8 does.
     - case ``p_partitions``
   * - 72
     - Derivative: the motion-vector unit's registers were said to hold the left counts, which the front end's
       CAVLC decoder holds, and the record bound of a macroblock was unstated.
     - minor
     - The counts stay in the front end; an MVD beyond the sixteenth sends no record.
     - unit bench of the motion-vector unit
   * - 73
     - A unit-end record held by record back-pressure was rewritten by the next unit's UNITEND, whose capture
       repeated while it waited, so the record left with the later unit's first 32 bits and status.
     - major
     - The capture waits for the record path to be idle, as the RECORD capture does.
     - cases ``held_unit_ends`` and ``held_unit_ends_mpeg2`` (run ``backpressure``); the derivative's
       ``held_unit_end`` and ``held_unit_end_mpeg2`` in its extra bench
   * - 74
     - LOOP took 16 bits of a register count, so an H.264 skip run of 65,536 or more was cut with no fault.
     - major
     - Counts are 32 bits in the sequencer and in both copies of the loop stack.
     - run ``long_counts`` (cases ``long_skip_run``, ``loop_counts``); the derivative's ``skip_run_8k`` and
       LOOP counts in its extra bench
   * - 75
     - A commit refused while the sequencer ran was answered OKAY, with UC_ADDR moved and no UCODE_REFUSED,
       when ``rst_n`` cleared the refusal within the handshake.
     - major
     - The register file keeps the refusal as seen with the acknowledge.
     - case ``commit_word`` (run ``axil``); the derivative's commit sweep in its extra bench
   * - 76
     - A unit-end record sent with status 2 set UNSUPPORTED when its UNITEND operand was 1.
     - minor
     - The unit-end events follow the status that the record is sent with.
     - first unit of ``loop_counts`` (run ``fw_reload``); the derivative's status program in its extra bench
   * - 77
     - The MPEG-2 images masked once after the matrix loop, so chroma matrices of a quant matrix extension left
       with bits 72 and 73 set.
     - major
     - The AND is the loop's last word; the images keep their word counts.
     - case ``mpeg2_chroma_matrices`` (run ``mpeg2``) at both levels
   * - 78
     - The hand-off UPF named RTL paths that the flat netlists lack and took the switched clock tree and the
       repair buffers as always on.
     - major
     - The hand-off UPF is written from the final netlist and DEF, and the own check ``upf-check`` loads it
       against the supply netlist.
     - ``make upf-check``, ``make test-upf-check``
   * - 79
     - The formats promised records for the skipped macroblocks of a run that passes the picture's end, and the
       interface held the AXI4-Lite readies at 0 for the whole of a reset.
     - minor
     - Both sentences say what the block does; the gaps that a reader of the interface had to guess are closed
       in the sentences where they arise.
     - read against fw/h264.asm (``p_skip``) and rtl/vld_regfile.sv; the reset sweep of case ``commit_word``
   * - 80
     - A header record held by record back-pressure was rewritten by a following MBEND with no MBSTART before
       it, whose capture repeated while it waited, so one header was lost and the next sent twice.
     - major
     - Every capture of the record path waits for the record path to be idle.
     - cases ``held_headers`` and ``held_headers_mpeg2`` (run ``backpressure``) at both levels, the
       derivative's in its extra bench
