Releases 1.2 and 2.0.1: five defects mended and both levels laid out again
==========================================================================

Four RTL defects and one power-intent defect were found on release 1.1 (``vld``) and release 2.0
(``vld_wide``). The first two lose or corrupt results of legal streams with the released firmware. A fifth
firmware defect, in the MPEG-2 images' quantiser matrix routine, was found at the same time. Each is mended
where it is, in rtl/ and wide/rtl/, in fw/ and wide/fw/, and in the hand-off's UPF, and each has a test that
fails on the sources before the mend (commit d14b440) and passes after it. The block was then placed and
routed again from its sources, and so was the derivative, and both were signed off in every mode.

Defects
-------

Held unit-end record rewritten
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When UNITEND of a unit fired while the record queue was full, its record waited in ``unit_record``. The
sequencer went on to the next unit, whose UNITEND then waited for the record path, and ``unit_capture``
(vld_mv) had no term for the record path being idle, unlike the RECORD capture. In every cycle of that wait
it rewrote ``unit_record`` with the later unit's first 32 bits, operand and error flag, so the earlier unit's
record left with the later unit's header and status. The capture now waits for the record path to be idle
(commit 0ff8fab).

LOOP counts of 16 bits
~~~~~~~~~~~~~~~~~~~~~~

LOOP took ``ra_data[15:0]``, and both copies of the loop stack (vld_seq_loops, in the sequencer and in the
fetch stage) held 16-bit counts, so a register count of 65,536 or more ran modulo 65,536. The H.264 images
count each skip run with LOOP, so a skip run of 69,632 in an 8K P slice sent 4,096 skipped macroblocks and
then the unit-end record with status 0. Counts are now 32 bits in every level of both copies (commit
0ff8fab): 64 more flops in the block, 30,590 cells at synthesis against 30,419 for release 1.1's patched
copy.

Refused commit answered OKAY across rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit refused while the sequencer ran raised ``load_ack`` and ``load_refused`` together. The register file
saw the acknowledge, dropped its request and waited in WRITE_RELEASE for the acknowledge to fall, and there
read ``load_refused`` again. A reset at ``rst_n`` in between cleared both clk-domain flops, so the register
file answered OKAY, moved UC_ADDR and raised no UCODE_REFUSED for a word that was never written. It now keeps
the refusal as it was when the acknowledge was seen (``commit_refused``, commit 0ff8fab).

UNSUPPORTED from a status-2 unit-end record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit-end record's events came from the UNITEND operand and the error flag alone, while its status field
also takes the macroblocks' statuses. A unit whose MBEND sent status 2, ended by ``UNITEND 1``, set
UNSUPPORTED besides SYNTAX_ERROR. Both events now follow the status that the record is sent with (commit
0ff8fab).

MPEG-2 chroma matrices
~~~~~~~~~~~~~~~~~~~~~~

In the matrix routine of both MPEG-2 images the loop's body ended at ``shl MASK, MASK, 1`` and the ``and
MASK, MASK, 0xF0`` stood after the loop, so it ran once, and the masks ran 0x50, 0xA0, 0x140 and 0x280. The
chroma matrices of a quant matrix extension (4:2:2 and 4:4:4) then left with bit 72 or 73 of their records
set. The AND is now the loop's last word, which adds no word (commit caa1852): ``vld``'s image keeps 512 of
512 words and the derivative's 517 of 1,024.

Hand-off UPF
~~~~~~~~~~~~

The hand-off's vld.upf was a copy of constraints/vld.upf, which names ``u_core``, the clamps and their
enable by RTL paths that the flat netlists lack, and takes every cell outside ``u_core`` as always on, though
the layout puts the switched clock tree and the hold and repair buffers on VDD_SW. The hand-off's UPF is now
written from the final netlist and DEF, and the new own check ``make upf-check`` loads it against the supply
netlist (commit 1abc5bb).

Tests
-----

Each mend has a case of the block's bench (vld_tb, cases written by model/streamgen.py) and one of the
derivative's (vld_wide_tb, cases written by wide/model/streamgen.py). Run on the sources of commit d14b440,
with the new bench and cases copied in, each failed; on the mended sources each passes. The failing lines
before the mends, from the block's bench:

::

    backpressure FAIL record 35 of case held_unit_ends: expected tlast 1 kind 15 tdata f000658884ce000000000002,
                 got tlast 1 kind 15 tdata f000143f122d400000000002
    axil         FAIL record 0 of case commit_word, OKAY with rst_n 5 cycles after the offer, so word 300
                 changed: expected ... tdata 4000000000002c5b00000000, got ... tdata 4000000000002c5a00000000
    fw_reload    FAIL loop_counts: EVENTS after UNITEND 1 of a unit with status 2: register 00c reads 00000003,
                 expected 00000002 under mask 0000000f
    mpeg2        FAIL record 18 of case mpeg2_chroma_matrices: expected tlast 1 kind 5 tdata
                 500000409e5c79bf176402a1, got tlast 1 kind 5 tdata 500001409e5c79bf176402a1
    long_counts  FAIL record 8195 of case long_skip_run: expected tlast 0 kind 1 tdata 10002300f000000000000000,
                 got tlast 1 kind 15 tdata f00041e22c60000000001000

The LOOP counts of ``loop_counts`` (65,536, 65,537, 70,000 and 131,075 over a one-ADD body) were seen to fail
before the mend in a copy of the case whose first unit ends with ``UNITEND 2``, so that the loop unit is
reached: 0 passes for 65,536. In the run ``long_counts`` as committed, ``long_skip_run`` fails first on those
sources and the loop counts were not reached. From the derivative's extra bench, on the derivative built from
commit d14b440, six of its runs failed in the same way (record 119 of ``held_unit_end``, record 8195 of
``skip_run_8k``, 0 passes for 65,536 in ``isa``, EVENTS 0x3 in ``fw_reload``, an OKAY with word 300 not
written in ``axil``, bit 72 in ``mpeg2_chroma_matrices``).

Where the tests stand:

.. list-table::
   :header-rows: 1

   * - mend
     - ``vld_tb``
     - ``vld_wide_tb``
   * - held unit-end record
     - ``backpressure``: held_unit_ends, held_unit_ends_mpeg2
     - ``backpressure``: held_unit_end, held_unit_end_mpeg2
   * - LOOP counts
     - ``long_counts``: long_skip_run, loop_counts
     - ``h264_p``: skip_run_8k; ``isa``: a bench program of LOOP counts
   * - refused commit across ``rst_n``
     - ``axil``: commit_word
     - ``axil``: a bench program with word 300 as a RECORD
   * - UNSUPPORTED at status 2
     - ``fw_reload``: first unit of loop_counts
     - ``fw_reload``: a bench program
   * - MPEG-2 chroma matrices
     - ``mpeg2``: mpeg2_chroma_matrices
     - ``mpeg2``: mpeg2_chroma_matrices

The sign-off runs at most twelve bench runs and repeats them at gate level and for every mutant, so the
block's two long cases (1.33 and 0.66 million cycles) stand in a thirteenth run, ``long_counts``, which
``tb/run.sh`` and CI (``make bench-long``) run and the sign-off does not. The derivative's bench,
wide/tb/vld_wide_tb.sv, is a locked file, so its checks of the mends stand in an extra bench,
wide/tb/vld_wide_extra_tb.sv: the same bench with the new cases added to six runs, which ``tb/run.sh --extra``
in the derivative's tree and CI (``make wide-extra-bench``) run (6 of 6 pass, 19.3 s) and the sign-off does
not. A first commit of these checks (70cc4ef) had put them into the locked bench, and the lock failed at
every level until commit 4bafca3 moved them. The skipped macroblocks of an 8K run are checked by rule
(position and template) and by count, with a sample against the model, since their 139,264 records are too
many to commit. The unit-end record's macroblock count is 16 bits by format, so the
slice of 69,632 macroblocks reports 4,096 there; only the number of records shows a cut run.

In both benches the AXI4-Lite monitor no longer fails on a ready that rose at the ``axil_clk`` edge before
``rst_n`` fell, which the interface specification (Resets) allows and the reset sweep meets. The block's
monitor takes ``rst_n`` as the ``axil_clk`` edges see it; the derivative's fails on a ready that was already
high at the edge before or rose while ``rst_n`` was low. Neither narrowed monitor has been seen to fail on a
bad input.

Layout of the block
-------------------

The patches of release 1.1's ECO were applied to the sources (commit d14b440), so that the block is
synthesized, placed and routed whole from them with release 1.0's flow at the frozen outline. With the
mends, synthesis gave 30,590 cells and 7,534 registers (release 1.1's patched copy: 30,419 cells), the 65
more registers being the loop counts and the kept refusal.

Global route
~~~~~~~~~~~~

At the flow's placement density of 0.60 the global route after repair kept one M3 edge one track over
capacity through all 50 extra iterations (usage 16 of 15 at x = 49.6 um, y = 81 um; before repair at y =
58 um on the same column). The gcell held the sequencer's register file read multiplexers (OA332), twelve of
its register clock gates and nineteen clock buffers, beside an M5 strap whose via stacks take M3 tracks. Each
move below was placed and routed from the same tree at four threads:

.. list-table::
   :header-rows: 1

   * - move
     - global route after repair
     - flow setup / hold after its ECO stage
   * - density 0.60 (the flow as it was)
     - 1 edge over
     - not routed
   * - M3 adjustment 0.10
     - 1 edge over
     - not routed
   * - padding of 2 sites on every cell
     - 1 edge over
     - not routed
   * - padding of 2 sites on the register file's cells
     - 1 edge over
     - not routed
   * - density 0.58
     - no overflow
     - +7.3 / +14.7 ps
   * - density 0.59
     - no overflow
     - +15.4 / +16.8 ps

The flow takes 0.59 (commit ed2fb77).

Clock slew
~~~~~~~~~~

The first sign-off of that layout passed every layout check but one: ``clocks`` read 63.0 ps of clock slew
at TT, over the limit of 60 ps, on four register clock pins, all of register 10 of the sequencer's register
file. The tree builder fills its sink clusters by count (24), and one cluster took the register's 16 flops,
placed in two groups 45 um apart (x = 47 um and 87 to 94 um), with one BUFx16f at their centroid driving
22.8 fF of wire. Its setup and hold at sign-off were +22.6 and +15.3 ps. Tried on the same placement:

.. list-table::
   :header-rows: 1

   * - move
     - result
   * - ``repair_clock_nets`` after the tree
     - inserted nothing; the same layout
   * - clusters of at most 30 um
     - global route 1 edge over
   * - clusters of at most 40 um
     - no overflow; worst register clock pin 35 ps at TT by the flow's extraction; flow setup / hold +17.8 /
       +17.5 ps; sign-off ``clocks`` 24 of 24
   * - clusters of at most 50 um
     - no overflow; 31 ps; +16.5 / +17.5 ps

The flow takes 40 um (commit dccab59). The unit clock gates' own clock pins then read up to 72 ps at TT by the
flow's extraction (62 ps before), which no limit judges.

Scan chains
~~~~~~~~~~~

The specification has the switched chains 2 to 15 balanced within 1%. The stitch cut the switched flops into
strips of ceil(n / 14), so the last chain took the rest (release 1.0: 13 chains of 524 flops and one of 515,
1.7%). Each strip now takes its share (commit ed2fb77): chains 2 to 15 of the block hold 527 or 528 flops, and
the derivative's 595 or 596.

The derivative
--------------

The derivative takes the same mends (wide/rtl/, wide/fw/mpeg2.asm) and is placed and routed again from its
tree with release 2.0's floorplan, flow and clock tree (wide/flow/), which needed no change: its global route
had no overflow and its clock slew met the limit. Only the scan stitch, which it shares with the block,
balances its chains anew.

UPF check
---------

On the closing run's layouts, ``make upf-check`` loads the hand-off UPF against the hand-off supply netlist:

::

    upf_check PASS: build/handoff/vld.upf against build/handoff/vld_pg.v, 101312 instances on their domains'
      primary supplies (15273 in PD_AON, 86039 in PD_SW), 291 clamps on the isolation supply, 291 crossings
      clamped
    upf_check PASS: build/handoff/vld_wide.upf against build/handoff/vld_wide_pg.v, 129417 instances on their
      domains' primary supplies (116777 in PD_SW, 12640 in PD_AON), 292 clamps on the isolation supply, 292
      crossings clamped

On the UPF as it was delivered before (constraints/vld.upf) against the same netlist, the check gave 9 faults:
the ``-instance`` lists of both isolation strategies unread (the loader stops with STA-0562), ``u_core`` no
instance of the netlist, 88,946 instances on VDD_SW in PD_AON, and the isolation signal
``u_aon/u_power/clamp_enable`` no net of the netlist, once for each strategy. ``make test-upf-check`` runs that
UPF and one edited by tests/cases/bad_upf.sed, and passes only if each fault is named. The check loads the UPF
in the router's reader; no top-level tool or power-aware simulator has read it.

Goals of the ECO of release 1.1
-------------------------------

The goals of signoff/vld_eco.toml are again those of commit 225f6ac (400 cells added, 400 removed, 100
resized, none moved, 1,200 nets routed again), which were raised after the ECO's layouts 1 to 8 had added 501
to 1,407 cells. The released ECO misses three: 1,458 added, 229 resized, 3,222 nets routed again
(runs/eco_1.1.rst, Frozen figures). Each stands in signoff/pending. No layout was run for this, and the ECO
is not built at this commit.

Closing run
-----------

``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 4bafca3 (build
in a cache folder, 08:00 to 08:57 UTC) gave SIGNOFF PASS at ``vld`` (29 checks) and at ``vld_wide`` (29), the
lock passing at each and the record check not applicable, and every own check of both layouts passed
(``checks PASS: reset4 scan_shift sleep_sim isolation slvt_share clock_insertion timing_record ir_maps
check-views upf-check``). The layouts: ``vld`` synthesized netlist sha256 995bd10305b70565, final DEF
36145d7499a429e0, GDS with its dates zeroed 16ccb93a8673bd56; ``vld_wide`` 193a4895b1920304, 21527768b115f864,
9ccc64369e6fb7ed. A first closing run of commit e0c7e9e gave the same ``vld`` layout by hash and the same
figures, and failed only the lock, on the derivative's bench (see Tests).

.. list-table:: The block, release 1.1 (closing run of 13b1be1) and release 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup SS / TT / FF, ``func``
     - +0.5 / +114.3 / +167.8 ps
     - +25.4 / +120.1 / +169.5 ps
   * - hold SS / TT / FF
     - +14.9 / +7.5 / +2.4 ps
     - +41.8 / +25.4 / +16.7 ps
   * - worst setup path
     - in the CAVLC decoder and the window
     - window ``word[0][85]`` to the CAVLC decoder's ``suffix_length[1]``
   * - ``clk`` mean at registers / tree skew / port skew (``func``), SS
     - 269 / 35.3 / 21.3 ps
     - 267 / 56.3 / 26.9 ps
   * - insertion delay ``clk`` / ``axil_clk`` (own check, SS)
     - 314.0 / 157.0 ps
     - 330.1 / 160.4 ps
   * - clock slew at registers, TT
     - not recorded
     - 34.7 ps
   * - power, TT
     - 82.14 mW
     - 81.82 mW
   * - drop VDD_SW / VSS / VDD_AON
     - 2.07% / 1.86% / 1.38%
     - 2.07% / 1.86% / 1.35%
   * - cells synthesized / placed
     - 30,419 / 41,756
     - 30,578 / 42,542
   * - registers
     - 7,469
     - 7,534
   * - utilization, final
     - 60.7%
     - 61.0%
   * - coverage lines / branches
     - 99.4% / 98.2%
     - 99.42% / 98.43%
   * - mutants all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - SLVT share
     - 15.1%
     - 14.7%

.. list-table:: The derivative, release 2.0 (closing run of a0842ec) and release 2.0.1
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.0.1
   * - setup SS / TT / FF, ``func``
     - +39.3 / +146.2 / +196.7 ps
     - +31.8 / +135.5 / +191.6 ps
   * - hold SS / TT / FF
     - +42.6 / +26.5 / +15.1 ps
     - +37.2 / +25.2 / +16.2 ps
   * - tree skew / port skew, SS
     - 32.2 / 17.0 ps
     - 28.2 / 15.7 ps
   * - insertion delay ``clk`` / ``axil_clk`` (own check, SS)
     - 231.7 to 267.3 / 251.9 to 254.2 ps
     - 236.0 to 267.6 / 252.1 to 255.3 ps
   * - hold buffers
     - 5,685 (458.5 um2)
     - 5,894 (474.9 um2)
   * - power, TT
     - 101.54 mW
     - 101.63 mW
   * - drop VSS / VDD_SW / VDD_AON
     - 2.06% / 1.79% / 1.52%
     - 2.06% / 1.79% / 1.13%
   * - cells synthesized / placed
     - 33,093 / 44,143
     - 33,259 / 46,021
   * - coverage lines / branches
     - 99.44% / 98.48%
     - 99.44% / 98.48%
   * - mutants all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The block gained setup and hold margin over release 1.1, whose ECO had closed at +0.5 and +2.4 ps without
moving a cell; its tree is less even than release 1.0's (skew 56.3 against 35.3 ps), with both port skews
within their limits. The derivative lost 7.5 ps of setup at SS and has 1,878 more placed cells, of which 209
are hold buffers; the rest were not broken down.

Release runs
------------

On commit afb5117, which adds the closing run's records to 4bafca3, after that build (the same checkout,
brought to afb5117 by a fast-forward; no built file changed):

::

    signoff run signoff/vld.toml --release
    PASS  faults       6 of 6 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS vld: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/vld_wide.toml --release
    PASS  faults       5 of 5 items passed
    PASS  record       44 of 44 items passed
    SIGNOFF PASS vld_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not run or not judged
---------------------

- DRC of the block: the 43 draws of ``make drc-draws`` (no seed and the 42 seeds of the Makefile, each with
  its own output folder, three to seven side by side at two cores) ran on the working build of commit
  dccab59, whose final DEF (36145d7499a429e0) and dated-zeroed GDS (16ccb93a8673bd56) equal the closing
  run's. Each gave PASS, with 87,141 to 102,038 stock markers in 15 rules, but scripts/drc_windows.py counts
  231 of the 247 windows judged and fails with 16 left (9 of them 40 to 100% under macros, 7 free of macros,
  among them 17,3 at x = 165.7 um, y = 28.6 um). The seeds had been chosen on release 1.1's layout, and the
  windows that a seed draws follow the layout. No further seeds were run.
- DRC of the derivative: the closing run's draw only (50 of 368 windows, PASS); ``make wide-drc-draws`` was
  not run on this layout.
- The loop counts of ``loop_counts`` were not seen to fail in ``long_counts`` as committed on the sources
  before the mend, since ``long_skip_run`` fails first there; they were seen to fail in a copy of the case.
- The narrowed AXI4-Lite monitors have not been seen to fail on a bad input.
- No top-level flow has read the hand-off views or the UPF.
