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
