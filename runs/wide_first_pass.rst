Derivative vld_wide: first layouts and first full pass
======================================================

The derivative's flow runs the released stage scripts in ``build/wide/run``, with its own floorplan, clock
tree, routing, ECO and finishing scripts laid over them (``flow/wide.mk``). Its first layouts were built on the
RTL before the freeze, and each one that stopped or failed decided a change below. The first full pass then
ran ``make wide-signoff THREADS=8`` on the frozen RTL (``wide/rtl`` as of 9891e41) and the frozen outline
(commit 1c07708): synthesis to GDS, the whole sign-off in ``func``, ``sleep`` and ``shift`` at SS, TT and FF,
and the project's own checks on the derivative's layout. The floorplan itself is derived in "VLD derivative
vld_wide: floorplan".

First synthesis
---------------

The first synthesis of the derivative's tree, at commit 4472834 (``make wide-synth``, the released synthesis
script and settings with the derivative's top), gave 32,986 cells and 4,750 um2 of standard cells with the
sixteen macros, against the plan's estimate of 40,000 cells and ``vld``'s 30,148. The frozen RTL of commit
9891e41 gives 33,109 cells and 8,415 registers. The motion-vector unit grows from about 6,100 to about 10,200
cells in trial syntheses of the unit alone, and the microcode and context banks add macros rather than cells.
The count is 17% under the estimate, so the planned size is corrected to 33,000 cells; nothing is padded. ``COEF_LANES`` stays at ``vld``'s 8, the larger of the two
values that the rate allows, since the count gives no reason to change it.

The new cases on release 1.1
----------------------------

Each directed case of the derivative ran once on release 1.1's design and bench (``vld_tb`` on the patched
copy, the case standing in for ``dc_after_dense`` in the run ``backpressure``), before the derivative's RTL
was used. All but one fail there, at the first record that the derivative changes:

.. list-table::
   :header-rows: 1

   * - case
     - first difference on release 1.1
   * - ``p_partitions``
     - record 6: a vector record without the shape field
   * - ``partition_edges``
     - record 4: a vector predicted as 0 where the derivative's rules give a neighbour's
   * - ``references_16``
     - record 2: a unit-end record with status 1 (more than four references) in place of the parameter record
   * - ``row_480``
     - record 3: a header record with status 1 (P_L0_L0_8x16 unsupported)
   * - ``pcm``
     - record 5: a header record with status 1 (I_PCM unsupported)
   * - ``p_skip_intra_left``
     - record 36: status 1 at the I_PCM left neighbour; the P_Skip predictions beside Intra 4x4 and Intra
       16x16 neighbours match
   * - ``mpeg2_stray``
     - record 7: a unit-end record with status 0 where the derivative gives 2
   * - ``h264_p`` (written again by the derivative's model)
     - record 46: a vector record without the shape field
   * - ``constrained_intra``
     - passes: release 1.1 predicts these modes as the derivative does

Layouts before the freeze
-------------------------

Macro pins off their tracks. The first floorplan put the south row of macros at y = 1.080 um, which is not on
the 48 nm M4 grid, and detailed routing stopped at once with DRT-0073 (1,484 macro pins without an access
point). The row now stands on the grid, as every other macro does.

Insertion delay. With the released LVT tree the clock reached its registers in 330 to 355 ps on ``clk``,
against the cap of 350 ps, across a die 24% wider than ``vld``'s. The mean clock arrival sets the port
budgets, so the path from ``rst_n`` into the register file on ``axil_clk`` (130 ps of insertion) read -60 ps
at global routing, and the route stage stopped short of its 30 ps reach:

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_aon.u_regfile.state[0]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by axil_clk)
                      377.7 1377.7   clock network delay (propagated)
                      550.0 1927.7 v input external delay
                            2073.8   data arrival time
                            2013.7   data required time
                             -60.1   slack (VIOLATED)

The same tree in SLVT (root gates, unit clock gates and buffers) reached its registers in 249 to 271 ps, and
the layout routed. A trunk at the centre of the switched registers, moved clear of the table macro that holds
it, gave 249 to 290 ps with 41 ps of skew; the trunk stays just north of the root gate (249 to 270 ps, 21 ps).

Spacing between macros. Macros that stood back to back were 40 nm apart after rounding, and their wide M4
obstructions left the router four spacing markers. They now keep 0.1 um apart, and routing ends without
markers.

Timer against sign-off. The router's own extraction read release 1.1's worst path 14 ps under sign-off's
(run record of release 1.1, section Timers on the worst path). The derivative's route, ECO and finishing
scripts extract the DEF in OpenROAD with the kit's via resistances, as sign-off does, and read the constraints
again between two reads of the parasitics. On the same layout the functional ECO pass read +9.6 ps before and
+16.6 ps after, against +16.5 ps at sign-off.

Drop. With the bumps alternating between VSS and VDD_SW everywhere, VDD_SW dropped 2.53% at the row ends of
the store's upper pair, 35 um from its nearest bump. With VDD_SW over the upper pair and VSS over the lower
one it dropped 1.79%, and VSS stayed at 2.12%, at the FIFO in the north-west corner. Centred between two bump
rows, the FIFO has a bump of each net over it, and VSS drops 2.06%, at the store.

.. list-table:: Layouts before the freeze (setup and hold on OpenROAD's extraction where routed)
   :header-rows: 1

   * - layout
     - result
     - change that followed
   * - first floorplan, released tree
     - detailed routing stopped, 1,484 macro pins off track
     - south macro row on the M4 grid
   * - macros on track, LVT tree
     - insertion 330 to 355 ps, -63.8 ps at global routing, stopped
     - SLVT tree
   * - SLVT tree
     - routed, 4 spacing markers, setup -7.5 ps on the router's extraction
     - 0.1 um between macros back to back; OpenROAD's extraction
   * - address clamps fixed between the fetch channels
     - routed, 0 markers, setup +16.7 ps, hold +8.3 ps; sign-off: 28 passed, ``ir`` failed (VDD_SW 2.53%)
     - east bump column turned over the store
   * - FIFO centred between two bump rows
     - routed, setup +25.0 ps, hold +15.1 ps; sign-off: 29 passed, ``record`` failed
     - none

First full pass
---------------

``make wide-signoff THREADS=8`` took 34 minutes: 4 for the flow from the floorplan on, 28 for the sign-off and 2
for the own checks. The flow's timer read the routed layout within 0.4 ps of sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, synthesized / final without taps and fill
     - 33,109 / 44,877 (33,089 of the 80,000 planned, by sign-off's count)
   * - utilization at the floorplan / placed
     - 51.9% / 55%
   * - setup at SS, placed with ideal clocks
     - +30.3 ps, TNS 0
   * - setup at SS, routed: the flow / sign-off
     - +25.0 ps / +25.4 ps
   * - hold at FF, routed: the flow / sign-off
     - +15.1 ps / +15.1 ps
   * - insertion on ``clk`` / ``axil_clk`` at SS
     - 208 to 299 ps / 114 to 117 ps (caps 350 and 420 ps)
   * - power of the workload, TT
     - 101.5 mW
   * - drop VDD_AON / VDD_SW / VSS (limit 2.4%)
     - 1.55% / 1.79% / 2.06%
   * - router markers, DRC
     - 0, PASS (74 of 368 windows drawn)

::

    PASS  slack        54 of 54 items passed, 342 s
    PASS  clocks       24 of 24 items passed, 744 s
    PASS  ir           3 of 3 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 1262 s
    PASS  mutants      2 of 2 items passed, 1424 s
    PASS  gatesim      24 of 24 items passed, 1449 s
    PASS  faults       3 of 3 items passed, 234 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vld_wide: run once with --record, and commit it
    SIGNOFF FAIL vld_wide (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The own checks (``make wide-checks``) passed on the derivative's layout but for the hand-off views: reset4
on the synthesized and final netlists, the scan shift through all sixteen chains, the sleep simulation of the
final netlist, isolation (292 clamps), the SLVT share (15.7%), clock insertion, the timing record and the IR
maps. The timing record gives the worst register path at SS as the firmware load into microcode bank 0
(+25.0 ps, 624 of its 957 ps in hold buffers), and the branch loop keeps 166.0 ps on its fetch and 309.9 ps on
its instruction.

Failed or unchecked
-------------------

- ``record``: the derivative has no row in runs/signoff.csv until its closing run; listed as pending.
- ``check-views``: the hand-off views and their check are written for ``vld``'s names, and the derivative
  builds no views; listed as pending.
- The macros' timing and power views are typical only, so their paths and the drop are estimates. The DRC
  deck judged 74 of the die's 368 windows, and draws with other seeds were not run.
- The port-register spread on ``clk`` is 44.7 ps against 50 ps, the smallest margin of the clock checks.

Released levels beside the derivative
-------------------------------------

The derivative changes no file that ``vld`` or ``vld_eco`` builds from; the shared Makefile gained the
derivative's targets and CI steps only. ``make signoff THREADS=8 ROUTE_THREADS=8`` on a clean checkout of commit
e56ae60 rebuilt both released levels from synthesis and gave **SIGNOFF PASS** at ``vld`` (29 checks) and at
``vld_eco`` (31 checks, the record check 25 of 25 items), with the README's figures: setup +18.7 / +114.2 /
+168.7 ps and +0.5 / +114.3 / +167.8 ps, hold +45.3 / +26.3 / +15.3 ps and +14.9 / +7.5 / +2.4 ps at SS / TT /
FF, 81.88 and 82.14 mW. Its results are bit-identical to the builds before the derivative's work began:

.. list-table::
   :header-rows: 1

   * - result
     - sha256 before (first 16 digits)
     - sha256 of the clean build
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

The same run took the derivative from its tree to GDS again and gave SIGNOFF OPEN at ``vld_wide`` (28 checks
passed, ``record`` pending, the lock not compared in a checkout without the locked files) on a final DEF
bit-identical to the first full pass's, with the figures above, and its own checks passed but for the
hand-off views (``make signoff`` therefore ends with the derivative's failure, as the pending list says).

The GDS files differ only in the creation dates that the stream writer puts in the library and cell
headers. The "before" column of ``vld`` is the build on hand at the start of this work, whose stage stamps
matched the inputs of commit 0579c39 at every stage; that of ``vld_eco`` is its layout rebuilt at the start of
this work, whose DEF equals a rebuild of release 1.1's commit f50cc54. The six
firmware images of ``vld`` (fw/*.hex) assemble bit for bit from the checkout, which CI's ``generated`` step
checks, and the derivative's assembler writes the same six images at the level ``vld``.

Hand-off views
--------------

The view scripts and their check named every file after ``vld`` and read ``vld``'s bumps, so on the
derivative's layout the check stopped at the missing build/handoff/vld.lef. The make variable ``TOP``
(``vld`` unless set) now names the views, the timing models' library and cell, and the GDS top cell that the
check expects. ``VIEWS_CONFIG`` gives the sign-off configuration whose bumps become the supply pins, ``UPF``
the power intent and ``VIEWS_IR`` the drop maps. The view script stops on a database whose top is not
``TOP``, as it did on the derivative's layout with ``TOP`` left at ``vld``. The derivative's make include passes ``TOP=vld_wide``, its configuration at the project's root and
the maps that its own checks draw. We chose one variable over whole copies under wide/flow because the
scripts differ only in these names, and copies would have to follow every later fix of the released ones.
The price is an edit of files that the released levels build from, so their hand-off folders were built
before and after it and compared below.

::

    make wide-handoff THREADS=4           # views into build/wide/build/handoff, then check-views
    make wide-test-check-views THREADS=4  # the derivative's bad views must fail
    make wide-checks THREADS=4            # the own checks, check-views among them

``make wide-signoff``, and with it ``make signoff``, now draws the drop maps of the derivative's sign-off run,
builds its views and then runs its own checks. The views took 33 s on the final layout (final DEF with a
sha256 beginning 38566aaf12933ccd), and a second build gave the same hashes for all 17 files. The check
compared 1,032 port figures at each corner, the worst at SS being 9.1 ps against a limit of 20 ps:

::

    views: abstract build/handoff/vld_wide.lef, 526 signal pins, supply pins at 48 bump straps
    check_views: PASS latency SS clk max_clock_tree_path: model 268.9 ps, block 268.9 ps over 8304 sinks, limit 20 ps
    check_views: SS clk setup: worst difference -9.1 ps at s_axis_tkeep[9] (limit 20 ps)
    check_views: PASS timing SS: 1032 figures of 1048 port and clock pairs compared
    check_views: PASS abstract size: LEF 229.068 x 153.63 um, DEF die 229.068 x 153.630 um
    check_views: PASS abstract supply VDD_AON: 4 pin shapes on M9 for 32 source points; off the layer [], ...
    check_views: PASS gds top cell: ['vld_wide']
    check_views: PASS gds merged: 259 masters of the DEF; not in the GDS [], without a layout []
    check_views: PASS supply netlist: 127391 cells of the DEF; missing from build/handoff/vld_wide_pg.v [], ...
    check_views PASS

The released bad views do not fit the derivative: on its views the edits stopped at the missing vld_SS.lib.
Its own case, tests/cases/wide/bad_views.txt, makes the same six faults under its names, with the supply pin
dropped from the west strap of the always-on bump at x = 176 um. The check failed it on 827 items, each
expected failure among them:

::

    check_views: FAIL latency FF clk max_clock_tree_path: model 268.9 ps, block 165.7 ps over 8304 sinks, limit 20 ps
    check_views: FAIL abstract pin s_axis_tready: on the east edge on M4, planned west on M4
    check_views: FAIL abstract supply VDD_AON: 3 pin shapes on M9 for 32 source points; ... source points without a pin [(174.0, 13.0), (174.0, 15.0)]
    check_views: FAIL abstract obstruction M7: does not cover the die
    check_views: FAIL gds merged: 259 masters of the DEF; not in the GDS [], without a layout ['SDFHx1_ASAP7_75t_R']
    check_views: FAIL supply netlist: 127391 cells of the DEF; ... on the wrong supply ["u_aon.g_clamp[0].u_clamp.u_cell ('VDD_SW', 'VSS'), not ('VDD_AON', 'VSS')"]
    check_views FAIL: 827 failures
    test-check-views PASS: the check failed every bad view of tests/cases/bad_views.txt, as expected

A first run of ``make wide-checks`` failed ``ir_maps`` alone, because the sign-off output in that build had
no drop data. A whole sign-off of the derivative then ran in the same build (``-j 4``, 45 minutes), and the
steps that ``make wide-signoff`` takes after it, ``ir_maps``, ``make wide-views`` and ``make wide-checks``,
passed one after the other. The views came out bit-identical to the first build, and the own checks passed
all nine:

::

    ir_maps: VSS: max drop 14.42 mV, 2.06% of 0.700 V at u_core.u_coef.u_store.u_mem3.u_macro (223.804, 135.456), ...
    ir_maps PASS: 3 maps
    check_views PASS
    checks PASS: reset4 scan_shift sleep_sim isolation slvt_share clock_insertion timing_record ir_maps check-views

That sign-off gave 27 passed, ``record`` open and ``faults`` failed. It had been started by ``make -n
wide-signoff``, which still runs a recipe line that calls make, and so runs the sign-off itself. Its fault
commands inherited the dry-run flag, printed their recipes and exited 0, so ``upf_missing_clamp`` and
``scan_chain_broken`` read as not caught. ``signoff run signoff/vld_wide.toml --only faults`` started
normally passed 3 of 3. ``make -n`` is therefore no safe preview of ``make signoff`` or ``make wide-signoff``.

Released hand-off views
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's views (``make views-only``, build/handoff) and release 1.1's (``make handoff``, build/eco/handoff)
were built from the files of d8459d6, then from those of 023b3f5. Every layout stage of both releases kept its
stamp, so no layout or netlist was rebuilt. No line of the views carries a date or time: the SPEF's
``*DATE`` is empty, the Liberty, LEF and netlists carry only the writer's version, and the GDS is a byte copy of
the finished layout. The hashes are therefore of the whole files, with nothing masked, and two builds before
the edit already gave the same hashes. ``check-views`` passed on both folders after the edit, and
``test-check-views`` failed the released bad views on both, as expected.

.. list-table:: sha256 of the hand-off files, first 16 digits, before and after the edit (equal in every row)
   :header-rows: 1

   * - file
     - release 1.0
     - release 1.1
   * - vld.gds
     - a70dcbc290452c67
     - f41193736f3bb887
   * - vld.lef
     - d124b2b763e94421
     - d124b2b763e94421
   * - vld.upf
     - ad0a44c8c9681a16
     - ad0a44c8c9681a16
   * - vld.v
     - 1d34204c95800c91
     - 0f3b36f65b1573da
   * - vld_pg.v
     - b36f4b725bde61b4
     - 4fe2e3870dd67aed
   * - vld_SS.lib
     - bc2fe214bc7c32a8
     - 94c843fa097b5774
   * - vld_TT.lib
     - 62e67170f084e704
     - f4d1494386fa3448
   * - vld_FF.lib
     - a19538f53701b28a
     - 4be26280d394e31d
   * - vld_SS.spef
     - 241d957c3375531e
     - b9da63e6f0766e57
   * - vld_TT.spef
     - c55a5770eb6e77fa
     - 162abb8d6e0cf10e
   * - vld_FF.spef
     - 20ac78478009ca9f
     - e835a69e3f9b9c4b
   * - vld_func.sdc
     - 6cd3e36fecb34fb7
     - c953bab4cf4e74ba
   * - vld_sleep.sdc
     - 38b193a00077effa
     - 674f1b50dbc14709
   * - vld_shift.sdc
     - b473735aae4eeef2
     - e4c8b5ccd235028d
   * - ir/ir_VDD_AON.png
     - 0d26a2e2f9815c28
     - 0d26a2e2f9815c28
   * - ir/ir_VDD_SW.png
     - 14bf4a50eb80276c
     - 14bf4a50eb80276c
   * - ir/ir_VSS.png
     - 61d61671ce6a3fda
     - 61d61671ce6a3fda

Not checked
~~~~~~~~~~~

- No top-level flow has read the views. The timing models and constraints were compared only with the
  block's own timing, and the abstract, GDS and supply netlist only with the final DEF.
- The UPF was not read by a top-level tool, and the macros' arcs in the timing models rest on their typical
  views, so they are estimates, as in the released views.
- The SPEF files of the three corners carry the same parasitics, since the kit's extraction rules hold a single
  model.
- ``make signoff`` was not run from end to end with these targets. The derivative's part of it ran as its
  sign-off followed by the three steps above, and the released views as ``make handoff`` and ``make
  views-only``.

Sign-off with the record and the views
--------------------------------------

The first full pass failed ``record`` only because runs/signoff.csv had no row for the derivative. ``make
wide-signoff THREADS=8 WIDE_SIGNOFF_FLAGS=--record`` on commit d8459d6 wrote its figures there from the same
layout (commit 4e201cb), and the pending row went. After the hand-off views and the bench checks of
runs/mutant_draws_wide.rst had landed, ``make wide-signoff THREADS=8`` on commit c4b7dea took the derivative
through its sign-off, the drop maps, the views and its own checks. The layout stages kept their stamps, so
the final DEF is that of the first full pass, and every figure of the record check came out unchanged:

::

    PASS  mutants      2 of 2 items passed, 1331 s
    PASS  gatesim      24 of 24 items passed, 1352 s
    PASS  rtl          7 of 7 items passed, 1440 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 292 s
    PASS  record       44 of 44 items passed, 0 s
    SIGNOFF PASS vld_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    checks PASS: reset4 scan_shift sleep_sim isolation slvt_share clock_insertion timing_record ir_maps check-views

The bench of c4b7dea gave coverage of 99.44% of lines and 98.40% of branches, and the default mutant draw
caught 29 of 30 and 19 of 20, as before its new checks. The run took 31 minutes. This is the derivative's
first signed-off build. It is not a release: the closing run and the release follow once its outline is in
the locked limits.

``make signoff THREADS=8 ROUTE_THREADS=8`` on a clean checkout of commit f27d702, with an empty home folder,
rebuilt all three levels from their sources in 63 minutes. It gave SIGNOFF PASS at ``vld`` (29 checks),
``vld_eco`` (31, record 25 of 25) and ``vld_wide`` (29, record 44 of 44; the lock is not compared in a checkout
without the locked files), and every own check passed at ``vld_eco`` and ``vld_wide``, the view checks of both
hand-off folders among them. Its results equal those above:

.. list-table::
   :header-rows: 1

   * - result
     - sha256 (first 16 digits)
   * - ``vld`` synthesized netlist / final DEF / GDS with dates zeroed
     - c0b507010f7f4b8c / e34162e34b02fd10 / dfb0379823fb7da7
   * - ``vld_eco`` final DEF / GDS with dates zeroed
     - e43e4b997acef836 / 4f7c0581cc6a7832
   * - ``vld_wide`` synthesized netlist / final DEF
     - 3c92b9e8d2728fea / 38566aaf12933ccd

Rebuild on a replaced machine
-----------------------------

The build machine was replaced by a new one of the same kind, now on Debian 13, with an empty build folder.
``make signoff THREADS=8 ROUTE_THREADS=8`` on commit de64ea9 (clean working tree, the locked limits present)
rebuilt all three levels from their sources in 65 minutes, and gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS vld: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vld_eco: 32 passed; not applicable: antenna, levels
    checks PASS: reset4 scan_shift sleep_sim isolation slvt_share clock_insertion timing_record ir_maps check-views
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       44 of 44 items passed, 0 s
    SIGNOFF PASS vld_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    checks PASS: reset4 scan_shift sleep_sim isolation slvt_share clock_insertion timing_record ir_maps check-views

Every result hashed equals the table above, so the figures of this record and of the README stand on the new
machine unchanged. The derivative's GDS, with dates zeroed, hashed 830a20446fb19523. ``.ci/run`` on a clean
clone of the same commit, with an empty home folder, passed 19 steps of 19 in 11 minutes.
