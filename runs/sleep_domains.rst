Sleep simulation of the routed netlist
======================================

The sleep simulation forces every switched net unknown through a sleep and checks that outputs and
always-on registers stay known and that a short slice decodes after wake. On the synthesized netlist, with
the domains taken from the hierarchy, it passed. On the first routed netlists it failed:

::

    sleep_sim: supply back: 6530 of 6539 switched flops unknown, 0 words known in 10 switched macros
    sleep_sim: stopped: slice after wake: 0 of 192 coefficient beats and 0 of 10 records after 5000 cycles
    sleep_sim: outputs unknown at some time: m_axis_coef_tvalid m_axis_rec_tvalid s_axil_arready
    sleep_sim: 697 of 865 always-on flops unknown at some time

Three layout faults caused it.

- The scan outputs of the switched chains left through port buffers on VDD_SW with no clamp. The RTL now
  has an AND clamp for each (commit 9925ff5), and the stitch ends each chain on its clamp's data pin.
- 1,061 switched cells had joined the always-on group. Added cells joined when their driver and a load were
  always-on, and every register's clock pin is driven from an always-on root gate, so switched registers
  with a clamp among their loads joined, and their drivers after them.
- The axil_clk leaf buffers that drive the register file's clock gates stood on VDD_SW rows. Neither end
  of a mid-tree buffer was always-on when the rule looked at it, so the tree's levels never joined.

Netlist cells of the switched part now never join, and an added cell joins when it is fed from the
always-on side and feeds it, both followed through chains of added cells (commit 3fa1170). After the clock
tree, no always-on register is clocked from a switched cell, and the placed layout holds every scan chain
on its supply.

In the release run of commit 687a936 the sleep simulation of the final netlist passed: 142 always-on state
bits and every output stayed known over the sleep, registers were read and written while asleep, and the
short slice after wake gave all 192 beats and 10 records (runs/first_pass.rst).
