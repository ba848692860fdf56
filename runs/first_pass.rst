First whole run, commit 687a936
===============================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 687a936 rebuilt the block from
synthesis to GDS in about seven minutes (four threads, eight for detailed routing) and ran the whole
sign-off (about 47 minutes) and the project's own checks. This is the first whole run after the domain fix
of commit 3fa1170 and the clamp hold of commit 687a936.

::

    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           3 of 3 items passed
            drop/VDD_AON 1.3571 % (at most 2.4), 9.5 mV at clock_macro4923 (120.852, 42.93)
            drop/VDD_SW 2.3291 % (at most 2.4), 16.3 mV at u_core.u_coef.u_store.u_mem3.u_macro
            drop/VSS 1.9463 % (at most 2.4), 13.6 mV at u_core.u_coef.u_store.u_mem1.u_macro
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught
            control 85 % (at least 70), 17 of 20 caught
    SIGNOFF PASS vld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement, func, slow
     - +33.0
     - +13.9
     - 36,973 cells, SLVT 8.5%
   * - global route
     - +22.4
     - -3.0
     - no overflow after repair
   * - detailed route
     - +22.5
     - +15.0
     - 0 markers
   * - ECO, shift then func
     - +24.4
     - +16.2
     - shift hold from +9.1 ps and 11 slew misses on the scan_en tree mended; nothing to mend in func
   * - sign-off, SS / TT / FF
     - +26.1 / +126.0 / +176.6
     - +41.7 / +25.9 / +15.6
     - the same in func and sleep; shift setup +3,114.7 ps

VDD_SW passes its drop limit by 0.07 points, at the coefficient store, which draws most of the current.
Power of the workload at the typical corner is 80.8 mW, of which 74.0 mW are the twelve macros (the locked
2 mW each on top of their own views). The DRC count excludes the stock markers that sign-off leaves unjudged
(92,559), and LVS traced the GDS's metal to the cells' pins with the macros as black boxes, since ASAP7 has
no LVS deck.
