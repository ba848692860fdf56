VLD derivative vld_wide: integration notes
==========================================

The derivative ``vld_wide`` is a hard block of 229.068 x 153.630 um in ASAP7 with the ports, clocks, resets,
power sequence, scan modes and port budgets of the VLD. "Integration notes" holds for it, except for the
outline, the places of the pins, the bumps and drop, the clock insertion, the scan chain lengths and the
names of the hand-off files, which this note gives. Every view is named after the top module ``vld_wide``,
and so is the cell that the timing models and the GDS hold, so the chip can carry both blocks without a name
clash.

The figures are those of release 2.0.2, from the closing run of commit c061f1c (``make signoff THREADS=8
ROUTE_THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout, SIGNOFF PASS at ``vld`` and ``vld_wide``): the
views that it built from the derivative's final layout (final DEF with a sha256 beginning 3c57a3717951b0ba),
the derivative's sign-off of that layout and its own checks on it (``make wide-checks``). Release 2.0.2 is a
new layout of the derivative from its sources, which carry the mend of release 1.3 ("Integration notes",
section Release 1.3), on release 2.0's floorplan and with release 2.0.1's flow, so every view must be taken
from it.

What changes for the top level
------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``vld``, release 1.3
     - ``vld_wide``
   * - outline
     - 185.166 x 123.930 um
     - 229.068 x 153.630 um
   * - always-on area
     - x = 72.9 to 184.1 um, y = 1.1 to 47.0 um
     - x = 100.1 to 228.0 um, y = 1.1 to 47.0 um
   * - macros on VDD_AON / VDD_SW
     - 2 / 10
     - 4 / 12
   * - bumps of VDD_SW / VDD_AON / VSS
     - 6 / 2 / 7
     - 10 / 2 / 12
   * - supply pin shapes in the abstract, VDD_SW / VDD_AON / VSS
     - 12 / 2 / 13
     - 20 / 4 / 24
   * - cells of the final DEF, taps, fill and decaps included
     - 102,557
     - 131,452
   * - port registers' mean insertion at SS from the views, ``clk`` / ``axil_clk``
     - 237.2 / 111.0 ps
     - 220.7 / 232.7 ps
   * - ``ID`` reads
     - 0x564C4402
     - 0x564C5702

The derivative's clock tree is SLVT, so its insertion on ``clk`` is shorter than ``vld``'s although the die
is wider. Its ``axil_clk`` passes a chain of seven buffers beside its port before its own tree, so that its
registers are clocked within about 12 ps of ``clk``'s mean rather than about 126 ps before it as in ``vld``:
the block's paths between the two clocks, the firmware load among them, then need no hold delay for the
difference. The two clock ports must still reach the block within 50 ps of each other, as for ``vld``. A top
level that balances its neighbours against ``vld`` must balance them again for ``vld_wide``, about 122 ps
later on ``axil_clk`` and about 17 ps earlier on ``clk``.

Pins
----

Pins are 0.024 um wide and reach 0.084 um into the block, on the edges and layers of ``vld``.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um)
   * - ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid`` (146 pins)
     - west
     - M4
     - y = 99.1 to 122.7
   * - ``s_axis_tready``
     - west
     - M4
     - y = 92.1, below the others
   * - ``m_axis_rec_`` (99 pins)
     - east
     - M4
     - y = 23.0 to 32.4
   * - ``m_axis_coef_`` (131 pins)
     - east
     - M4
     - y = 32.5 to 44.9, above the records, with ``m_axis_coef_tvalid`` lowest
   * - ``s_axil_`` (``wstrb[3:1]`` unread), ``irq``, ``pwr_``, ``rst_n``, ``scan_en``, ``scan_in[5:0]``,
       ``scan_in[15:10]``, ``scan_out[15:2]``
     - south
     - M5
     - x = 102.2 to 134.7
   * - ``scan_out[0]``, ``scan_out[1]``
     - south
     - M5
     - x = 173.7 and 176.2
   * - ``scan_in[9:6]``
     - south
     - M5
     - x = 225.6 to 225.9
   * - ``clk``, ``axil_clk``
     - south
     - M5
     - x = 113.5 and 115.5

Every south pin lies within the span of the always-on area. The abstract blocks M1 to M7 over the whole block
and lists the M8 and M9 mesh outside the supply pins as obstructions.

Bumps
-----

Bumps of 16 um stand on the 40 um grid of "VLD derivative vld_wide: floorplan", section Power grid and bumps.
Each bump covers two M9 straps of its net, and the abstract has one supply pin shape for each of them (16 um
long, 1.8 um wide).

.. list-table:: Bump centres in um (x, y)
   :header-rows: 1

   * - net
     - bumps
   * - VDD_SW
     - (56, 20), (16, 60), (96, 60), (176, 60), (56, 100), (136, 100), (176, 100), (16, 140), (96, 140),
       (216, 140)
   * - VDD_AON
     - (136, 20), (176, 20)
   * - VSS
     - (16, 20), (96, 20), (216, 20), (56, 60), (136, 60), (216, 60), (16, 100), (96, 100), (216, 100),
       (56, 140), (136, 140), (176, 140)

VDD_AON feeds the four microcode macros, the register file, the handshake, the clamps and the root clock
gates. VDD_SW feeds every other unit and twelve macros (FIFO, tables, store and context).

The block's own drop, from its bumps to its cells, is below, from the derivative's sign-off at TT (0.7 V)
with the workload's steady-state power (101.40 mW, of which the sixteen macros take 93.31 mW). The limit and
the share left for the chip's grid are counted as in "Integration notes", section Bumps and drop.

.. list-table::
   :header-rows: 1

   * - net
     - block's drop at 1.0 times
     - at 1.25 times
     - left for the chip at 1.25 times
   * - VDD_SW
     - 12.52 mV (1.79%)
     - 15.7 mV
     - 5.3 mV
   * - VSS
     - 14.43 mV (2.06%)
     - 18.0 mV
     - 3.0 mV
   * - VDD_AON
     - 8.89 mV (1.27%)
     - 11.1 mV
     - 9.9 mV

The worst points are at the coefficient store's macros on the east edge for VDD_SW and VSS, and at a buffer
of the ``clk`` tree in the always-on area for VDD_AON. VSS leaves the chip's grid the least, 3.0 mV at 1.25
times.

Clocks
------

The insertion delay below runs from an ideal edge at the clock port to the clock pins of the registers and
macros, without derates, as the timing models give it. Port registers are those that take data from an input
or give it to an output, scan and clock ports aside: 798 on ``clk`` and 127 of the 128 on ``axil_clk``.

.. list-table:: Insertion delay in ps, earliest / mean / latest
   :header-rows: 1

   * - clock
     - corner
     - every register and macro
     - port registers
   * - ``clk``
     - SS
     - 194.5 / 220.7 / 241.9
     - 206.1 / 220.7 / 235.5
   * - ``clk``
     - TT
     - 150.5 / 171.4 / 189.9
     - 157.2 / 170.8 / 184.0
   * - ``clk``
     - FF
     - 126.2 / 145.5 / 164.1
     - 131.0 / 144.7 / 158.0
   * - ``axil_clk``
     - SS
     - 226.8 / 232.8 / 238.8
     - 226.8 / 232.7 / 238.8
   * - ``axil_clk``
     - TT
     - 174.6 / 179.2 / 183.6
     - 174.6 / 179.2 / 183.6
   * - ``axil_clk``
     - FF
     - 146.2 / 150.3 / 154.0
     - 146.2 / 150.3 / 154.0

The block's own clock check, which counts the constraints' driving cell and 5% derates at SS, gives ``clk``
229.8 to 273.8 ps against the cap of 350 ps, with its port registers within 7.4 ps of their mean (the limit
is 50 ps), and ``axil_clk`` 254.7 to 257.7 ps against 420 ps. The timing models agree with the block's own
timing within 10.9 ps on every port figure (``s_axis_tkeep[11]`` setup at SS; the limit is 20 ps on ``clk`` and
40 ps on ``axil_clk``), and their clock latencies with the block's within 0.1 ps.

Note that the hand-off parasitics are extracted in the views' own session, whereas the own clock check reads
the derivative's flow extraction (build/flow/final.spef), and the two differ. On the same clock pins with the
same derates, the own check's late arrivals at SS lie from 1.1 ps earlier to 3.7 ps later than those of the
hand-off parasitics on ``clk``, and 1.7 to 1.9 ps earlier on ``axil_clk``.

The derivative's sign-off counts its port budgets from the mean arrival at its port registers (825 on ``clk``
and 127 on ``axil_clk`` in ``func``), with the driving cell and derates, as "Integration notes", section
Clocks, gives for ``vld``:

.. list-table:: Sign-off clock arrival at the port registers in ``func``, in ps
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - ``clk`` furthest from mean
     - ``axil_clk`` mean
     - ``axil_clk`` furthest from mean
   * - SS
     - 238.3
     - 10.4
     - 239.2
     - 1.4
   * - TT
     - 183.1
     - 10.6
     - 183.6
     - 1.3
   * - FF
     - 154.0
     - 11.5
     - 153.3
     - 1.2

Scan
----

The chains follow the rules of ``vld``: chain 0 on ``axil_clk`` and chain 1 on ``clk`` in the always-on area,
chains 2 to 15 on ``clk`` in the switched area.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - supply
     - flops
   * - 0
     - ``axil_clk``
     - VDD_AON
     - 128
   * - 1
     - ``clk``
     - VDD_AON
     - 18
   * - 2 to 15
     - ``clk``
     - VDD_SW
     - 595 each, 596 in chains 5, 8, 12 and 15

Hand-off files
--------------

``make wide-handoff`` builds the views into build/wide/build/handoff/ with the released scripts, run in the
derivative's run folder, and then runs the view check on them. ``make wide-test-check-views`` shows the check
failing on the derivative's bad views (tests/cases/wide/bad_views.txt). The files are those of "Integration
notes", section Hand-off files, under the derivative's names:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - vld_wide.gds
     - layout, merged with the cells' layouts, top cell ``vld_wide``
   * - vld_wide.lef
     - abstract, macro ``vld_wide``
   * - vld_wide_SS.lib, vld_wide_TT.lib, vld_wide_FF.lib
     - timing models, libraries ``vld_wide_SS`` to ``vld_wide_FF`` of the cell ``vld_wide``
   * - vld_wide.v, vld_wide_pg.v
     - netlists without and with supplies
   * - vld_wide_SS.spef, vld_wide_TT.spef, vld_wide_FF.spef
     - parasitics
   * - vld_wide_func.sdc, vld_wide_sleep.sdc, vld_wide_shift.sdc
     - the block's constraints for each mode, with the insertion delay above
   * - vld_wide.upf
     - power intent of vld_wide.v and vld_wide_pg.v, with their flat names, written from the derivative's final
       netlist and DEF; the top level loads it with ``load_upf vld_wide.upf -scope u_vld0``, and
       ``make wide-check-upf-check`` loads it against vld_wide_pg.v
   * - ir/ir_VDD_AON.png, ir/ir_VDD_SW.png, ir/ir_VSS.png
     - drop maps of the derivative's own sign-off run, which ``make wide-signoff`` draws before the views
