Mutant draws of the derivative vld_wide
=======================================

The mutant check draws 30 mutants over all modules of ``vld_wide`` and 20 more in control logic. The bars are
those of ``vld``: 26 of 30 over all and 14 of 20 in control logic. The default draw comes from each
expression's own text, and ``--seed N`` gives another.

We ran the default draw and draws 1 to 5 on a checkout of commit d8459d6, whose RTL is the frozen RTL of
9891e41, after ``make wide-design``::

    signoff run signoff/vld_wide.toml --only mutants -j 3
    signoff run signoff/vld_wide.toml --only mutants --seed N -j 3

Each draw took 200 to 370 seconds. Mutants that the check proved equivalent, or set aside by its rule, are redrawn
and do not count. A mutant is named by its number in the draw's ``mutants/mutants.csv``. We then added the
bench checks below (commit 3625e4c) and ran the six draws again on that commit. A last check, of the counters
while isolated (commit bb50717), followed once the derivative's specification gave their value there, and
draw 5 ran again on it (``-j 6``). The RTL did not change.

.. list-table:: Draws on d8459d6, before the checks below
   :header-rows: 1

   * - seed
     - caught over all
     - caught in control
     - survivors
   * - default
     - 29 of 30
     - 19 of 20
     - 29; control 93
   * - 1
     - 28 of 30
     - 20 of 20
     - 0, 19
   * - 2
     - 26 of 30
     - 20 of 20
     - 10, 12, 25, 26
   * - 3
     - 30 of 30
     - 20 of 20
     - none
   * - 4
     - 29 of 30
     - 18 of 20
     - 20; control 94, 111
   * - 5
     - 27 of 30
     - 17 of 20
     - 2, 12, 26; control 91, 98, 99

.. list-table:: Draws on 3625e4c, with the checks below
   :header-rows: 1

   * - seed
     - caught over all
     - caught in control
     - survivors
   * - default
     - 29 of 30
     - 19 of 20
     - 29; control 93
   * - 1
     - 28 of 30
     - 20 of 20
     - 0, 19
   * - 2
     - 27 of 30
     - 20 of 20
     - 10, 12, 25
   * - 3
     - 30 of 30
     - 20 of 20
     - none
   * - 4
     - 29 of 30
     - 20 of 20
     - 20
   * - 5
     - 29 of 30
     - 17 of 20
     - 2; control 91, 98, 99
   * - 5, on bb50717
     - 30 of 30
     - 17 of 20
     - control 91, 98, 99

Every draw passes both bars on every commit. Draw 2 met the bar over all exactly before the checks were added.

With no mutant on, ``signoff run signoff/vld_wide.toml --only design,bench,coverage -j 3`` on 3625e4c passes
all twelve runs, in 8.8 s of simulation together as the simulator reports them, and gives 99.44% of lines
(2,293 of 2,306) and 98.40% of branches (1,168 of 1,187).

Checks added
------------

All of them are in the bench, which reaches the design through its ports only. Each was seen to fail with its
mutant on, first in the draw's own mutated design built with the new bench (the record named below), then in
the draws on 3625e4c.

- The ``sleep`` run ends with an isolation that is released without a power-down: the supply and
  ``pwr_sw_rst_n`` stay on. The request falls while isolated, with the short case's first beat waiting at the
  port, and after the isolation the case must decode exactly once. This catches draw 2, 26 (the root clock
  gate's test enable inverted) and draw 5, 26 (its enable stuck at 1). In both the switched clock runs while
  isolated, so the FIFO's ready flop rises behind the clamps once the request falls and takes the held beat in
  every cycle. Record 1 of the short case, a unit-end record, then gives 0x674D003E as the unit's first 32
  bits, against 0x68CE3248. ``vld``'s record took these mutants to change power only.
- The bench program of the ``fw_reload`` run decodes three more P macroblocks. The first has the 8x8 quadrant 2
  and then the last 4x4 sub-partition of quadrant 3 alone, so A, B and D of that sub-partition lie inside the
  macroblock and are not decoded, and its vector is its difference. This catches draw 4, control 111, where
  every partition over block row 2 also covers column 3: B then carries quadrant 2's vector (record 23 gives
  20 for 0).
- The picture then becomes two macroblocks wide. (1, 0) starts a slice and writes vector (8, 8) to the context,
  and (0, 0) is decoded with ``SLICE_XY`` in row 511, for which the row after the slice's first row is row 0 in
  nine bits. Row 0 has no row above it, so the vector of (0, 0) must be 0. This catches draw 5, 12, the
  above-right neighbour available in row 0 (record 27 gives (8, 8)).
- The program ends with three intra macroblocks whose Intra 4x4 modes it reads from a one-beat unit that the
  bench sends. (0, 0) leaves modes 0, 1, 1 and 0 in its bottom row and (2, 0) leaves modes 2. MB_X then
  passes through 1, so the even-column context macro last read column 2, and (0, 1) starts at once after MB_X
  returns to 0, in the first cycle in which its context is loaded. This catches draw 4, control 94, where the
  above modes are captured in every cycle but the loader's capture cycle: that MBSTART takes the modes of
  column 2, and the mode record of (0, 1) gives 2 in every block (record 32). The check depends on the
  sequencer's present timing. A change there or in the loader can move the MBSTART a cycle later, and the
  check then passes without testing this.

"VLD interface" (Sleep and wake) describes a power-down with ``pwr_sw_rst_n`` low only. The first check takes
an isolation released with the supply on as a sequence the block must survive, as the design's clock gate and
microcode write permit are built for it. The derivative's specification (Interface changes) now states that rule.

The last check came with the specification's rule for the counters. Before that isolation, the ``sleep`` run
decodes the one-unit filler case until ``UNIT_COUNT`` reaches 127, so that its seven low bits are set, and
checks both counters. While isolated it reads ``MB_COUNT``, ``UNIT_COUNT``, ``STATUS.RUNNING`` and
``STATUS.STOPPED`` as 0, since they are read through the clamps. Draw 5 on bb50717 caught its mutant 2 (the
clamp on bit 6 of ``UNIT_COUNT`` never enabled) in the ``sleep`` run.

Survivors
---------

Eleven survivors stay over the six draws. For every one of them we also ran the twelve runs with the mutant on
in the draw's mutated design, with a bench copy that keeps a running hash of every output port in every cycle.
Each gave the same hash and cycle count as the draw's design with no mutant on, in every run. The copy was not
kept. With caught mutant draw 2, 26 the copy gave another hash in the ``sleep`` run, as it should.

- Default draw, 29: the read enable of the FIFO's upper data macro stuck at 1. The window takes FIFO data
  only with ``read_valid``, the registered read (``vld_window.sv``, the word queue), and in that cycle the
  macro holds the word read at the edge where ``ren`` was 1 anyway. The added reads change the macro's output
  only in cycles in which nothing takes it. The check sets such reads aside by rule, but did not settle this
  one.
- Default draw, control 93, and draw 5, control 91: entry 4 of the sequencer's field tag queue, which does not
  shift (``vld_sequencer.sv``, ``g_tag``). It shifts only with five tags left after a pop. The front end takes
  a command only while it is not busy, and the sequencer issues a field only when its command register is
  free or taken (``field_can_issue``), so a tag is in the command register, in the front end or in its result
  cycle, and at most two of these are held at once. A probe of ``tag_count`` in a bench copy read at most 2 in
  all twelve runs.
- Draw 1, 0: the end-of-macroblock capture of ``single_record`` taken in every cycle but MBEND's
  (``vld_mv.sv``, record assembly). The flag is read only for vector records, from the second cycle after
  MBEND fires. Its input, the partition count, changes only with MBSTART, MVD, MVSKIP or a reset, and each of
  these needs the unit idle, so the count holds from MBEND to its last record and the late capture takes the
  same value.
- Draw 1, 19, and draw 2, 12: the clamps on bits 2 and 7 of the microcode fetch address never enabled. While
  the clamps are on, the fetch enable is clamped to 0, so no bank is enabled for a fetch and a write takes its
  own address. Only the pins of idle macros change, as in ``vld``.
- Draw 2, 10: the half of the second write stage inverted in the coefficient unit. It moves a write in its last
  cycle to the other half's pending flag. A drain that then starts a cycle early reads the word two cycles
  later, after the write, with the written flags set a stage earlier, and a half released in that cycle has
  its flags cleared at the same edge, so the word drains as zeros either way. At most a drain or a release
  moves by one cycle, and in the twelve runs not even that happens.
- Draw 2, 25: bit 90 of the cleared table staging register, bit 10 of entry 5. A TSTAGE of slot 1 writes bits
  95:48, so the bit stays set only in a row written without slot 1. That row's entry 5 has bit 15 clear and is
  a node, and a node uses bits 14:12 and 8:0 (``vld_lookup.sv``). The derivative's motion-vector unit reads no
  table rows, so nothing reads the bit.
- Draw 4, 20: ``tkeep`` applied on beats without ``tlast``. "VLD interface" (Stream contract) allows bytes
  clear only on ``tlast`` beats, so only an input outside the contract shows it.
- Draw 5, control 98: the motion-vector unit's taken flag stuck at 0, so the unit acts on a command again in
  every cycle that the sequencer holds it. The sequencer holds a command after this unit is ready only for
  MBSTART while the coefficient unit has no free half, since the front end is never busy when a unit command
  issues. MBSTART's captures then repeat until it completes. ``MB_X`` and the other registers cannot change
  while a unit command is held, and the context is loaded, so each repeat takes the same values.
- Draw 5, control 99: the reset's priority over MBEND's write of a releasing half in the coefficient unit. An
  MBEND meets the reset only in its first cycle, when the sequencer's command is not yet cleared. A longer reset
  frees the half again in its next cycle, and after a one-cycle reset the releasing half frees itself a cycle
  later, since no write is pending, long before the restarted firmware can issue MBSTART.
