Integration notes
=================

The VLD is one stream's bitstream parser and VLC decoder, a hard block of 185.166 x 123.930 um in ASAP7,
and the decoder carries two instances. These notes give what the top level must do for each instance and
what it may rely on. The ports, registers and sequences themselves are specified in "VLD interface".

The figures below are those of release 1.3, from the closing run of commit c061f1c (``make signoff
THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout, SIGNOFF PASS). Pins and insertion
delay are read from the views that the run built from its final layout, as ``make handoff`` does, the clock,
power and drop figures from the sign-off of that layout, the chain lengths from the flow's scan report, and
the sleep counts from the sleep simulation of its final netlist.

Release 1.3
-----------

Release 1.3 is a new layout of the whole block, synthesized, placed and routed from its sources. These carry
one mend of the function: an MBEND that follows another without an MBSTART between them now waits until the
earlier records have left before it takes its header, so a header record held by back-pressure on the record
output is no longer overwritten. "VLD specification", section Motion-vector unit, describes it as it now
stands. The firmware images are those of release 1.2. For the top level:

- Unchanged: the ports, the registers and their encoding, ``ID`` (0x564C4402), the outline, the bumps and
  supply pins, the power domains and the always-on area, the fixed pins (``s_axis_tready``, ``clk`` and
  ``axil_clk``), the edge and layer of every pin, the resets and sequences, and every constraint.
- Changed: the netlists, the parasitics, the timing models, the GDS, the abstract, the UPF and the scan
  chains, which all come from the new layout and must be taken from release 1.3 together. The router placed
  the other signal pins again within their edges, and the stream inputs now reach higher up the west edge
  (section Pins). The UPF names the instances of the new netlists (section Power). The chains are stitched
  again on the new placement and keep release 1.2's lengths (section Scan).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - cells placed and routed
     - 42,542
     - 41,322
   * - setup at SS, ``func``
     - +25.4 ps
     - +21.7 ps
   * - hold at FF
     - +16.7 ps
     - +9.2 ps
   * - power of the workload's steady state, TT
     - 81.82 mW
     - 81.75 mW
   * - drop VDD_SW / VSS / VDD_AON
     - 2.07% / 1.86% / 1.35%
     - 2.07% / 1.86% / 1.37%
   * - latest insertion delay ``clk`` / ``axil_clk`` (own check, SS)
     - 330.1 / 160.4 ps
     - 313.7 / 151.2 ps

Pins
----

Every signal pin is 0.024 um wide and reaches 0.084 um into the block from its edge, west and east pins on
M4 and south pins on M5. The abstract gives each position.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um)
   * - ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid`` (146 pins)
     - west
     - M4
     - y = 47.1 to 102.2
   * - ``s_axis_tready``
     - west
     - M4
     - y = 24.0, below the others
   * - ``m_axis_rec_`` (99 pins)
     - east
     - M4
     - y = 23.0 to 32.4
   * - ``m_axis_coef_`` (131 pins)
     - east
     - M4
     - y = 32.5 to 44.9, above the records, with ``m_axis_coef_tvalid`` lowest
   * - ``s_axil_``, ``irq``, ``pwr_``, ``rst_n``, ``scan_en``, ``scan_out``
     - south
     - M5
     - x = 75.0 to 116.1
   * - ``s_axil_wstrb[3:1]`` (unread) and ``scan_in``
     - south
     - M5
     - x = 180.0 to 182.0
   * - ``clk``, ``axil_clk``
     - south
     - M5
     - x = 91.6 and 93.6

The south pins lie within the span of the always-on area (x = 72.9 to 184.1 um, y = 1.1 to 47.0 um), so
that their port buffers stand on VDD_AON rows. The abstract blocks M1 to M7 over the whole block. M8 and M9 carry the block's own
power mesh, which the abstract lists as obstructions outside the supply pins, so the top level routes no
signal over the block.

Clocks
------

``clk`` (1.0 GHz) and ``axil_clk`` (500 MHz) come from one source, and ``axil_clk`` is ``clk`` divided by two,
rising with every other rising edge of ``clk``. The block times paths between them as synchronous paths, with
a window of 50 ps between the two clock ports added to the uncertainty in both directions, for setup and hold.
The top level must hold the arrival of ``axil_clk`` at its port within 50 ps of ``clk`` at its port, at every
corner.

The insertion delay below runs from an ideal edge at the clock port (0 ps slew) to the clock pins of the
registers and macros, without derates. The timing models give the same figures as the clock pins' latency
(``min_clock_tree_path`` and ``max_clock_tree_path``) against the slew at the port. To balance the block with
its neighbours, the top level clocks a neighbour's registers that talk to the block at the block's clock port
plus the mean of the port registers, and the spread below is what stays unbalanced.

.. list-table:: Insertion delay in ps, earliest / mean / latest
   :header-rows: 1

   * - clock
     - corner
     - every register and macro
     - port registers
   * - ``clk``
     - SS
     - 211.4 / 243.0 / 279.1
     - 222.2 / 237.2 / 263.6
   * - ``clk``
     - TT
     - 157.2 / 183.4 / 209.7
     - 166.9 / 178.8 / 197.4
   * - ``clk``
     - FF
     - 125.8 / 150.2 / 170.2
     - 135.9 / 146.3 / 161.2
   * - ``axil_clk``
     - SS
     - 105.9 / 111.0 / 116.9
     - 105.9 / 111.0 / 116.9
   * - ``axil_clk``
     - TT
     - 81.8 / 85.5 / 90.0
     - 81.8 / 85.5 / 90.0
   * - ``axil_clk``
     - FF
     - 68.1 / 71.3 / 75.4
     - 68.1 / 71.3 / 75.4

Port registers take data from an input or give it to an output, scan and clock ports aside (798 on ``clk``,
126 of the 127 on ``axil_clk``). The block's own sign-off counts its port budgets from the mean arrival at its
port registers (824 on ``clk`` and 126 on ``axil_clk`` in ``func``), with the SDC's driving cell (BUFx2) on
the clock ports and 5% derates. It gives the means below, and the furthest port register from the mean,
against limits of 50 ps on ``clk`` and 100 ps on ``axil_clk``.

.. list-table:: Sign-off clock arrival at the port registers in ``func``, in ps
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - ``clk`` furthest from mean
     - ``axil_clk`` mean
     - ``axil_clk`` furthest from mean
   * - SS
     - 260.1
     - 15.1
     - 136.2
     - 1.3
   * - TT
     - 194.6
     - 10.9
     - 101.1
     - 1.3
   * - FF
     - 158.1
     - 9.7
     - 82.2
     - 1.4

The block's constraints give each port a budget, counted from the mean clock arrival at the block's
registers:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``s_axis_``, ``m_axis_coef_``, ``m_axis_rec_``
     - ``clk``
     - 450
     - 400
   * - ``s_axil_``
     - ``axil_clk``
     - 1,000
     - 1,000
   * - ``pwr_``, ``rst_n``, ``irq``
     - ``clk`` (``irq``: ``axil_clk``)
     - 550
     - 550
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` (chain 0: ``axil_clk``)
     - 550 in ``func``, 3,000 in ``shift``
     - 550 in ``func``, 3,000 in ``shift``

Every input is driven by BUFx2_ASAP7_75t_R and every output loads 10 fF in the block's constraints. The timing
models are written without the driving cells, so their arcs start at the port.

Resets
------

All three resets are synchronous and active low, and each is registered once at its port in the always-on
part. Each may be asserted alone at any time with both clocks running, and the block needs no order between
them. "VLD interface", section Resets, gives what each one resets and what the ports show meanwhile.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - least length
     - when
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - at power-on, and at any time after; the clamps stay on and the microcode is kept
   * - ``s_axil_aresetn``
     - ``axil_clk``
     - 4 ``axil_clk`` cycles
     - at power-on, and at any time after; ``FW_VALID`` clears, so software sets it again before the next
       stream
   * - ``pwr_sw_rst_n``
     - ``clk``
     - 8 ``clk`` cycles after VDD_SW is good
     - in the sleep and wake sequence below, or alone to restart the parser

At power-on, VDD_AON and VDD_SW come up with all three resets low and both clocks running. After the resets
are released, software loads the firmware over AXI4-Lite and sets ``FW_VALID``, and the sequencer builds its
tables and waits for the stream. The switched domain stays in reset for 4 ``clk`` cycles after ``rst_n`` or
``pwr_sw_rst_n`` rises.

Power
-----

The block has two supplies and one ground, and no power switch: the chip's power controller switches VDD_SW
of each instance.

.. list-table::
   :header-rows: 1

   * - net
     - supplies
     - off in sleep
   * - VDD_AON
     - register file, firmware load, microcode macros, power handshake, clamps, root clock gates, port reset
       registers
     - no
   * - VDD_SW
     - every other unit and ten macros (FIFO, tables, store, context)
     - yes
   * - VSS
     - both
     - no

The power controller runs this sequence at the ports, which the sleep simulation of the final netlist
exercises with the cycle counts in the last column.

.. list-table::
   :header-rows: 1

   * - step
     - controller
     - block
     - cycles
   * - 1
     - raises ``pwr_sleep_req``
     - drops ``s_axis_tready`` after the next ``tlast`` beat, parses what it accepted, drains both outputs and
       raises ``pwr_sleep_ack``
     - the data in flight; no fixed bound
   * - 2
     - raises ``pwr_iso_en``
     - closes the clamps and raises ``pwr_iso_ack``
     - 1 ``clk`` cycle
   * - 3
     - drives ``pwr_sw_rst_n`` low, then removes VDD_SW
     - outputs held by the clamps
     - no count is specified; the simulation removed the supply in the cycle in which ``pwr_sw_rst_n`` fell
   * - 4
     - restores VDD_SW and holds ``pwr_sw_rst_n`` low
     - switched domain in reset
     - at least 8 ``clk`` cycles after the supply is good (10 in the simulation)
   * - 5
     - releases ``pwr_sw_rst_n``, then lowers ``pwr_iso_en``
     - opens the clamps and lowers ``pwr_iso_ack``
     - 1 ``clk`` cycle for the acknowledge (``pwr_iso_en`` fell 6 cycles after the release in the simulation)
   * - 6
     - none
     - the run permit reaches the sequencer, which rebuilds the tables and takes the stream again
     - the table build of the loaded firmware

While isolated, ``s_axis_tready``, both ``tvalid`` outputs and every bit of both ``tdata`` and ``tlast`` are 0,
``pwr_sleep_ack`` and ``pwr_iso_ack`` stay high, and every output is driven from the always-on part. The
register file answers on AXI4-Lite throughout, and ``rst_n`` during sleep leaves the clamps on. No switched
state is kept, so the stream restarts at an MPEG-2 sequence header or at an H.264 access unit preceded by its
SPS and PPS. The firmware is not reloaded.

In that simulation no output or always-on flop was unknown over 145 cycles asleep, and a short slice after the
wake gave its 192 coefficient beats and 11 records, as it did before the sleep.

The delivered UPF (vld.upf) is written by ``make handoff`` from the final netlist and DEF, so it names the
instances of the flat netlists vld.v and vld_pg.v as they spell them, with every name relative to the block,
which is its design top. The top, and with it every port, is in PD_AON on ``aon_set``. PD_SW, on ``sw_set``,
lists by name every instance that the layout puts on VDD_SW, the switched clock tree, the repair and hold
buffers and the taps, fill and decaps of the switched rows included, which only vld_pg.v holds. Two isolation strategies of PD_SW name the clamp
cells with ``-elements`` (the AND cells clamp to 0, the OR cell to 1), with ``aon_set`` as isolation supply.
Their isolation signal is the netlist's net of the clamp enable, whose name and sense depend on the layout and
are given in the file. The strategies describe clamps that are already in the netlist, so the top level adds
none for the block's outputs.

The top level loads the UPF once for each instance into that instance's scope (``load_upf vld.upf -scope
u_vld0``) and connects its own nets to the block's supply ports (``connect_supply_net VDD_SW_0 -ports
u_vld0/VDD_SW``, and likewise VDD_AON and VSS). ``make upf-check`` loads vld.upf against vld_pg.v in the
router and fails unless every instance's supply pins are on its domain's primary supply, every element, clamp
and isolation signal that the UPF names is in the netlist, every clamp is on VDD_AON and every output of PD_SW
that reaches another domain passes a clamp. ``make test-upf-check`` shows it failing on bad inputs. No
top-level simulator has read the UPF in this project. The committed constraints/vld.upf is the RTL's power
intent, with its hierarchical names (``u_core``), and is not delivered.

Bumps and drop
--------------

Bumps of 16 um stand on a 40 um grid over the block. Each bump lands on the M9 straps of its net under it, and
the abstract has one supply pin shape for each strap under a bump (16 um long, the strap's 1.8 um wide).

.. list-table:: Bump centres in um (x, y)
   :header-rows: 1

   * - net
     - bumps
   * - VDD_SW
     - (16, 20), (56, 60), (176, 60), (16, 100), (96, 100), (136, 100)
   * - VDD_AON
     - (96, 20), (176, 20)
   * - VSS
     - (56, 20), (136, 20), (16, 60), (96, 60), (136, 60), (56, 100), (176, 100)

The specification's limit is 3% of the supply at 1.25 times the power of the peak workload, counted from the
chip's supply to the cells, so the drops in the chip's grid and in the block add. The block's own drop, from its
bumps to its cells, is below, from the sign-off at TT (0.7 V) with the workload's steady-state power (81.75 mW,
of which the twelve macros take 74.02 mW, their views' figures plus 2 mW each). Static drop is linear in the
current, so at 1.25 times the power it is 1.25 times these figures, and the rest of 21 mV (3% of 0.7 V) is what
the chip's grid may drop up to the bumps. The sign-off holds the block's own drop on each net to 2.4% at 1.0
times, which is 3% at 1.25 times.

.. list-table::
   :header-rows: 1

   * - net
     - block's drop at 1.0 times
     - at 1.25 times
     - left for the chip at 1.25 times
   * - VDD_SW
     - 14.52 mV (2.07%)
     - 18.2 mV
     - 2.8 mV
   * - VSS
     - 13.04 mV (1.86%)
     - 16.3 mV
     - 4.7 mV
   * - VDD_AON
     - 9.58 mV (1.37%)
     - 12.0 mV
     - 9.0 mV

The worst points are at the coefficient store's macros on the east edge for VDD_SW and VSS, and at a leaf
buffer of the clock tree in the always-on area for VDD_AON. VDD_SW leaves the chip's grid the least, 2.8 mV
at 1.25 times.

Scan
----

There are 16 chains, each on one clock and one supply. Both clocks shift at 100 MHz from one source
(``shift`` mode). ``scan_en`` drives the test enable of every clock gate and holds the clamps open, so the
switched chains shift through their clamps. ASAP7's scan flops have only an inverted output, so a chain inverts
at every flop.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - supply
     - flops
   * - 0
     - ``axil_clk``
     - VDD_AON
     - 127
   * - 1
     - ``clk``
     - VDD_AON
     - 16
   * - 2
     - ``clk``
     - VDD_SW
     - 527
   * - 3 to 15
     - ``clk``
     - VDD_SW
     - 528 each

The chains of the switched domain read 0 at ``scan_out`` while it is isolated.

SRAM estimates
--------------

The twelve SRAM macros are the kit's stand-ins, with a typical view only and no layout. The following figures
rest on that view and are estimates:

- Every arc of the timing models at SS and FF through a macro, which carries the typical view with a 10% derate
  instead of the corner's.
- The clock arrival at the macros' clock pins, which the insertion delay above includes.
- The power of the workload and the drop figures above, which take 2 mW for each macro on top of its view.

The macros' cells in the GDS are empty, so the chip's merge must not expect a layout for them.

Hand-off files
--------------

``make handoff`` builds every view into build/handoff/ from the final layout, and then runs
``make check-views`` and ``make upf-check`` on them. The view check compares each corner's timing model with
the block's own timing at that corner (setup, hold and clock-to-output of every port within 2% of the period,
and the clock pins' latency), and the abstract (pins, edges, layers, supply pins and obstructions), the GDS
(every cell's layout merged) and the supply netlist (each cell on its area's supply) with the final DEF. On
release 1.3's views it compared 1,032 figures of the 1,048 port and clock pairs at each corner. The largest
difference was 12.3 ps (``s_axis_tkeep[8]`` setup at SS), and the clock pins' latency agreed within 0.1 ps.
``make test-check-views`` shows it failing on the bad views of tests/cases/bad_views.txt.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - vld.gds
     - layout, merged with the cells' layouts
     - ``make finish``, copied by ``make handoff``
   * - vld.lef
     - abstract
     - ``make handoff`` (flow/views.tcl)
   * - vld_SS.lib, vld_TT.lib, vld_FF.lib
     - timing models, each written with one corner loaded
     - ``make handoff`` (flow/views.tcl)
   * - vld.v
     - netlist without supplies or physical cells, for timing
     - ``make handoff`` (flow/views.tcl)
   * - vld_pg.v
     - netlist with every cell, taps, fill and decaps included, and VDD_SW, VDD_AON and VSS on each cell's
       supply pins, for power-aware simulation and layout comparison
     - ``make handoff`` (flow/views.tcl)
   * - vld_SS.spef, vld_TT.spef, vld_FF.spef
     - parasitics of each corner that the sign-off extracts
     - ``make handoff`` (flow/views.tcl)
   * - vld_func.sdc, vld_sleep.sdc, vld_shift.sdc
     - the block's constraints for each mode, with the insertion delay above
     - ``make handoff`` (flow/views_sdc.tcl)
   * - vld.upf
     - power intent of vld.v and vld_pg.v, with their flat names
     - ``make handoff`` (flow/write_upf.py --layout, from the final netlist and DEF)
   * - ir/ir_VDD_AON.png, ir/ir_VDD_SW.png, ir/ir_VSS.png
     - drop maps of the sign-off run
     - ``make ir_maps`` on the sign-off's drop data. ``make handoff`` copies the committed doc/ir/, and
       ``make signoff`` replaces them with the maps of its own run

Notes on the views:

- ASAP7's extraction rules hold a single model, so the three SPEF files carry the same parasitics, as the
  sign-off's do.
- The timing models carry the block's 5% derates in every setup, hold and clock-to-output arc, so the top
  level applies no derate of its own to the block's cell. The clock pins' latency is without derates. The
  models are written from the functional constraints, with ``scan_en`` held at 0.
- The SDC files are the block's own constraints with the port budgets tied to named registers: each budget
  names the register nearest the mean clock arrival at SS in that mode, where the block's sign-off finds that
  register in the layout at each corner. They keep the driving cells and loads of the block's budgets.
- The abstract's supply pins are only the M9 strap lengths under the bumps. The rest of the mesh is
  obstruction.
