Releases 1.3 and 2.0.2: held header records
===========================================

A header record held by record back-pressure could be rewritten by a following MBEND, found on release 1.2
(``vld``) and release 2.0.1 (``vld_wide``). The motion-vector unit is mended in rtl/ and wide/rtl/, each level
has a test that fails on the sources before the mend and passes after it, and both levels were placed and
routed again and signed off in every mode. The interface, the encoding, the firmware images and ``ID`` are
unchanged.

Defect
------

The motion-vector unit's wide captures repeat in every cycle that their command waits, and keep the values
of the cycle in which it fires. The MBEND capture (``end_capture``) left out only MAIN_RECORD, so an MBEND
that waited while the records of the MBEND before it were still held in MAIN_RECORDS captured in every cycle
of the wait. It rewrote ``header_q`` and ``send_modes``, and in MPEG-2 ``vector0`` (in the derivative
``single_record`` and ``single_vector``), while the earlier records were still being sent from them. With two
MBENDs and no MBSTART between them, the first header left with the second's contents and the second was then
sent again, with no fault reported. The released images issue MBSTART before every MBEND (as read in
fw/h264.asm, fw/mpeg2.asm and the derivative's), so they were not affected; firmware that sends headers without MBSTART, such as skipped MPEG-2 macroblocks, was. This was the
cause that the UNITEND capture had before release 1.2.

Every capture of the record path now waits for MAIN_IDLE (commit ad4d6b4). MBEND fires only in MAIN_IDLE, so
the capture of the firing cycle is kept. A rewrite of ``vector0`` could not have been seen at the ports,
because M2MV and M2RESET, the only commands that move the predictor, also wait for MAIN_IDLE.

Tests
-----

Two program cases at each level, written by the generators (commit 6355a9c): per unit of two bytes
{8 * i, 0x80}, NEXTUNIT, GETU of 8 bits into MB_X, MBSTART and three MBENDs with no MBSTART between them
(macroblocks 8i, 8i + 1 skipped and 8i + 2 of row 3), UNITEND 0 and NEXTUNIT with discard, over 30 units.
``held_headers`` is H.264 (120 records), and ``held_headers_mpeg2`` also moves the predictor by an M2MV of
motion code 3 and sends a vector record with its first header (150 records). Each bench compares every
record. The run ``backpressure`` of ``vld_tb`` and of the derivative's extra bench now ends with both cases
under holds of 200 to 2,000 cycles with 1 to 30 cycles of ready between, and fails if fewer than six holds
find a header record at the port ahead of more records of its unit (seen to fail on a case cut to two
units).

On a copy of the sources with the motion-vector unit of commit 7301404, both benches failed:

::

    backpressure  FAIL  BENCH FAIL backpressure: record 4 of case held_headers: expected tlast 1 kind 1
      tdata 10400e000000000000000000, got tlast 1 kind 1 tdata 10480f000000000000000000 (cycle 108975)

that is, macroblock 8's header left as macroblock 9's (skipped), at cycle 143,788 in the derivative. Over 20
seeds of the simulator each level failed 20 times. ``held_headers_mpeg2``, run alone in a copy of the cases,
failed at record 32 (block) and record 45 (derivative). On the mended sources every run of ``tb/run.sh``
passes (13 of 13), the derivative's extra bench 6 of 6, and ``backpressure`` over 40 seeds at each level, with
at least 9 (block) and 12 (derivative) holds of a waiting header in each case. ``backpressure`` also passed in
a scratch copy built with ``COEF_LANES`` = 4. The run grew from 96,941 to 165,353 cycles (derivative 121,939
to 204,295).

The tests do not exercise a rewrite of ``send_modes``, since no case sends the intra mode record, and the hold
count is inferred at the ports from the expected records.

Layout of the block
-------------------

With the mend, synthesis gave 30,623 cells and 7,534 registers (release 1.2: 30,578 and 7,534). The flow of
release 1.2, at 8 threads as in the closing run, placed the block at +22.1 ps and built the tree at +7.5 ps,
and then the global route read -28.0 ps. The setup repair on the global routes took back its buffering and
logic steps as gaining less than they cost (rows ``2bx`` and ``3rx`` of its table, where release 1.2's run
had kept them), so it ended at -21.6 ps, and two gcell edges stayed over capacity after it, at x = 12 um, y =
77 um. That spot lies just east of the upper FIFO macro's halo, beside its write data pins, among the
stream's input buffers and the FIFO's write multiplexers (nets of the input buffers
``input126`` to ``input170`` and of the macro's ``wdata_in`` pins).
The tree's own repair had likewise taken back its buffering step and closed at +7.5 ps only by sizing.

Each move below ran on its own copy of the build from the same tree or placement, at 8 threads:

.. list-table::
   :header-rows: 1

   * - move
     - tree
     - global route after repair
   * - the flow of release 1.2
     - +7.5 ps
     - -21.6 ps, 2 edges over
   * - area priced at 10% a percent of period at the route's repair
     - +7.5 ps
     - -21.5 ps, 1 edge over
   * - the same at the tree's and the route's repairs
     - +6.1 ps
     - +13.1 ps, 6 edges over at the same spot
   * - and a strip of 5.5 um east of the upper FIFO macro at 45% density
     - +14.6 ps
     - +13.8 ps, no overflow; routed +13.8 ps with 0 markers, +14.5 / +16.0 ps after the ECO stage
   * - the strip over both FIFO macros at 50% instead
     - +7.9 ps
     - -3.1 ps, 5 edges over at x = 17 to 50 um

The flow takes the fourth row (commit c061f1c): ``repair_area_per_period`` of 10 for both repairs, which the
repair's own message suggests where the core has room (it has 40% of its sites free), and a partial placement
blockage from 0.5 um east of the upper FIFO macro's halo, clear of the row-end taps (a partial blockage over a
fixed tap stops the legality check, DPL-0033), to the macro's top. The derivative's configuration sets no
channel, and its flow is release 2.0.1's; its layout needed no change.

The derivative
--------------

The derivative takes the same mend (wide/rtl/vld_mv.sv) and was placed and routed again from its tree with
release 2.0.1's flow (wide/flow/), which needed no change: its global route had no overflow after repair,
and it routed at +26.0 ps, +26.1 / +13.8 ps after its ECO stage. The block's placement script now holds the
FIFO channel, which the derivative's configuration does not set; a layout of the derivative run before that
change gave the same final DEF (3c57a3717951b0ba) as the closing run's.

Closing run
-----------

``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit c061f1c (build
in a cache folder, 14:02 to 14:52 UTC) gave SIGNOFF PASS at ``vld`` (29 checks) and at ``vld_wide`` (29), the
lock passing at each and the record check not applicable, and every own check of both layouts passed
(``checks PASS: reset4 scan_shift sleep_sim isolation slvt_share clock_insertion timing_record ir_maps
check-views upf-check``). The layouts: ``vld`` synthesized netlist sha256 231ce81083d9b801, final DEF
37b217e7f9ebd2fb, GDS with its dates zeroed 6f3a9e8a30884c6c; ``vld_wide`` 9af61e365124c5cb,
3c57a3717951b0ba, 64b271d79b0ac158. A working build of the same sources gave the same ``vld`` DEF by hash, and
its sign-off, before the new tests were in the bench, passed every check but the record.

.. list-table:: The block, release 1.2 (closing run of 4bafca3) and release 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup SS / TT / FF, ``func``
     - +25.4 / +120.1 / +169.5 ps
     - +21.7 / +125.7 / +175.3 ps
   * - setup, ``shift``, SS
     - +3,261.2 ps
     - +3,277.2 ps
   * - hold SS / TT / FF, every mode
     - +41.8 / +25.4 / +16.7 ps
     - +35.0 / +17.6 / +9.2 ps
   * - worst setup path
     - window ``word[0][85]`` to the CAVLC decoder's ``suffix_length[1]``
     - window ``word[1][83]`` to the CAVLC decoder's ``suffix_length[0]``
   * - worst hold path, FF
     - not recorded
     - ``s_axis_tdata[117]`` to the FIFO's ``stage_data[117]``
   * - ``clk`` mean at registers / tree skew / port skew (``func``), SS
     - 267 / 56.3 / 26.9 ps
     - 260 / 47.7 / 15.1 ps (29.8 ps in ``shift``)
   * - insertion delay ``clk`` / ``axil_clk`` (own check, SS)
     - 330.1 / 160.4 ps
     - 313.7 / 151.2 ps; port registers spread 18.4 and 2.8 ps about their means
   * - clock slew at registers, TT
     - 34.7 ps
     - 29.4 ps
   * - power, TT
     - 81.82 mW
     - 81.75 mW, of which macros 74.02 mW
   * - drop VDD_SW / VSS / VDD_AON
     - 2.07% / 1.86% / 1.35%
     - 2.07% / 1.86% / 1.37%
   * - cells synthesized / placed
     - 30,578 / 42,542
     - 30,623 / 41,322
   * - cell area / utilization, final
     - 6,239.8 um2 / 61.0%
     - 6,107.8 um2 / 60.4%
   * - hold buffers, final (cells named hold*)
     - not recorded
     - 5,632 (461.0 um2)
   * - coverage lines / branches
     - 99.42% / 98.43%
     - 99.42% / 98.43%
   * - mutants all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - SLVT share
     - 14.7%
     - 14.2%
   * - hand-off views, worst port figure against the block
     - 3.5 ps
     - 12.3 ps (``s_axis_tkeep[8]`` setup at SS, limit 20 ps)

.. list-table:: The derivative, release 2.0.1 (closing run of 4bafca3) and release 2.0.2
   :header-rows: 1

   * - figure
     - release 2.0.1
     - release 2.0.2
   * - setup SS / TT / FF, ``func``
     - +31.8 / +135.5 / +191.6 ps
     - +26.2 / +145.6 / +199.1 ps
   * - setup, ``shift``, SS
     - +3,615.5 ps
     - +3,412.0 ps
   * - hold SS / TT / FF
     - +37.2 / +25.2 / +16.2 ps
     - +45.3 / +28.4 / +15.2 ps
   * - tree skew / port skew (``func``), SS
     - 28.2 / 13.9 ps
     - 26.5 / 10.4 ps (15.1 ps in ``shift``)
   * - insertion delay ``clk`` / ``axil_clk`` (own check, SS)
     - 236.0 to 267.6 / 252.1 to 255.3 ps
     - 229.8 to 273.8 / 254.7 to 257.7 ps; port registers spread 7.4 and 1.7 ps
   * - clock slew at registers, TT
     - not recorded
     - 31.4 ps
   * - hold buffers, final
     - 5,894 (474.9 um2)
     - 5,962 (483.4 um2)
   * - power, TT
     - 101.63 mW
     - 101.40 mW, of which macros 93.31 mW
   * - drop VSS / VDD_SW / VDD_AON
     - 2.06% / 1.79% / 1.13%
     - 2.06% / 1.79% / 1.27%
   * - cells synthesized / placed
     - 33,259 / 46,021
     - 33,810 / 45,376
   * - coverage lines / branches
     - 99.44% / 98.48%
     - 99.44% / 98.48%
   * - mutants all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - hand-off views, worst port figure
     - 6.2 ps
     - 10.9 ps (``s_axis_tkeep[11]`` setup at SS)

The block lost 3.7 ps of setup at SS and 7.5 ps of hold at FF against release 1.2, both within their limits;
its worst hold path is now a stream input into the FIFO's staging register, whose port budget the hand-off
views carry. The hand-off views of both levels agree less closely with the block's own timing on the
stream's ``tkeep`` setup than release 1.2's did (12.3 and 10.9 ps against a limit of 20); the cause was not
looked into. A sign-off of the mended RTL with the bench as it was before the new cases left
mutant 22 of the default draw alive (a constant in the MPEG-2 vector unit's ``stage2_valid``); with them it
is caught, which accounts for 28 of 30.

Release runs
------------

On commit 29a1447, which adds the closing run's records to c061f1c, after that build (the same checkout,
brought to 29a1447 by a fast-forward; no built file changed), the two runs side by side at four threads each:

::

    signoff run signoff/vld.toml --release
    PASS  faults       6 of 6 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS vld: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/vld_wide.toml --release
    PASS  faults       5 of 5 items passed
    PASS  record       44 of 44 items passed
    SIGNOFF PASS vld_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI (``.ci/run`` with an empty HOME and only PATH set) on a clean clone of commit b7cd6e5 passed 19 of 19
steps.

DRC windows
-----------

The drc check judges 50 of the die's 247 windows in a run, and the windows that a seed draws follow the
layout, so the seeds of release 1.2 no longer served. A draw writes its window files in its first minute: 139
seeds were started on this layout and stopped once their windows were written, and the seeds of ``make
drc-draws`` are the 40 of them that together judge the most windows (239). The 41 draws (no seed and the 40
seeds, each with its own output folder, three to six side by side at two cores) then ran in full on the
working build of commit 29a1447, whose final DEF (37b217e7f9ebd2fb) and dated-zeroed GDS (6f3a9e8a30884c6c)
equal the closing run's. Each gave PASS, with 88,259 to 97,777 stock markers and no marker beyond the stock
classes. scripts/drc_windows.py counts 239 of the 247 windows judged and fails with 8 left:

::

    drc_windows: 239 of 247 windows judged by 41 draws, 8 left
    drc_windows: left 18,0 at (175.420421053,0;185.166,9.53307692308), 0% under macros
    drc_windows: left 13,1 at (126.692526316,9.53307692308;136.438105263,19.0661538462), 100% under macros
    drc_windows: left 17,1 at (165.674842105,9.53307692308;175.420421053,19.0661538462), 0% under macros
    drc_windows: left 3,6 ... 100% under macros; 0,9 ... 86%; 6,9 ... 100%; 13,9 ... 99%; 9,10 ... 98%

None of the 139 seeds drew these eight. Six lie under macros; 18,0 and 17,1 are free of macros, in the
always-on area's east end.

Not run or not judged
---------------------

- DRC of the block: 8 of the 247 windows judged by no draw (see DRC windows), two of them free of macros.
- DRC of the derivative: the closing run's draw only (50 of 368 windows, PASS); ``make wide-drc-draws`` was
  not run on this layout.
- The four-state simulator, gate-level runs outside the sign-off and the unmended RTL at four lanes were not
  run for the new cases.
- The cause of the looser agreement of the hand-off views on the stream's ``tkeep`` setup.
- No top-level flow has read the hand-off views or the UPF.
