Mutant draws with the instruction-set run
=========================================

The mutant check draws 30 mutants over all modules and 20 more in control logic. The default draw comes from
each expression's own text, and ``--seed N`` gives another. CI keeps the default draw (``signoff-ci``). The
bars are 26 of 30 over all (85%) and 14 of 20 in control logic (70%).

We ran draws 1 to 5 with ``signoff run signoff/vld.toml --only mutants --seed N -j 4`` on a copy of the
working tree, taken once the RTL had been left unchanged for 15 minutes. The copy holds the twelve bench runs,
all passing with no mutant on, including ``damaged`` and the truncated MPEG-2 case, and the MPEG-2 vector record
that takes both predictors at MBEND. Mutants that the check proved equivalent, or set aside by its rule, are
redrawn and do not count.

.. list-table::
   :header-rows: 1

   * - seed
     - caught over all
     - caught in control
     - survivors
   * - 1
     - 29 of 30
     - 19 of 20
     - 20; control 110
   * - 2
     - 26 of 30
     - 19 of 20
     - 9, 12, 25, 26; control 110
   * - 3
     - 30 of 30
     - 20 of 20
     - none
   * - 4
     - 29 of 30
     - 19 of 20
     - 19; control 91
   * - 5
     - 27 of 30
     - 16 of 20
     - 1, 3, 26; control 91, 97, 99, 108
   * - default
     - 27 of 30
     - 18 of 20
     - 1, 21, 29; control 93, 106

Every draw passes both bars. Draw 2 meets the bar over all exactly. Before the tests below (draws 1 and 5 on
a copy with an earlier RTL), draw 1 caught 26
of 30 (survivors 17, 20, 25 and 29), draw 5 caught 26 of 30 and 15 of 20 (survivors 1, 3, 8, 26 and control
91, 97, 99, 101, 108), and the default draw caught 17 of 20 in control (control survivor 108 as well). Draws 1
to 5 ran before the port monitor's check of the outputs while isolated was added, and the default draw ran
after it.

Tests added
-----------

Each of these was seen to catch its mutant, either in the draw or with the draw's own mutated bench.

- ALU functions 14 and 15 are reserved and give 0, as the RTL does. The ``isa`` program uses both with
  operands whose sum is not 0. This catches the ADD arm chosen for every function (draw 2, mutant 22).
- A second loop pair in the ``isa`` program enters its inner loop from outside the outer loop's body, in the
  first pass only. The outer loop then repeats with no redirect, so the fetch stage's own copy of the loop
  count decides the passes. This catches bit 2 of the outer count stuck at 0 when the inner loop ends on the
  outer loop's last address (draw 2, mutant 24). The earlier loop pair did not, because its inner ``LOOP``
  redirects the fetch in every pass, and each redirect reloads the fetch stage's copy from the issue
  stage's.
- The ``isa`` run loads the upper half of the microcode before the lower half. A write to the lower half that
  also reaches the upper macro then spoils the program (draw 1, mutant 25, chip enable of the upper macro
  stuck at 1). A load in address order rewrites the upper half afterwards and hides it.
- The ``isa`` run holds the coefficient output at first. Decode must go on until an MBSTART finds both store
  halves handed over, and stop there, with exactly the records that the instruction-set simulator sends before
  that MBSTART. The program's first macroblock releases its half. A reset of the switched domain in that state
  must free both halves, so the same point is reached again. This catches a store half that never leaves the
  releasing state (draw 1, mutant 17) and the half states kept through a reset (draw 5, mutant 99). Both only
  halve the throughput and change no output.
- The ``resets`` run checks that ``pwr_iso_ack`` is 1 while ``rst_n`` is low, because the clamp-enable flop
  resets to 1 ("VLD interface", Resets). This catches the always-on reset copy stuck at 0 (draw 1, mutant 29).
- The port monitor checks in every run that both ``tdata`` and ``tlast`` outputs are 0 while ``pwr_iso_ack``
  is high, as "VLD interface" requires while isolated. The ``resets`` run then catches the clamp on bit 0 of
  ``m_axis_rec_tdata`` never enabled (default draw, control 108), whose unclamped bit shows during ``rst_n``.
- A unit of the ``isa`` program decodes two rows of a picture 33 macroblocks wide. Only (32, 0) and (31, 1)
  use reference 0, so (31, 1) takes its vector from the above-right neighbour alone, whose upper vector bits
  come from the next row group. Inside (31, 1) the program moves ``MB_X`` to 40 and back. The vector must still
  come from the neighbours that MBSTART loaded (draw 5, mutant 101, the above-right upper bits captured in
  every cycle but MBSTART's). A ``TWRITE`` issued while the context loader writes its row back must still be
  written, which a later ``VLC`` through that row shows (draw 5, mutant 8, the write that does not wait for
  the table port). Two NOPs place the ``TWRITE`` on the loader's access in the current timing, so a timing
  change in the loader or the sequencer can move it off, and the test then passes without testing this.

The ``isa`` program also covers the encodings that the RTL defines and the specification now states: MBEND with
no flags, intra mode records in MPEG-2, H.264 vector records without MVD, UNITEND with both status bits, the
H.264 skipped header, ``MB_TYPE`` and ``CBP`` wider than their fields, and ``f_code`` 0 and 15. The image uses
all 512 words.

Survivors
---------

- Draw 1, 20, and draw 2, 12: the clamps on bits 2 and 7 of the microcode fetch address never enabled. While the
  clamps are on, the fetch enable is clamped to 0, so the macro ignores its address. No port shows it. A
  four-state simulation of a sleep with the switched outputs unknown would show the unknown address at the
  macro, but nothing that the bench can see.
- Draw 1, control 110: the MBEND capture of the context write column taken in every cycle but MBEND's. The
  column comes from ``MB_X``, which no instruction can change while MBEND waits, so the captured value is the
  same. We found no program that shows it.
- Draw 2, 9: the half of the second write stage inverted. It changes only which half counts a write as pending
  in its last cycle. A drain that starts in that cycle reads the word a cycle later, after the write, and a
  half released in that cycle has its written flags cleared, so the word drains as zeros either way. We found
  no case that shows it.
- Draw 2, 25: bit 90 of the cleared table staging register. It shows only in entry 5 of a row whose slot 1 was
  not staged. That entry then has bit 15 clear and is a node, and a node does not use bits 11:9. The only other
  reader of a table row is the motion-vector unit in rows 496 to 511, which H.264 firmware must not write.
  We take it as equivalent under the specification's rules.
- Draw 2, 26, and draw 5, 26: the root clock gate's test enable inverted, or its enable stuck at 1. The
  switched clock then runs while it should stop, which changes power and no port.
- Draw 2, control 110: the clamp on scan chain 7 always enabled. In the RTL the clamp's data pin is tied to 0
  and the chain is stitched in the layout, so the output is 0 either way. Only the scan shift simulation of the
  final netlist can show it.
- Draw 4, 19: ``tkeep`` applied on beats without ``tlast``. The stream contract in "VLD interface" allows bytes
  clear only on ``tlast`` beats, so only an input outside the contract shows it. A test needs a rule for such
  beats first.
- Draw 4, control 91: the context loader leaves ``loaded`` low after it loads a new row group. It then loads the
  column once more, which delays MBSTART by a few cycles and changes no output. A cycle count of MBSTART after a
  row group change would show it.
- Draw 5, 1: the clamp on bit 6 of ``UNIT_COUNT`` never enabled. "VLD interface" does not say what
  ``MB_COUNT`` and ``UNIT_COUNT`` read while the switched domain is isolated. With a rule (0 while isolated),
  the ``sleep`` run could read them between ``pwr_iso_ack`` and ``pwr_sw_rst_n`` after at least 64 units.
- Draw 5, 3: bit 8 of the above-right neighbour's index into the 128-bit row register. Yosys reads an index
  past the row as unknown, but the simulator reduces the index to its low 7 bits, so the mutated bench
  behaves as the design. No bench test can show it.
- Draw 5, control 91, and the default draw, control 93: entry 4 of the sequencer's field tag queue. The front
  end takes one command at a time and returns its result in the cycle after it completes, so we expect no
  more than three tags outstanding, and entry 4 never shifts. This was not measured.
- Draw 5, control 97: the motion-vector unit's taken flag stuck at 0, so a command fires again while the
  sequencer holds it for another unit. Only MBSTART waits on another unit (the coefficient unit, for a free
  half), and a repeated MBSTART loads the same state. We found no program that shows it.
- Draw 5, control 99: the reset's priority over MBEND's write of a releasing half. No MBEND fires during a
  reset, and a releasing half frees itself a cycle later, so we take it as equivalent. The test added for
  draw 1, 17 does not catch it.
- Draw 5, control 108: the microcode read select updated in cycles without a fetch. The fetch stage takes the
  macro's output in the cycle after the read, before the select can change, so no instruction differs.
- Default draw, 1: the row register of the upper vector bits kept valid across a unit end. It holds what was
  written back to the table memory, so it differs only if firmware writes rows 496 to 511, which H.264
  firmware must not.
- Default draw, 21: stage 2 of the MPEG-2 vector pipeline valid for one cycle after reset, which can move the
  predictors before the first M2RESET. "VLD specification" gives no value for the predictors after reset,
  and every image resets them at each slice. A test needs that value specified first.
- Default draw, 29: the FIFO macro's read enable stuck at 1. It adds reads whose data nothing takes. The
  check sets such mutants aside by rule but did not settle this one.
- Default draw, control 106: the context loader held while MBEND's records are sent. It starts after them,
  which delays the next MBSTART and changes no output.

Coverage with the same copy (``signoff run signoff/vld.toml --only coverage -j 4``) is 99.41% of lines (2,201 of
2,214) and 98.31% of branches (1,166 of 1,186).
