First routed layout and whole sign-off
======================================

The first layout went from the trial netlist to GDS in about five minutes on eight threads. Global
routing had no overflow after repair, and detailed routing first left 580 markers, all at the west pin
column of the store macros in R0. A via on an M5 track inside the 24 nm pin column reached the macros' M4
supply straps. Every macro pin was also off its M4 track (DRT-0073). Macro origins now go on a multiple of
the M4 pitch, and each pin column sits halfway between two M5 tracks, after which detailed routing left no
markers.

The whole sign-off of that layout (``build/signoff/full``, 48 minutes with other jobs on the machine) failed
on these checks:

::

    ir           drop/VDD_SW: 9.5314 % (at most 2.4), 66.7 mV at u_core.u_coef.u_store.u_mem1.u_macro
                 drop/VSS: 17.763 % (at most 2.4), 124 mV at u_core.u_coef.u_store.u_mem3.u_macro
    slack        hold/shift/SS: -0.034211 ns (at least 0), scan_en to u_aon.u_power.rst_q$_DFF_P_/SE
    drc, lvs     gds/cells: 100494 cells differ between the GDS and the database
    structure    unread_input: 8 unread inputs not listed under [[allow]]
    mutants      all: 70 % (at least 85), 21 of 30 caught

Setup passed at +20.7 ps (func, slow) and hold at +11.5 ps (func, fast); insertion delay was 298 ps, clock
skew 30 ps and port-register skew 22.5 ps.

.. list-table:: Causes and fixes
   :header-rows: 1

   * - check
     - cause
     - fix
   * - drc, lvs
     - the GDS merge was given no cell LEFs, so every cell landed a row off
     - the merge names the cell LEFs and fails on a missing cell layout
   * - ir
     - the store and FIFO register files draw about 10 mA each, fed through one M5 strap in 5.4 um and a
       20 um mesh
     - wider M5 to M7 straps, M5 straps of their own over the register files, an 8 um switched mesh, the
       east bump column over the store
   * - slack
     - the ``scan_en`` path to the always-on reset register had no hold repair, since ``scan_en`` is held
       in the functional repair
     - an ECO pass in shift mode on the routed database
   * - structure
     - the byte-address bits and write strobes of AXI4-Lite are unread, since registers are written whole
     - listed under ``[[allow]]`` with that reason
   * - mutants
     - survivors in the CAVLC tables, the sequencer and the power handshake
     - new cases and checks in the bench (commit 9cc0ae5), 27 of 30 caught

.. list-table:: Drop through the grid changes (``--only ir``)
   :header-rows: 1

   * - layout
     - VDD_SW
     - VSS
     - VDD_AON
   * - first
     - 9.53%
     - 17.76%
     -
   * - wider straps, 12 um mesh
     - 3.45%
     - 3.87%
     - 1.18%
   * - register-file grids, 8 um switched mesh
     - 3.10%
     - 1.94%
     - 1.10%
   * - east bump column over the store
     - 2.33%
     - 1.95%
     - 1.33%
