Closing run, commit 581e188
===========================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 581e188 rebuilt the block from
synthesis to GDS (four threads, eight for detailed routing), wrote the hand-off views, ran the whole sign-off
in ``func``, ``sleep`` and ``shift`` at SS, TT and FF, and ran the project's own checks. Its verdict and report
lines are below. The run follows the fixes listed here, each found by reading the documents, the bench and
the records of the first whole run (runs/first_pass.rst, commit 687a936), or by the new damaged-stream and
instruction-set runs. The review table (doc/design_review.rst, rows 23 to 50) gives each failing case and the
test that now covers it.

Causes and fixes
----------------

Frozen outline. The floorplan derived the core from the netlist's area, so any netlist change moved the die.
The core is now fixed at 183.006 x 121.770 um in the flow settings (die 185.166 x 123.930 um), the 52%
derivation stays in the specification, and the floorplan check holds the die, core and row count to those
figures. The current netlist gives 52.5% at the floorplan, against 52.0% for the frozen one.

Read past the end of a unit. The front end raised only the ``OVERRUN`` event, which firmware cannot see, so the
unit-end record said 0 where the model gave 2. The front end now keeps a per-unit error flag, set by a read
past the end or by an invalid residual code, which ``EOU`` returns as bit 1 and which ``MBEND`` and ``UNITEND``
merge as status 2. ``SYNTAX_ERROR`` and ``UNSUPPORTED`` follow the status as sent.

Damaged streams. A seeded generator now cuts units, flips bits and inserts stray start codes, and the bench run
``damaged`` compares three such cases (723 units) with the model, with a bounded wait for each unit-end
record. It found five faults, each fixed at its cause: the MPEG-2 vector record lost a component whose
``motion_code`` is 0 (RTL, and the firmware now runs ``M2MV`` for both components); events followed the
firmware's status rather than the status sent (RTL); the CAVLC and MPEG-2 block decoders went on with status 0
on invalid codes (RTL flags them into the error flag); and the H.264 model let unsupported syntax read past
the end outrank the read past the end (model and firmware). No hang was seen.

Results for reconstruction. ``alternate_scan``, ``q_scale_type``, ``intra_dc_precision``, loaded matrices and
the H.264 slice and parameter-set values that dequantization and deblocking need were in no record. Each slice
now sends a parameter record (kind 4) and each loaded MPEG-2 matrix eight quantiser matrix records (kind 5),
built by the firmware with the new ``RECORD`` operation. The change was reviewed from the statement of work and
the specification alone before it was built (rows 24 to 36). The third register read port of ``RECORD`` costs
about 1,000 cells.

Bench tuned to one mutant draw. The bench run ``isa`` runs an image of the project's own through every
operation, ALU function, flow, loop form, dispatch, table access and flag, checked against the instruction-set
simulator. All five draws and the default draw now pass both bars (runs/mutant_draws.rst).

Unit benches and assertions. The front-end unit bench follows the table's increment coding again, all unit
benches run in CI, and the FIFO, store and table assertions wait for a reset, with one bench run from a random
initial state in CI.

Drop at the store. With the activity of the workload's steady state (the middle half of its macroblocks), a
trial layout of the new netlist dropped 17.75 mV (2.54%) on VDD_SW at the store's macro clock buffer, at a row
end fed over 4 um of rail because the macro's halo cuts the nearest core strap. M5 strap pairs now stand just
outside each store macro's halo, and the store has M6 straps every 1.8 um.

Routing overflow. With the larger netlist, global routing after repair kept one to six gcell edges over their
adjusted capacity, which stops the route stage before detailed routing. A lower placement density (0.58) lost
211 ps of setup and still overflowed; a 0.10 layer adjustment and 100 congestion iterations each left one
edge. The row-end strap pairs had been placed beside every switched macro, and their via stacks took about 4%
of the M3 tracks; beside the store macros alone, where the drop was, global routing ends without overflow.

Buffers in the always-on area with a switched input. A first closing run of commit 2b66af0 was stopped:
its layout passed every layout and timing check of the sign-off (a run with the same layout), but the new own
isolation check failed it. Three buffers that repair had put between a switched driver and a clamp stood in
the always-on fence on VDD_AON, so their inputs float in sleep. The resizer puts a new buffer into the group
of the cell that it drives. Every domain assignment now releases added cells with a switched driver from the
group, and they are moved out of the fence. With that placement, global routing again kept one edge over
capacity, so global placement now keeps one free site to the right of every cell: 2.8% of the die is then
above what detailed routing fills, against 4.8%, and global routing ends without overflow.

Timing paths. ``make timing_record`` now writes the worst paths of the final layout at SS and FF, the branch
loop through the clamps, and the macro clock arrivals; its report is quoted below.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass, 687a936
     - closing run, 581e188
   * - cells, synthesized / placed and routed
     - 29,225 / 38,867
     - 30,136 / 40,590
   * - utilization at the floorplan / final
     - 52.0% / 59.2%
     - 52.5% / 60.2%
   * - die
     - 185.17 x 123.93 um (computed)
     - 185.166 x 123.930 um (frozen), 22,948 um2
   * - setup WNS, func and sleep, SS / TT / FF
     - +26.1 / +126.0 / +176.6 ps
     - +18.7 / +114.2 / +168.7 ps
   * - setup WNS, shift, SS
     - +3,114.7 ps
     - +3,607.5 ps
   * - hold WNS, SS / TT / FF
     - +41.7 / +25.9 / +15.6 ps
     - +45.3 / +26.3 / +15.3 ps
   * - power of the workload, TT
     - 80.8 mW over the whole run
     - 81.88 mW over the steady-state window
   * - static drop VDD_SW / VSS / VDD_AON (limit 2.4%)
     - 2.33% / 1.95% / 1.36%
     - 2.07% / 1.86% / 1.37%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - coverage, lines / branches
     - 99.1% / 98.1%
     - 99.4% / 98.3%
   * - mutants, default draw, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 18 of 20
   * - ``FIGURE mb_cycles``
     - 85.85
     - 85.95
   * - bench runs
     - 12, no damaged stream, no own image
     - 12, with ``damaged`` and ``isa``

Report lines
------------

::

    PASS  lock         2 of 2 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           3 of 3 items passed
            drop/VDD_AON 1.3747 % (at most 2.4), 9.62 mV at clkbuf_leaf_26__001_ (75.492, 45.09)
            drop/VDD_SW 2.0726 % (at most 2.4), 14.5 mV at u_core.u_coef.u_store.u_mem3.u_macro (179.884, 106.128)
            drop/VSS 1.8619 % (at most 2.4), 13 mV at u_core.u_coef.u_store.u_mem1.u_macro (179.884, 72.144)
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught
            control 90 % (at least 70), 18 of 20 caught
    PASS  goals        6 of 6 items passed
    PASS  faults       2 of 2 items passed
            scan_chain_broken the command exited with 2 and printed 'SCAN_SHIFT FAIL'
            upf_missing_clamp the command exited with 2 and printed 'which is not in the UPF'
    SIGNOFF PASS vld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The setup slack at SS is +18.7 ps, against +27.3 ps in the flow's own estimate after the ECO and +32.7 ps on
the layout of commit 2b66af0; the padding moved the placement, and the worst path is reported below.

Timing record
-------------

From ``make timing_record`` on the final layout with the sign-off's parasitics, setup at SS and hold at
FF in ``func``. Its worst setup path is 2 ps better than the sign-off's figure, which also counts the port
budgets from the registers' mean clock arrival.

::

    BRANCH LOOP
     fetch, sequencer through the clamps into the microcode macros
      slack 152.2 ps, clk to clk
        from u_core.u_seq.state[1]$_SDFFE_PP0P_/QN
        to   u_aon.u_ucode.u_mem0.u_macro/ce_in
        launch: clock latency 296.6 ps
        data 713.9 ps: clock to output 117.4, cells (u_aon gates 237.6, hold buffers 131.7, u_core gates 85.4, repair buffers 76.0, clamps 42.5), wires 23.4
        capture: clock latency 235.6 ps, uncertainty 30.0, reconvergence credit 7.1, setup 50.0
     instruction, microcode macros into the sequencer
      slack 325.9 ps, clk to clk
        from u_aon.u_ucode.u_mem1.u_macro/rd_out[49]
        to   u_core.u_seq.u_fetch.entry_instr[0][49]$_DFFE_PP_/D
        launch: clock latency 271.6 ps
        data 587.5 ps: clock to output 239.8, cells (repair buffers 169.4, u_core gates 86.1, u_aon gates 80.5), wires 11.7
        capture: clock latency 239.3 ps, uncertainty 30.0, reconvergence credit 7.1, setup 31.4

    CLOCK TREE, late arrivals
      axil_clk registers (126): 153.5 to 156.5 ps, mean 155.0, spread 3.0
      clk registers (7343): 278.1 to 312.8 ps, mean 291.5, spread 34.7
      u_aon.u_ucode macros (2, 2 clock pins): 271.1 to 271.6 ps, mean 20.1 ps ahead of the clk registers' mean
      u_core.u_coef.u_store macros (4, 8 clock pins): 278.3 to 282.8 ps, mean 10.9 ps ahead of the clk registers' mean
      u_core.u_fe.u_fifo macros (2, 4 clock pins): 268.6 to 271.1 ps, mean 21.6 ps ahead of the clk registers' mean
      u_core.u_mv.u_ctx macros (2, 2 clock pins): 245.0 to 268.9 ps, mean 34.5 ps ahead of the clk registers' mean
      u_core.u_tbl macros (2, 2 clock pins): 254.2 to 254.5 ps, mean 37.1 ps ahead of the clk registers' mean

    LIMIT
      clk: 41.6 ps of slack at SS, from u_core.u_fe.u_window.pointer[6]$_DFF_P_/QN to u_core.u_fe.u_window.overrun$_DFF_P_/D, whose largest part is u_core gates (548.2 of 863.1 ps of data).
      axil_clk: 20.7 ps of slack at SS, from rst_n to u_aon.u_regfile.state[2]$_SDFFE_PP0P_/D, whose largest part is u_aon gates (102.0 of 148.2 ps of data).
      Between registers the worst slack is 41.6 ps, and the branch loop keeps 152.2 ps on its fetch and 325.9 ps on its instruction.
      At the present port budgets each period can shorten by at most its clock's slack.

    WORST HOLD PATHS
      slack 15.3 ps, axil_clk to axil_clk
        from u_aon.u_regfile.uc_data_lo[13]$_SDFFE_PP0P_/QN
        to   u_aon.u_regfile.uc_data_hi[15]$_SDFFE_PP0P_/SI
        launch: clock latency 76.8 ps
        data 35.8 ps: clock to output 35.7, cells (none), wires 0.1
        capture: clock latency 91.5 ps, uncertainty 8.0, reconvergence credit 7.3, hold 5.1
      slack 15.8 ps, axil_clk to axil_clk

Failed or unchecked
-------------------

- Six layouts of the new netlist stopped at global routing (runs.csv); they are kept as rows because they
  decided the strap and padding changes.
- The first closing run of commit 2b66af0 was stopped once its layout was seen to fail the isolation check.
- The macros' timing and power views are typical only, so their paths and the drop are estimates.
- Draw 2 of the mutants meets its bar with no margin, and some survivors are not visible at the ports
  (runs/mutant_draws.rst).
- Stray start codes inside MPEG-2 header units are passed over, not checked, since the MPEG-2 image has no
  word free; the formats give the outcome.
