Release 1.0, commit a22f540
===========================

Release 1.0 is commit a22f540. It holds the design, flow and checks of commit 581e188, whose
clean checkout was rebuilt from synthesis to GDS by ``make signoff SIGNOFF_FLAGS=--record`` (runs/closure.rst),
and adds only documents, run records and the renewed runs/signoff.csv. On that build,
``signoff run signoff/vld.toml --release -j 8`` then ran every check again at the release bars, with the record
check against runs/signoff.csv and the faults that are planted only at a release.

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
    PASS  goals        6 of 6 items passed
            die_area_um2 22948 (at most 22950)
    PASS  faults       4 of 4 items passed
            upf_missing_clamp the command exited with 2 and printed 'which is not in the UPF'
            scan_chain_broken the command exited with 2 and printed 'SCAN_SHIFT FAIL'
            ready_before_permit caught by bench:run/test=workload: BENCH FAIL workload: workload: stream beat
              accepted before FW_VALID was set (cycle 10297)
            clamp_enable_reset caught by bench:run/test=resets: BENCH FAIL resets: pwr_iso_ack is not 1 while
              rst_n is low (the clamp-enable flop resets to 1) (cycle 10972)
    PASS  record       25 of 25 items passed
    SIGNOFF PASS vld: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The run took 32 minutes with eight jobs. Its figures equal the closing run's: setup +18.7 ps at SS, hold
+15.3 ps at FF, 81.88 mW, and the drops above.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - synthesis, SS, ideal clocks
     - -62.3
     -
     - 30,148 cells, 7,469 registers, 11,555 um2
   * - floorplan
     -
     -
     - frozen core 183.006 x 121.770 um, 52.5% utilization
   * - placement, func, SS
     - +43.3
     -
     - 37,990 cells, SLVT 11.1%
   * - clock tree, after repair
     - +8.0
     - +15.0
     - 18 macro clock pins on their own buffers
   * - global route, after repair
     - +14.1
     - +15.0
     - no overflow (2.8% of the die above what detailed routing fills)
   * - detailed route
     - +14.1
     - +15.0
     - 0 router markers
   * - ECO, shift then func
     - +27.3
     - +16.0
     - shift hold from -33.2 ps and 16 slew misses on the scan_en tree mended; nothing to mend in func
   * - sign-off, SS / TT / FF
     - +18.7 / +114.2 / +168.7
     - +45.3 / +26.3 / +15.3
     - the same in ``func`` and ``sleep``; ``shift`` setup +3,607.5 ps

Own checks of the same build (``make checks`` in the closing run): reset, scan shift, sleep simulation,
isolation, SLVT share, clock insertion, timing record, IR maps and the hand-off view check all passed
(README, Targets and results).

Failed or unchecked
-------------------

- Nothing failed. Not applicable: ``frozen`` (no ECO configuration with a start database), ``antenna`` (ASAP7
  has no antenna rules in the sign-off), ``rebuilt`` (no hand-off view is committed) and ``levels`` (a flat
  block).
- The checks' own notes stand: the macros' views are typical only, so their paths, power and the drop are
  estimates; the DRC deck ran on 50 of the die's windows and left about 95,600 stock markers in 15 rules
  unjudged; LVS traced metal to the cells' pins with the macros as black boxes; two compare points of the RTL
  check rest on random cycles; glitch power is left out.
- The first closing run of commit 2b66af0 was stopped (runs/closure.rst).
- Open items are listed in the README.
