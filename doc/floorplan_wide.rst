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
