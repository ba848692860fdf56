VLD derivative vld_wide: floorplan
==================================

The derivative has sixteen macros where ``vld`` has twelve: four microcode macros of 256 x 64 in the
always-on area and four context macros of 256 x 128 in the switched area, with the FIFO, table and store macros
of ``vld``. Together they take 12,828 um2 against 7,210 um2. This note derives its outline, macro rows,
channels, always-on area, pins, bumps and clock root. The flow settings that hold them are in
``wide/flow/config.tcl`` and ``wide/flow/floorplan.tcl``, and ``make wide-placed-checks`` holds the placed
design to them. "VLD specification", sections Floorplan, Power grid and Clock tree, describe ``vld`` and do not
apply to the derivative's layout.

Outline
-------

The core is a 3:2 rectangle on the site grid (0.054 x 0.270 um) that the synthesized netlist fills to 52%
with its macros. Before the RTL froze, the floorplan stage computed it from the netlist it was given. It is
now frozen in the flow settings as the outline of the frozen netlist, and a later netlist moves only the
utilization.

.. list-table:: Outline at the RTL freeze
   :header-rows: 1

   * - figure
     - value
   * - standard cells at the floorplan
     - 5,015 um2 (33,109 cells from synthesis)
   * - macros
     - 12,828 um2
   * - core
     - 4,202 sites by 561 rows, 226.908 x 151.470 um, filled to 51.9%
   * - die, with 1.08 um on each side
     - 229.068 x 153.630 um, 35,192 um2

The plan's estimate of 229 x 153 um holds. Synthesis gives 33,109 cells against the plan's 40,000.

Macro rows
----------

Every macro has its pins on one vertical edge, the west edge in R0, so the macros stand R0 or MY, and a pair
that faces each other shares one channel. Channels are at least 14 um, since narrower rows get no taps.

The 84 um tall macros (two tables and four context macros) decide the arrangement. Above the 45.9 um of the
always-on area the core has 105.3 um, so an 84 um macro there leaves a band of 21.3 um under it. If tables
and context both stand on the north edge they take 6 x 16.72 um plus their channels, about 150 of the 227 um,
and the sequencer, which must sit north of the microcode, is left in that 21 um band. Stacking them needs
182 um of height. So the two context banks stand on the south edge west of the always-on area, and the tables
are the only tall macros above it. The column between the tables and the store, 45.6 um wide and 105 um
tall, is open for the sequencer, directly north of the second microcode pair.

.. list-table:: Macros, west to east along each edge
   :header-rows: 1

   * - macros
     - size (um)
     - place and orientation
   * - context even bank (``u_even_low``, ``u_even_high``)
     - 2 x 16.72 x 84.0
     - south edge from the west edge, MY and R0 facing across a 16 um channel
   * - context odd bank (``u_odd_low``, ``u_odd_high``)
     - 2 x 16.72 x 84.0
     - south edge, back to back with the even bank, MY and R0 across a 16 um channel
   * - microcode banks 0 and 1
     - 2 x 16.72 x 42.0
     - always-on area, back to back with the odd bank, MY and R0 across an 18 um fetch channel
   * - microcode banks 2 and 3
     - 2 x 16.72 x 42.0
     - back to back with bank 1, MY and R0 across an 18 um fetch channel
   * - FIFO
     - 2 x 8.36 x 28.0
     - west edge beside the stream pins, centred at y = 120 um, MY and R0 across a 16 um channel
   * - tables
     - 2 x 16.72 x 84.0
     - north edge, the first back to back over the odd bank's R0 macro, MY and R0 across the table engine's
       16 um channel
   * - store
     - 4 x 8.36 x 33.6
     - east edge flush with the north edge, two facing pairs stacked, MY and R0 across the lane logic's 16 um
       channel

Along the south edge the context banks take 4 x 16.72 + 2 x 16 = 98.9 um and the microcode row 4 x 16.72 +
2 x 18 = 102.9 um, with 0.1 um between macros that stand back to back. Of the 226.9 um core that leaves
24.7 um east of the microcode, at least 14 um as a channel must be. The fetch channels are 2 um wider than the others because each holds the address, enables and
write data of two macros and their read data. Macros that meet stand back to back, so that no channel under
14 um opens between them, 0.1 um apart, because their obstructions on M1 to M4 are wide metal that must keep
72 nm from other metal (abutted, they stood 40 nm apart after rounding, and the router marked four spacing
faults). Origins lie on the M4 pitch and pin columns halfway between M5 tracks, as in ``vld``.

Always-on area
--------------

The always-on area is an exclusive fence from the east side of the odd bank's R0 macro to the east edge,
45.9 um tall (the 42 um microcode macros and 14 rows), 127.9 x 45.9 um from x = 100.12 um. It spans the die's
centre (x = 114.53 um), so the clock root stands in it. It is sized to its content: the microcode row, the
rows above it and the 24.7 um strip to the east edge, where the result clamps and port buffers stand at the
result pins. Its logic is small, about 1,000 cells of 120 um2 before scan and the port buffers. The eleven
clamps of the microcode address and enable are fixed in the fence's top row over banks 1 and 2, between the
two fetch channels, where the address from the sequencer enters the fence and reaches both channels alike.
Left to the placer, all eleven stood outside that span, in or beyond the channels.

Pins
----

Pins stand on the sides of ``vld``: the stream on the west edge above the context macros, beside the FIFO,
the results on the east edge within the fence's height, and AXI4-Lite, power control, reset, ``irq``, scan
and both clocks on the south edge within the fence's span. ``s_axis_tready`` is the lowest stream pin, 7 um
above the context macros. Its clamp and port buffer stand at the fence's west end, and its wire, unbuffered,
runs over the context macros on the upper layers. The clocks enter at the die's centre.

Power grid and bumps
--------------------

The grid is that of ``vld`` (rails on M1 and M2, straps on M5 to M7, a mesh of 1.8 um straps on M8 and M9)
with one change: the always-on mesh has the switched area's 8 um pitch instead of 12 um, with VDD_AON at
VDD_SW's offset. A 16 um bump then covers two straps of its net everywhere, and VDD_AON gets half as many
straps again for its four microcode macros.

Bumps stand on a 40 um grid, columns at x = 16, 56, 96, 136, 176 and 216 um and rows at y = 20, 60, 100 and
140 um, 24 sites. The always-on row (y = 20) has three sites fully over the fence (136, 176, 216) and one on
its west edge (96).

.. list-table:: Bump sites
   :header-rows: 1

   * - row
     - x = 16
     - 56
     - 96
     - 136
     - 176
     - 216
   * - y = 140
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
     - VSS
     - VDD_SW
   * - y = 100
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VDD_SW
     - VSS
   * - y = 60
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
   * - y = 20
     - VSS
     - VDD_SW
     - VSS
     - VDD_AON
     - VDD_AON
     - VSS

VSS takes twelve sites, VDD_SW ten and VDD_AON two. The always-on row keeps two VSS sites, since the
microcode macros return their current through VSS as much as they draw it from VDD_AON. The sites alternate
between VSS and VDD_SW, except in the north-east corner, where the store's upper pair stands flush with the
north and east edges. There the east column has VDD_SW over the upper pair and VSS over the lower one: with
the plain alternation VDD_SW reached the upper pair's row ends from 35 um away and dropped 2.53%, and with
this corner 1.79%, while VSS stayed at 2.12% (``signoff run --only ir`` on the same layout). That 2.12% was
at the FIFO, which then stood flush with the north edge under a VDD_SW bump alone. Centred between the
rows at y = 100 and 140 um it has a VSS bump over one end and a VDD_SW bump over the other, and VSS drops
2.06%, at the store.

The drop is estimated from ``vld``'s closing figures (2.07% on VDD_SW, 1.86% on VSS, 1.37% on VDD_AON) by
the load on each bump, with the limit of 2.4% at the typical corner:

- VDD_SW: about 89 mW (``vld``'s 77 mW of switched load, two more macros at 2 mW and a tenth more logic) on
  ten bumps, 8.9 mW a bump against 12.8 mW in ``vld``, so about 1.4%. The store's row ends decide the peak,
  which stays near ``vld``'s 2.1%.
- VSS: about 99 mW on twelve bumps, 8.3 mW a bump against 11.7 mW, so about 1.3%.
- VDD_AON: about 10 mW (four macros at 2 mW and the always-on logic) on two bumps, 5 mW a bump against 3 mW
  in ``vld``, but each bump on two straps instead of one and a mesh one and a half times as dense, so about
  1.5%.

VDD_AON's own row therefore holds its load. Were it to read over the limit, its M9 straps would run north
over the switched area (M8 and M9 carry power alone) to the VSS site at (136, 60), taken for VDD_AON.

.. list-table:: Drop at the typical corner on the layout of the RTL freeze (sign-off ``ir``, limit 2.4%)
   :header-rows: 1

   * - net
     - estimate
     - sign-off
     - where
   * - VDD_AON
     - 1.5%
     - 1.55%
     - a clock buffer at the fence's west end, 34 um west of the nearer VDD_AON bump
   * - VDD_SW
     - 1.4%, near 2.1% at the store
     - 1.79%
     - the store's lower R0 macro
   * - VSS
     - 1.3%
     - 2.06%
     - the store's upper R0 macro

The workload drew 101.5 mW against the 99 mW assumed, and the store's corner gives VSS more drop than the
average per bump suggests.

Clock root
----------

``clk`` enters at the die's centre on the south edge, and the root buffer stands beside the pin. The
switched root gate stands in the fence's top rows below the die's centre, and the trunk buffer just north
of it at the die's centre, since the core's centre falls on the first table macro. From there the tree
reaches the north-west corner and the north-east store in about 220 um, as ``vld``'s did in 216 um. The
tree, the root gates and the unit clock gates are SLVT. In LVT the first layout had 330 to 355 ps of
insertion on ``clk``, over the cap of 350 ps; in SLVT it had 249 to 270 ps, with 21 ps of skew. On the
routed layout of the RTL freeze (``make wide-checks``, clock_insertion) ``clk`` reaches its sinks in 208 to
299 ps (mean 250 ps, macro pins 208 to 268 ps) against the cap of 350 ps, its 798 port registers lie within
44.7 ps of their mean (the limit is 50 ps), and ``axil_clk`` reaches its 127 registers in 114 to 117 ps
against 420 ps.

.. figure:: placement_wide.png

   Placement of the RTL freeze's layout, registers coloured by unit, macros outlined (``make wide-picture``).
   West to east along the south edge: the two context banks, then the always-on fence with the four
   microcode macros. North: the FIFO pair on the west edge, the table pair and the store pairs.

Context channels
----------------

Each context bank's 16 um channel holds the motion-vector unit's access to that bank, and the odd bank's
channel also holds the CAVLC neighbour counts. In the placement above they are the orange column in the
even channel (x = 17.8 to 33.8 um) and the blue and orange cells at the south end of the odd channel
(x = 67.4 to 83.4 um). We sorted the registers of both channels by group and followed each group through
the netlist to the context macro pins that it takes or drives and to the registers that it reaches through
logic, with their places. Everything in this section comes from the flow of commit 3a9b987, run stage by
stage in a copy of the derivative's run folder as ``make wide-place`` and ``make wide-route`` run them
(the place stage is that of f08aabf and wrote the same DEF as the build of that commit).

Pins along the macro edge
~~~~~~~~~~~~~~~~~~~~~~~~~

Every context macro has its pins on its channel side, from the south end up: read data (``rd_out[0]`` to
``[127]``, y = 1.2 to 37.7 um at a 0.288 um pitch), write data (``wd_in``, y = 40.3 to 76.9 um), the
address (79.5 to 81.5 um), then write enable, enable and clock (84.1 to 84.7 um). The low macro of a bank
holds bits 0 to 127 of the 256-bit context word and the high macro bits 128 to 255.

.. list-table:: Context word on the macro pins
   :header-rows: 1

   * - word bits
     - field
     - macro pins
     - read pins, y (um)
     - write pins, y (um)
   * - 0-31
     - CAVLC total-coefficient counts of the bottom blocks (8 x 4 bits)
     - low 0-31
     - 1.2-10.1
     - 40.3-49.2
   * - 32-49
     - macroblock kind and bottom intra modes
     - low 32-49
     - 10.4-15.3
     - 49.5-54.4
   * - 64-127
     - vectors 12 and 13 (the bottom row is 12 to 15)
     - low 64-127
     - 19.6-37.7
     - 58.8-76.9
   * - 128-191
     - vectors 14 and 15
     - high 0-63
     - 1.2-19.3
     - 40.3-58.5
   * - 192-199
     - reference indices of the bottom row
     - high 64-71
     - 19.6-21.6
     - 58.8-60.8

Bits 50 to 63 and 200 to 255 are written as zero and never read. Entries x and x + 1 are read in the same
cycle, one from each bank, and a capture register takes bit n of the even or of the odd bank by the
column's lowest bit. Every capture register therefore has one pin in each channel, about 50 um apart over
two macros. The write data word goes to both banks, so each of its drivers also reaches a pin in each
channel. Both addresses come from the load column (``load_x``) and the write column (``ctx_write_x``).

What stands there
~~~~~~~~~~~~~~~~~

The even channel holds 527 registers and about 1,200 other cells, the odd channel 413 registers and about
1,400 other cells (placement DEF of the place stage, registers whose origin lies in the channel).

.. list-table:: Even channel (``u_even_low`` pins on the west side, ``u_even_high`` on the east)
   :header-rows: 1

   * - registers (in the channel)
     - macro pins
     - other connections
     - reason
   * - ``load_b_vectors`` (112 of 128), ``load_c_vector`` (27 of 32), ``load_b_counts[31:16]`` (16)
     - take the read pins of word bits 64-191 and 16-31 in both banks
     - the next stage beside them
     - they take the pins, y = 0 to 60 um
   * - ``above_vectors`` (112), ``right_vector`` (27), ``above_counts[31:16]`` (16)
     - none
     - one to one from the capture registers, on to the neighbour selection of ``u_h264`` at about
       (38, 102) um and to the CAVLC table choice
     - a pipeline stage on the way north, where every place along the way costs the same wire
   * - ``u_h264.vectors`` (152 of 512), ``left_vectors`` (37), ``corner_vector`` (14), neighbour
       selection (14)
     - 44 of the vectors (the bottom row) drive the write pins of word bits 64-191
     - the body of ``u_h264`` just north of the channel's mouth, the record queue
     - none for about 170 of them, which are the body of ``u_h264`` spreading into the channel's top
       (y = 60 to 85 um)

.. list-table:: Odd channel (``u_odd_low`` pins on the west side, ``u_odd_high`` on the east)
   :header-rows: 1

   * - registers (in the channel)
     - macro pins
     - other connections
     - reason
   * - ``load_b_counts[15:0]``, ``load_b_modes``, ``load_b_references``, kinds, ``load_c_reference``, a few
       vector captures (65)
     - take the read pins of word bits 0-49, 192-199 and a few vector bits in both banks
     - the next stage beside them
     - they take the pins, y = 0 to 35 um
   * - ``above_counts[15:0]``, ``above_modes``, ``above_references``, right neighbour, a few
       ``above_vectors`` (61)
     - none
     - the CAVLC table choice beside them, the intra modes at (75, 120) and ``u_h264`` at (61, 101) um
     - a pipeline stage, as in the even channel
   * - ``ctx_counts`` (32)
     - drive the write pins of word bits 0-31 in both banks
     - one to one from the CAVLC bottom counts
     - they drive the pins
   * - ``load_x``, ``ctx_write_x`` (18), ``position_q`` and load control (32)
     - drive the address, enable and write enable of all four macros
     - sequencer commands
     - they drive the pins, at the channel's mouth (y = 70 to 85 um)
   * - CAVLC ``luma_count``, ``chroma_count``, ``luma_left``, ``chroma_left`` (128) and their control
       (``index``, ``kind``, ``component``, two of three ``token_table``, 16)
     - none
     - 32 bottom counts to ``ctx_counts``, and with the 32 ``above_counts`` into the table choice, whose
       3 bits go to ``token_table``. Only the 5-bit total comes in, from the token tables at about
       (155, 75) um
     - 64 bit lanes of the context word's count field against 8 of their own token loop
   * - ``header_q`` (22 of 96), availability and ``taken`` (4), sequencer commands (15), others (4)
     - none
     - the motion-vector unit's control and the record queue
     - they stand at the channel's mouth with the address logic
   * - ``mb_count``, ``unit_count`` (8 of 16 each)
     - none
     - the register file's read data, across the always-on fence
     - none, 16 registers at the south end

So both channels are filled by the context access itself, apart from three groups. The CAVLC counts are
front-end registers, but they hold the count field of the context word. The above counts come from read
pins 0 to 31 and the bottom counts go to write pins 0 to 31, which makes 64 bit lanes, while their own
token loop is 3 bits out and 5 bits in. They stand where the count field enters and leaves, and the stream
pins do not concern them. The ``u_h264`` registers in the even channel's top have no pin there, apart from
the 44 bottom-row vector bits. The two statistics counters stand at the odd channel's south end only
because the register file reads them across the always-on fence, and 16 registers do not matter there.

Timing and routing do not ask for a move. At placement the worst setup slack is 30.3 ps, TNS 0, on the
window's bit pointer in the middle of the die (x = 90 to 157 um). The worst slack at a register in the
odd channel is 52.9 ps (``token_table``), 80 ps at the counts, and in the even channel 130 ps. The global
route ends without overflow, and its tightest spot (119% of what detailed routing fills) is at
(104, 90) um, north of the odd bank and outside both channels. The wire demand estimated from the
placement (half-perimeter of each net spread over its box) is 13.9 um/um2 in the even channel (22.7 in its
top 25 um), 12.1 in the odd one and 10.1 over the die.

Trials
~~~~~~

We tried the two moves that the connectivity suggests, each on its own:

- T1: a soft placement blockage over the even channel's top (x = 17.808 to 33.816 um, y = 60 to
  85.104 um, ``create_blockage -soft`` before global placement), to keep the ``u_h264`` body out of it.
  The read-side registers stay below y = 60 um. A hard blockage fails the placement check, since the row
  ends and taps stand under it.
- T2: the 128 CAVLC count registers in a region of the odd channel's middle (x = 67.392 to 83.4 um,
  y = 38 to 62 um), next to write pins 0 to 31 and the two ``token_table`` registers there, to clear the
  channel's south end for the read side and to shorten the counts' token loop. The placer keeps other
  cells out of a region (the box held the 128 registers and nothing else), so it acts as a fence.

Global placement moves a lot from one seed to the next in this design, so we ran the flow and each trial
with the placer's seeds 1 (the flow's), 2 and 3. Each run is the place stage, the clock tree stage and the
route stage up to the repaired global route. Runs whose repaired global route had no overflow were also
routed in full.

.. list-table:: Trials against the current flow (setup at the slow corner in ps, wire in um)
   :header-rows: 1

   * - run
     - seed
     - WNS at placement
     - HPWL at placement
     - global route wire
     - share over fill
     - WNS on global routes, before and after repair
     - overflow after repair
     - routed WNS
     - routed wire
   * - flow
     - 1
     - 30.3
     - 379,611
     - 526,194
     - 1.6%
     - 7.7, 16.3
     - none
     - 39.0
     - 432,288
   * - flow
     - 2
     - 15.8
     - 385,223
     - 538,108
     - 2.9%
     - -14.1, 4.7
     - 1 edge
     - not routed
     - not routed
   * - flow
     - 3
     - 45.1
     - 379,702
     - 527,070
     - 1.2%
     - -8.8, 23.3
     - none
     - 33.1
     - 435,386
   * - T1
     - 1
     - 31.3
     - 390,676
     - 537,659
     - 1.8%
     - 0.9, 8.2
     - none
     - 22.9
     - 445,236
   * - T1
     - 2
     - 10.3
     - 390,654
     - 540,635
     - 0.8%
     - -10.7, 8.2
     - none
     - 25.3
     - 446,572
   * - T1
     - 3
     - 13.0
     - 387,958
     - 535,217
     - 0.6%
     - -6.5, 4.0
     - none
     - 16.4
     - 439,340
   * - T2
     - 1
     - 1.5
     - 388,290
     - 535,841
     - 2.0%
     - -25.8, 24.2
     - none
     - 40.1
     - 444,238
   * - T2
     - 2
     - 36.3
     - 380,301
     - 528,821
     - 2.0%
     - 0.1, 8.7
     - none
     - 24.8
     - 432,319
   * - T2
     - 3
     - 38.9
     - 374,564
     - 518,661
     - 0.9%
     - 18.1, 18.1
     - none
     - 28.8
     - 424,702

"Share over fill" is the share of the die whose first global route asks for more than detailed routing
fills. TNS was 0 at placement, after repair and when routed in every run, and no routed run had a
marker.

T1 clears the even channel's top (its wire demand there falls from 22.7 to 9.9 um/um2) and lowers the
share over fill (1.1% against 1.9% on average), but the ``u_h264`` body then packs north of the channel.
Its wire grows in every seed, by 2.2% at placement (390 against 381 thousand um on average), 1.4% on the
global routes and 2.3% when routed, and its routed slack is 16 to 25 ps against the flow's 33 and 39 ps.
The flow's own layout already routes without a marker, so the lower demand buys nothing. T2 stays within
the spread of the flow's seeds on wire, but in its first seed the fenced counts pull the window's bit
pointer into the odd channel, and the slack at placement falls to 1.5 ps, with -25.8 ps (TNS -442 ps) on
the first global routes. Neither trial gains anything that the flow needs, so the placement stays as it
is. The channels keep the context access and the CAVLC counts, and the ``u_h264`` registers in the even
channel's top stay where the placer puts them.
