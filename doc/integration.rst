Integration notes
=================

These notes are for the chip level. The block is one VLD instance, and the decoder carries two of them.

Clocks
------

``clk`` and ``axil_clk`` come from one source. ``axil_clk`` is ``clk`` divided by two, with its rising edges
on every other rising edge of ``clk``. The block times paths between them as synchronous paths, with a window
of 50 ps between the two clock ports added as inter-clock uncertainty in both directions for setup and hold.
The top level must hold the arrival of ``axil_clk`` at its port within 50 ps of ``clk`` at its port, at every
corner. The block's insertion delay is at most 350 ps on ``clk`` and 420 ps on ``axil_clk`` at the slow
corner.

Resets
------

All three resets are synchronous and active low, and each is registered once at its port. ``rst_n`` and
``pwr_sw_rst_n`` must be held for at least 8 ``clk`` cycles and ``s_axil_aresetn`` for at least 4
``axil_clk`` cycles. "VLD interface", section Resets, gives what each one keeps.

Power
-----

VDD_AON and VDD_SW enter from bumps on a 40 um pitch over the block, and VSS is shared. The chip's power
controller drives ``pwr_sleep_req``, ``pwr_iso_en`` and ``pwr_sw_rst_n``, and switches VDD_SW, in the order of
the sleep and wake sequence in "VLD interface", section Sleep and wake. The block contains no power switch. The UPF
(constraints/vld.upf) gives both domains, their supplies and every clamp.

Pins
----

The stream enters on the west edge and the results leave on the east edge. The AXI4-Lite port, the power
control, the clocks, the resets, ``irq`` and the scan ports are on the south edge, within the span of the
always-on region.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF
and SDC under build/handoff/. Each Liberty view is written in a session with one corner loaded, from an SDC
without the port driving cells.
