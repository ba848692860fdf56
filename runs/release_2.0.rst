Release 2.0: the derivative vld_wide closed with margin
=======================================================

This record covers the work that took the derivative ``vld_wide`` from its first full pass (runs/wide_first_pass.rst)
to its first release: the clock tree's structure, the hold buffers at the crossing from ``axil_clk``, the DRC
draws, the context channels, the P-stream rate, the mutant survivors, the closing run and the hand-off. Each
figure names the run that made it. "Before" is the first full pass's layout (final DEF sha256 38566aaf12933ccd,
rebuilt bit-identically on this machine from commit f08aabf); "after" is the layout of commit 3a9b987 and later
(final DEF sha256 88a1212403f0774f until a later section says otherwise).

Clock tree
----------

Reading the tree
~~~~~~~~~~~~~~~~

The new report ``make wide-check-clock-groups`` (scripts/clock_groups.tcl) gives ``clk``'s arrivals at SS by
group of sinks, with the tree's path to each group's earliest and latest sink. On the first pass's routed layout
it read:

::

    group       sinks      min      max     mean   spread
    switched     8270    231.3    264.8    250.1     18.8
    always-on      18    297.8    298.9    298.5      0.7
    macro          22    208.1    267.9    242.1     34.0
    port          798    233.0    298.8    254.2     44.7
    axil_clk      127    114.3    116.6    115.4      1.2
    clk, all     8310    208.1    298.9    250.2     90.8

The late port registers were the six always-on registers of the power handshake (298.6 ps against 252.4 ps
for the output queue's and 260.9 ps for the front end's). The tree has two roots below the root buffer at the
clock pin: the switched root gate, which feeds the trunk and the switched tree, and a branch for the 18
always-on registers of ``clk``. The tree builder balanced that branch against its own estimate of the gated
switched tree with a chain of eight BUFx4 stages stacked beside the root gate, and the chain overshot: the
always-on registers arrived 48 ps after the switched registers' mean at routing (43 ps on the placement's
estimate). The microcode macros tapped the same chain at whichever stage the macro step's wire and buffer
estimate chose, which missed by up to 73 ps: the four context macros came 40 ps early and the far store macro
35 ps late, and the microcode banks arrived at 208 to 268 ps. The port spread (44.7 ps) and the tree's skew at
sign-off (65.5 ps) were those two faults; the switched registers alone spread 18.8 ps.

Changes (wide/flow/cts.tcl, commit 3a9b987)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Always-on leaves. Each leaf buffer of the always-on registers now hangs from the stage of the builder's chain,
  and takes the size among the tree's buffers, whose reading (placement estimate, SS) comes nearest the
  switched registers' mean; stages left without a load are removed. The six leaves came within 0.6 to 10.8 ps
  of the mean.
- Macro taps. After the first, estimated choice each macro's arrival is read, the estimate's miss is carried
  over to the other nets of its branch, and the macro's clock buffer moves to the net that then comes nearest
  the target (the switched mean less the 15 ps lead), in two rounds.
- The divided clock. ``axil_clk`` is divided from ``clk``'s source outside the block and is timed as
  synchronous with it. Its tree in the always-on area reached its registers at 115 ps, about 150 ps before
  ``clk`` reached the macros and registers that the register file writes and reads. It now passes a chain of
  seven buffers beside its port before its own tree, as many as bring its registers' mean nearest the switched
  mean, with the stage at the port sized to trim it (BUFx8).

After, by the same report on the routed layout of commit 3a9b987:

::

    group       sinks      min      max     mean   spread
    switched     8270    231.7    265.8    250.3     18.6
    always-on      18    243.7    262.6    252.3     10.3
    macro          22    237.9    267.3    253.7     15.8
    port          798    232.5    262.5    253.7     21.2
    axil_clk      127    251.9    254.2    253.1      1.2
    clk, all     8310    231.7    267.3    250.3     35.6

.. list-table:: Clock figures before and after (SS unless stated)
   :header-rows: 1

   * - figure
     - before
     - after
     - run
   * - port registers' spread about their mean, own report
     - 44.7 ps
     - 21.2 ps
     - ``make wide-check-clock-groups``
   * - port skew, sign-off (limit 50 ps)
     - 49.0 ps
     - 17.0 ps
     - ``signoff run signoff/vld_wide.toml --only slack,clocks`` (after); first full pass (before)
   * - clock skew, sign-off (``vld``: 35.3 ps)
     - 65.5 ps
     - 32.2 ps
     - as above
   * - ``clk`` sinks, earliest to latest (cap 350 ps)
     - 208.1 to 298.9 ps
     - 231.7 to 267.3 ps
     - ``make wide-check-clock-groups``
   * - ``axil_clk`` registers (cap 420 ps)
     - 114.3 to 116.6 ps
     - 251.9 to 254.2 ps
     - as above
   * - setup WNS at SS / TT / FF, sign-off
     - +25.4 / +116.0 / +161.3 ps
     - +39.3 / +146.2 / +196.7 ps
     - ``--only slack,clocks`` (after)
   * - hold WNS at SS / TT / FF, sign-off
     - +46.0 / +26.9 / +15.1 ps
     - +42.6 / +26.5 / +15.1 ps
     - as above

The switched registers keep their 18.6 ps spread: the latest are behind unit clock gates, whose branches the
builder balances coarsely against the ungated leaves. That is left as it is, since it is inside the port and
skew figures above.

Hold buffers at the crossing from axil_clk
------------------------------------------

The cause was the divided clock's insertion against the core clock's. A path from the register file
(``axil_clk``) into the microcode macros (``clk``) must arrive after the macro's clock edge plus the window
that the SDC puts between the two clocks (8 ps of uncertainty and the 50 ps that the top level may hold the
two clock ports apart) and the macros' 50 ps of hold. With the register file clocked about 150 ps before the
macros, each such path needed about 150 ps more of hold delay, which the flow put in as buffers on the
firmware load's address, enable and data. The branch loop's fetch address shares the microcode's address pins
with the load, so its fetch path carried some of them.

The fix is the divided clock's chain above: both clocks now reach their registers at about 253 ps, and the
macros 15 ps ahead. No RTL changed.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - before
     - after
     - run
   * - worst hold slack before hold repair, at the tree stage (FF)
     - -142.8 ps, TNS -34,249 ps (``u_bank0`` ``wd_in[13]``)
     - -47.1 ps, TNS -11,923 ps (the same pin)
     - build/wide/build/logs/cts.log
   * - hold buffers added at the tree stage
     - 3,090
     - 2,699
     - as above
   * - hold buffers in the final layout, area
     - 6,129, 506.2 um2
     - 5,685, 458.5 um2
     - final DEF, cells named hold*
   * - firmware load ``load_req`` to ``u_bank0`` ``addr_in[5]``, SS setup
     - +25.0 ps, the worst register path; 19 hold buffers, 624 of its 957 ps of data
     - +104.0 ps; 13 hold buffers, 376 of 722 ps
     - report_checks on the final DEF and SPEF (SS)
   * - worst register path at SS, timing record
     - +25.0 ps, the firmware load
     - +39.1 ps, ``u_fe.u_window.word`` to ``u_fe.u_window.overrun``, logic (595 of 872 ps in gates)
     - ``make wide-check-timing_record``
   * - branch loop's fetch path: hold buffers on it, and what they give the worst hold path through them (FF)
     - 8 buffers, 167.8 ps, to the load address from the register file
     - 4 buffers, 60.2 ps, to the same path
     - timing record, FF
   * - branch loop, setup slack of the fetch and of the instruction (SS)
     - +166.0 / +309.9 ps
     - +196.4 / +337.3 ps
     - timing record, SS

The hold buffers of the final layout by the endpoint that each serves (the first, where it serves several):

.. list-table::
   :header-rows: 1

   * - endpoint
     - before
     - after
   * - scan inputs (SI) of the chains
     - 2,886
     - 2,730
   * - microcode macros, write data
     - 479
     - 428
   * - front-end registers, D
     - 428
     - 445
   * - store macros, write data and mask
     - 661
     - 606
   * - table macros, write data
     - 135
     - 184
   * - context macros, write data and address
     - 59
     - 137
   * - register file, D
     - under 10
     - 74
   * - other
     - 1,481
     - 1,081

What is left is not the crossing's. A path between the clocks still needs 58 ps of window plus the macro's
50 ps of hold at FF, which clock to output (about 40 ps) does not cover, so the firmware load keeps three to
five buffers a bit; a stage on ``clk`` ahead of the microcode macros would take that away, at the cost of RTL
and a cycle of the load, and no path needs it. The register file's own inputs now take buffers where
``rst_n`` and the core's status cross into it (74), which they did not need while its clock came early. The
largest group is the scan chains' SI pins: the chains are stitched by place before the tree is built, so a
link that crosses between leaves of different depth sees their skew, and the flow repairs hold to 15 ps at FF.
Both are listed as open.

DRC windows
-----------

The drc check cuts the die into 23 x 16 = 368 windows of about 10 um and judges a draw of 74 of them in a run
(a fifth); ``--seed`` draws others. The draw is weighted toward the windows that hold the most: over 331
draws, windows of the standard-cell areas came up in up to 260 and fourteen windows over the tall macros in
one or two, and five windows first came up at seeds 292 to 327. A draw's windows are fixed once its window files are
written, about a minute into the run, so seeds were first read that far, from the draw without a seed and
seeds 1 to 330 on the layout of commit 3a9b987 (the run then stopped; no verdict of such a run is counted).
A set cover of those draws, solved to optimality, gave 43 draws, the closing run's draw without a seed and 42
seeds, which together cut every window. ``make wide-drc-draws`` (flow/wide.mk) then ran each of them whole on
the same layout, each with its own output folder.

The draws ran from 14:31 to 17:33, in parts (``WIDE_DRC_RUN``) beside the closing and release runs, on the
working build whose final DEF and GDS equal the closing run's by hash. Each passed, with no marker beyond the
stock classes, and the tally (``scripts/drc_windows.py --require-all``) read 368 of 368 windows judged by 43
draws, 0 left.

.. list-table:: DRC draws on the release layout (make wide-drc-draws)
   :header-rows: 1

   * - draw
     - verdict
     - stock markers (rules)
     - windows new to the draws above
   * - no seed (the closing run's draw)
     - PASS
     - 140,461 (15)
     - 74
   * - ``--seed 4``
     - PASS
     - 139,433 (15)
     - 43
   * - ``--seed 17``
     - PASS
     - 143,202 (15)
     - 29
   * - ``--seed 26``
     - PASS
     - 136,649 (15)
     - 22
   * - ``--seed 32``
     - PASS
     - 141,248 (15)
     - 12
   * - ``--seed 34``
     - PASS
     - 143,163 (15)
     - 12
   * - ``--seed 38``
     - PASS
     - 137,901 (14)
     - 16
   * - ``--seed 55``
     - PASS
     - 144,856 (14)
     - 5
   * - ``--seed 58``
     - PASS
     - 136,362 (15)
     - 7
   * - ``--seed 60``
     - PASS
     - 146,465 (15)
     - 11
   * - ``--seed 68``
     - PASS
     - 140,061 (15)
     - 5
   * - ``--seed 96``
     - PASS
     - 141,021 (15)
     - 6
   * - ``--seed 106``
     - PASS
     - 143,153 (14)
     - 6
   * - ``--seed 109``
     - PASS
     - 140,236 (15)
     - 7
   * - ``--seed 140``
     - PASS
     - 142,040 (14)
     - 3
   * - ``--seed 142``
     - PASS
     - 138,429 (15)
     - 7
   * - ``--seed 150``
     - PASS
     - 144,777 (14)
     - 6
   * - ``--seed 151``
     - PASS
     - 142,335 (14)
     - 5
   * - ``--seed 155``
     - PASS
     - 144,026 (15)
     - 5
   * - ``--seed 159``
     - PASS
     - 143,209 (15)
     - 5
   * - ``--seed 163``
     - PASS
     - 141,114 (15)
     - 6
   * - ``--seed 173``
     - PASS
     - 139,526 (14)
     - 3
   * - ``--seed 175``
     - PASS
     - 140,391 (15)
     - 6
   * - ``--seed 183``
     - PASS
     - 142,108 (15)
     - 7
   * - ``--seed 193``
     - PASS
     - 140,893 (15)
     - 3
   * - ``--seed 203``
     - PASS
     - 142,217 (15)
     - 2
   * - ``--seed 207``
     - PASS
     - 137,743 (15)
     - 7
   * - ``--seed 215``
     - PASS
     - 142,539 (15)
     - 3
   * - ``--seed 235``
     - PASS
     - 146,076 (14)
     - 6
   * - ``--seed 236``
     - PASS
     - 145,576 (15)
     - 5
   * - ``--seed 237``
     - PASS
     - 143,398 (15)
     - 2
   * - ``--seed 251``
     - PASS
     - 146,274 (15)
     - 3
   * - ``--seed 269``
     - PASS
     - 138,245 (15)
     - 4
   * - ``--seed 273``
     - PASS
     - 147,015 (14)
     - 3
   * - ``--seed 295``
     - PASS
     - 143,112 (15)
     - 3
   * - ``--seed 296``
     - PASS
     - 141,107 (15)
     - 3
   * - ``--seed 306``
     - PASS
     - 143,726 (14)
     - 2
   * - ``--seed 308``
     - PASS
     - 143,536 (15)
     - 3
   * - ``--seed 310``
     - PASS
     - 141,436 (15)
     - 3
   * - ``--seed 311``
     - PASS
     - 139,828 (14)
     - 2
   * - ``--seed 315``
     - PASS
     - 140,268 (15)
     - 2
   * - ``--seed 318``
     - PASS
     - 139,686 (15)
     - 2
   * - ``--seed 327``
     - PASS
     - 138,410 (15)
     - 2


Context channels
----------------

"VLD derivative vld_wide: floorplan", section Context channels, gives what stands in each context channel and
why: the capture registers of the context word at the macros' read pins, the registers that drive their write
and address pins, the CAVLC neighbour counts (which hold the word's count field, 64 bit lanes to the context
against 8 to their own unit), and, at the top of the even channel, about 170 registers of the motion-vector
unit's body that have no pin there. Two moves were placed, routed globally and routed at three placement
seeds each: a soft blockage over the even channel's top, and a region for the counts in the odd channel's
middle. The first cleared the channel's top but lost 2.3% of routed wire and 16 to 17 ps of routed setup
slack; the second stayed within the seeds' spread on wire, and at the flow's seed pulled the window's bit
pointer into the channel (-25.8 ps on the first global route). Neither went into the flow.

P-stream rate
-------------

"VLD derivative vld_wide: specification", section Cycles, gives where the 219 cycles of a P_8x8 macroblock of
sixteen 4x4 sub-partitions go (field decode 89, dispatch 102, prediction 28, record issue and waits none) and
21 pairs of macroblocks timed under level 6.2's limits (16 vectors a pair, 1,000 Mbit/s in the High profile).
The worst pair found, two P_8x8 of four 8x4 each with two references and every block coded, takes 540 cycles
against 256. The figures come from ``python3 scripts/wide_cycles.py`` on commit 2509ec2, which adds a cycle
probe and the run ``prate`` to a copy of the bench. The level limits were taken from the H.264 standard's
Table A-1 as the project knows them; no copy of the standard is in the project, so they were not checked
against it. No RTL or firmware changed.

Mutant survivors
----------------

runs/mutant_draws_wide.rst, sections Context check without timing, Draws after the change and Survivors. No
survivor can be shown at a port by an input within the interface contract, so all eleven stay listed, with
their reasons tightened. The check of an MBSTART in the first cycle of its context load no longer rests on the
sequencer's count of instructions: it catches its mutant with 0 to 96 filler instructions before the MBSTART,
where it stopped at 3. It still rests on the record queue's depth of four and on the MBSTART issuing within
200 cycles of the refused record.

Closing run
-----------

``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit a0842ec (a clone
with an empty build folder, the locked limits beside it), from 14:34 to 15:58 on this machine while DRC draws
ran beside it:

::

    SIGNOFF PASS vld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS vld_eco: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS vld_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    checks PASS: reset4 scan_shift sleep_sim isolation slvt_share clock_insertion timing_record ir_maps check-views

The lock passed at each level (``PASS lock 2 of 2``), and the record check is not applicable to a run that
writes the record; the own checks passed on both the ECO's layout and the derivative's. The record rows that
the run wrote for ``vld`` and ``vld_eco`` are unchanged, and those of ``vld_wide`` changed in cell area, hold
slack, power, setup slack and wire length (runs/signoff.csv). The released levels' results are bit-identical
to release 1.1's:

.. list-table::
   :header-rows: 1

   * - result
     - sha256 of release 1.1's build (first 16 digits)
     - closing run
   * - ``vld`` synthesized netlist
     - c0b507010f7f4b8c
     - c0b507010f7f4b8c
   * - ``vld`` final DEF
     - e34162e34b02fd10
     - e34162e34b02fd10
   * - ``vld`` GDS, dates of its library and cells zeroed
     - dfb0379823fb7da7
     - dfb0379823fb7da7
   * - ``vld_eco`` resynthesized netlist
     - a8aee31264571b4d
     - a8aee31264571b4d
   * - ``vld_eco`` final DEF
     - e43e4b997acef836
     - e43e4b997acef836
   * - ``vld_eco`` GDS, dates zeroed
     - 4f7c0581cc6a7832
     - 4f7c0581cc6a7832

The derivative's synthesized netlist (3c92b9e8d2728fea), final DEF (88a1212403f0774f) and GDS with dates
zeroed (fbbea4fda3533e6b) equal those of the working build on which the clock work, the trial sign-off and
the DRC draws ran, and its hand-off clock latencies are the same files.

.. list-table:: vld_wide at release 2.0, from the closing run
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ``func`` and ``sleep``, SS / TT / FF
     - +39.3 / +146.2 / +196.7 ps, TNS 0
   * - setup WNS, ``shift``, SS
     - +3,588.4 ps
   * - hold WNS, SS / TT / FF
     - +42.6 / +26.5 / +15.1 ps
   * - clock: mean at registers, SS; skew; port skew (limit 50 ps); slew
     - ``clk`` 230.5 ps, ``axil_clk`` 236.6 ps; 32.2 ps; 17.0 ps; 27.1 ps
   * - insertion, own check, SS (caps 350 and 420 ps)
     - ``clk`` 231.7 to 267.3 ps, port registers within 21.2 ps of their mean; ``axil_clk`` 251.9 to 254.2 ps
   * - static drop VSS / VDD_SW / VDD_AON (limit 2.4%)
     - 2.06% / 1.79% / 1.52%
   * - power of the workload, TT
     - 101.54 mW, of which macros 93.30 mW
   * - cells: synthesized / placed by sign-off's count / final DEF with taps, fill and decaps
     - 33,093 / 44,143 / 127,209
   * - utilization, final
     - 57.2%
   * - DRC (the run's draw), router violations, LVS
     - 0 beyond the stock classes, 0, PASS
   * - coverage of lines / branches; mutants all / control, default draw
     - 99.44% / 98.48%; 29 of 30 / 19 of 20
   * - SLVT share, isolation, scan, sleep simulation (own)
     - 16.9%; 292 clamps; 16 chains, 0 wrong bits; PASS
   * - hand-off views (own check)
     - PASS at SS, TT and FF; worst port figure 9.4 ps from the block's own timing (limit 20 ps)

Hand-off
--------

The closing run's ``make wide-signoff`` built the views from the release database into
build/wide/build/handoff/: vld_wide.gds, vld_wide.lef, vld_wide_SS.lib, vld_wide_TT.lib, vld_wide_FF.lib,
vld_wide.v, vld_wide_pg.v, vld_wide_SS.spef, vld_wide_TT.spef, vld_wide_FF.spef, vld_wide_func.sdc,
vld_wide_sleep.sdc, vld_wide_shift.sdc, vld_wide.upf and the drop maps ir/ir_VDD_AON.png, ir/ir_VDD_SW.png and
ir/ir_VSS.png of its own sign-off run, and the view check passed on them. "VLD derivative vld_wide: integration
notes" carries the release's figures. No top-level flow has read the views.

Release run
-----------

``signoff run signoff/vld_wide.toml --release`` on commit 9614722 (the closing run's checkout brought to that
commit, whose changes since a0842ec are documents, run records and a make target), after the closing run's
build, from 15:59 to 17:09:

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 189 s
    PASS  record       44 of 44 items passed, 0 s
    SIGNOFF PASS vld_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The five faults are the clamp missing from the UPF, the broken scan chain, the front end's ready before the
run permit, the clamp enable's reset value and the microcode bank select inverted. Release 2.0 is commit
9614722.

Failed or unchecked
-------------------

- Seeds were chosen by reading which windows a draw cuts in the first minute of a run that was then stopped;
  those stopped runs gave no verdict and none is counted. Every counted draw ran whole.
- The level limits behind the worst pair (MaxMvsPer2Mb, MaxBR, the High profile's factor) were not checked
  against a copy of the H.264 standard, and 540 cycles is the worst of 21 pairs measured, not a proven
  maximum.
- The placement trials in the context channels ran at three seeds each; the per-channel demand figures of the
  floorplan note are estimates from the placement.
- Draw 5's control survivor 99 (the reset's priority over MBEND's release) was reasoned about, not simulated
  with a reset meeting MBEND.
- The scan chains' SI hold buffers (2,730), the switched registers' 18.6 ps spread behind unit clock gates and
  the motion-vector unit's registers in the even channel's top were seen and left, with the reasons above.
- No top-level flow has read the hand-off views; the SRAM macros have typical views only, so timing, power
  and drop are estimates.
