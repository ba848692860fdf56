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
draw 5 ran again on it (``-j 6``). The RTL did not change. Later the one check that rested on the
sequencer's timing was changed, and five of the draws ran again (sections Context check without timing and
Draws after the change).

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
  column 2, and the mode record of (0, 1) gives 2 in every block (record 32). In this form the check
  depended on the sequencer's timing, and it was changed as the next section describes.

"VLD interface" (Sleep and wake) describes a power-down with ``pwr_sw_rst_n`` low only. The first check takes
an isolation released with the supply on as a sequence the block must survive, as the design's clock gate and
microcode write permit are built for it. The derivative's specification (Interface changes) now states that rule.

The last check came with the specification's rule for the counters. Before that isolation, the ``sleep`` run
decodes the one-unit filler case until ``UNIT_COUNT`` reaches 127, so that its seven low bits are set, and
checks both counters. While isolated it reads ``MB_COUNT``, ``UNIT_COUNT``, ``STATUS.RUNNING`` and
``STATUS.STOPPED`` as 0, since they are read through the clamps. Draw 5 on bb50717 caught its mutant 2 (the
clamp on bit 6 of ``UNIT_COUNT`` never enabled) in the ``sleep`` run.

Context check without timing
----------------------------

The check of draw 4, control 94 needs an MBSTART that completes in the first cycle in which its context is
loaded, because the mutant differs only in that cycle. In its first form the MBSTART of (0, 1) reached the
motion-vector unit before the load of column 0 ended only through the sequencer's present issue time, since
the load starts as soon as the unit sees the new ``MB_X``. A slower issue, from a change in the sequencer or
the loader, would have let the check pass without testing this. We changed the bench program so that the
MBSTART waits for the load however long the sequencer takes to issue it:

- (1, 0) is now decoded after (2, 0). Its MBSTART waits for the load of columns 1 and 2, so the context macro
  of even columns then holds column 2 at its output, with modes 2.
- Five RECORDs follow. The bench refuses the first at the record port for 200 cycles, found by its content
  and not by its cycle, so the next three fill the record queue of four and the fifth waits in the
  motion-vector unit. The loader starts no load while the unit sends a RECORD.
- ``MB_X`` returns to 0 and the MBSTART of (0, 1) issues while the unit is busy. The load of column 0 starts
  only after the port takes the first record, and the MBSTART completes in the first cycle in which that
  context is loaded.
- The run fails unless the first RECORD was refused for the whole 200 cycles in each pass.

The check now holds as long as the MBSTART issues within 200 cycles of the first refusal, which comes 6
cycles before the fifth RECORD is taken in the present design. It relies instead on the record queue's depth
of four and on the rule that a RECORD waits while the record path holds an earlier record ("VLD
specification", Instruction set). A deeper queue would let the fifth RECORD leave the unit, and the check
would then pass without testing this, as the first form could.

We built the bench of the working tree of commit 3a9b987 with the mutated design of draw 4, as the mutants
check builds it (its build command with our own output folder), and ran ``fw_reload``. With control 94 on,
the run fails at record 38 of the bench program, the mode record of (0, 1), which gives 0x2222222222222222
against 0x0101121201011212. With no mutant on it passes. To see that the check no longer rests on the issue
time, we ran two throwaway copies of the bench in the same way, with writes of an unused register added
between the write that returns ``MB_X`` to 0 and the MBSTART of (0, 1). Each added write delays the MBSTART
by about two cycles. The results of ``fw_reload`` with control 94 on follow. With no mutant on, both copies
passed with 0, 1, 2, 3, 5, 10, 30 and 100 writes added. The other counts ran with control 94 only.

.. list-table:: Control 94 of draw 4 against added writes before the MBSTART of (0, 1)
   :header-rows: 1

   * - bench
     - writes added
     - result with control 94
   * - as changed
     - 0, 1, 2, 3, 5, 10, 30, 40 to 90 by 10, 92, 94, 96
     - fails at record 38, modes 0x2222222222222222
   * - as changed
     - 98, 100
     - passes: with 98 the MBSTART issued 207 cycles after the first refusal, after the release
   * - as committed in f08aabf
     - 0, 1, 2
     - fails at record 32
   * - as committed in f08aabf
     - 3, 5, 10, 30, 100
     - passes: the load ended before the MBSTART reached the unit

A bench copy that prints the motion-vector unit's commands (unmutated design, no writes added) showed the
sequence in each pass: the first RECORD refused, the fifth taken by the unit 6 cycles later, the MBSTART of
(0, 1) issued 6 cycles after that and held, the load of column 0 started 2 cycles after the release, and the
MBSTART completing 3 cycles after the load started, in the first cycle in which the context was loaded.

In the repeated draw 4 below, control 94 is caught in the ``fw_reload`` run by the changed check.

Draws after the change
----------------------

We ran the default draw and draws 1, 2, 4 and 5 again on the working tree of commit 3a9b987 with the changed
bench, after ``make wide-source wide-design``::

    signoff run signoff/vld_wide.toml --only mutants --out /var/cache/mutants/default -j 4
    signoff run signoff/vld_wide.toml --only mutants --seed N --out /var/cache/mutants/draw_N -j 4

Draw 3 had no survivor and was not run again. Each draw took 140 to 201 seconds. We had run the same five
draws first on the committed bench (commit f08aabf, whose RTL and bench are those of 3a9b987), with the
figures of the last table above (draw 5 as on bb50717). Every mutant kept its verdict, and no survivor was
caught, since none of them can be shown at the ports (section Survivors).

.. list-table:: Draws on the working tree of 3a9b987, with the changed context check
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
   * - 4
     - 29 of 30
     - 20 of 20
     - 20 (control 94 caught by ``fw_reload``)
   * - 5
     - 30 of 30
     - 17 of 20
     - control 91, 98, 99

With no mutant on, all twelve runs of ``vld_wide_tb`` pass with the changed bench (``cd build/wide/src &&
BENCH_BUILD=/var/cache/mutants/tb tb/run.sh``, and the bench's own faults with ``--faults``, on the same
working tree). The script reports 7.3 and 7.4 seconds of runs, against 7.2 and 7.3 seconds for the committed
bench in the same two rounds, and ``fw_reload`` takes 123,651 cycles against 123,241. ``signoff run
signoff/vld_wide.toml --only design,bench -j 4`` on the same working tree passed ``design`` (14 of 14
items) and ``bench`` (16 of 16, every run BENCH PASS), with the figures unchanged.

Survivors
---------

Eleven survivors stay over the six draws, and each is kept: for none of them can an input at the ports
within the interface contract show the mutant at an output port. For every one of them the record of
commit c4b7dea also ran the twelve runs with the mutant on and a bench copy that hashes every output port
in every cycle, with the same hash and cycle count as with no mutant on. The reasons below are from the RTL,
with the mutant's text as the draw's ``mutants/mutants.csv`` gives it.

- Default draw, 29: the read enable of the FIFO's upper data macro stuck at 1 (``u_mem1``, pin ``ren_in``).
  The window takes FIFO data only with ``read_valid``, the read enable of the cycle before
  (``vld_window.sv``, the word queue). In that cycle the macro's output comes from the edge at which the read
  enable was 1 in both designs, at the same address. The added reads change the output only in cycles in
  which nothing takes it. The check sets such reads aside by rule, but did not settle this one.
- Default draw, control 93, and draw 5, control 91: entry 4 of the sequencer's field tag queue
  (``vld_sequencer.sv``, ``g_tag``), with ``tag_kept > 4`` stuck at 0 in 93 and ``tag_pop`` stuck at 0 in
  91. Both act only when at least five tags remain after a pop. A field issues only while the command
  register is free or being taken (``field_can_issue``), the front end takes a command only while not busy,
  and its ``busy`` and ``fe_res_valid`` are never high together. So one tag at most waits in the command
  register and one is in the front end or its result cycle, and ``tag_count`` never exceeds 2, whatever the
  firmware. A probe of ``tag_count`` in a bench copy read at most 2 in all twelve runs (record of c4b7dea).
- Draw 1, 0: the end-of-macroblock capture of ``single_record`` taken in every cycle but MBEND's
  (``vld_mv.sv``, record assembly). The flag is read only for vector records, from the second cycle after
  MBEND fires. Its input, the partition count, changes only with MBSTART, MVD, MVSKIP or a reset, and each of
  these needs the unit idle, so the count holds from MBEND to its last record and the late capture takes the
  same value.
- Draw 1, 19, and draw 2, 12: the clamps on bits 2 and 7 of the microcode fetch address never enabled. While
  the clamps are on, the fetch enable is clamped to 0, so no bank is enabled for a fetch, the bank select
  register (bits 9:8) does not load, and a write takes its own address. Only the pins of idle macros change,
  as in ``vld``.
- Draw 2, 10: ``write2_half`` takes the inverse of the first stage's half in the coefficient unit. It feeds
  only ``writes_pending``, so the mutant can move a drain or a release of a half by one cycle and change no
  value or order, and only when a coefficient write enters the first write stage in the cycle before MBEND
  or MBSTART fires. RESID, M2BLK and PCM are fields that the sequencer waits for, and a unit command issues
  only when no field result is pending, so the last coefficient of a macroblock comes several cycles earlier.
  A throwaway bench copy that watched the coefficient unit found, over all twelve runs on the working tree of
  3a9b987, MBEND or MBSTART firing at least 3 cycles after the last coefficient write, where the mutant needs
  1, and no MBEND firing in a cycle of the unit's reset (for control 99 below).
- Draw 2, 25: bit 90 of the value to which TWRITE clears the table staging register, so that every TWRITE
  leaves bit 90 (bit 10 of entry 5) set. A TSTAGE of slot 1 writes bits 95:48, so the bit reaches a table row
  only in a row written without slot 1, whose entry 5 is then 0x0400 against 0. Bit 15 is clear, so the entry
  is a node, and a node uses bits 14:12 and 8:0 (``vld_lookup.sv``), which are 0 either way. The derivative's
  motion-vector unit reads no table rows, so nothing reads the bit.
- Draw 4, 20: ``tkeep`` applied on beats without ``tlast``. "VLD interface" (Stream contract) allows bytes
  clear only on ``tlast`` beats, and does not define the response to others, so only an input outside the
  contract shows it.
- Draw 5, control 98: the motion-vector unit's taken flag stuck at 0, so the unit acts on a command again in
  every cycle that the sequencer holds it. The sequencer holds a command after this unit is ready only for
  MBSTART while the coefficient unit has no free half, since the front end is never busy when a unit command
  issues. MBSTART's captures then repeat until it completes. ``MB_X`` and the other registers cannot change
  while a unit command is held, and the context is loaded and no new load can start, so each repeat takes
  the same values.
- Draw 5, control 99: ``reset_q`` stuck at 0 as the condition of the reset in the logic of ``half_state`` in
  the coefficient unit, which the record of c4b7dea read as the reset losing its priority over MBEND's write
  of a releasing half. An MBEND meets the reset only in the reset's first cycle in the unit, when the
  sequencer's command is not yet cleared. A reset of two cycles or more frees the half again in its second
  cycle. After a one-cycle reset, which the interface does not rule out, the half stays releasing for one
  cycle and then frees itself, since no write is pending, long before the restarted firmware can issue
  MBSTART. By our reading, the only port that could see that cycle is ``pwr_sleep_ack``, through the core's
  idle flag, with a sleep request pending and no run permit after the reset, and it would rise one cycle
  later. "VLD interface" (Sleep and wake) gives no cycle for the acknowledge, so no check of the
  specification can tell. We did not simulate this case.
