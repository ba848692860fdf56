Design review
=============

The plan was reviewed before design work by reviewers who had only the statement of work and the plan, and
again later from the plan and the requirements alone. Each row is a case that failed on the plan as written,
what we changed, and the test or run that covers it. Rows 18 to 22 come from the second review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Field rates counted at the stream port pass a slow parser, because the FIFO and window hold 268
       fields of 32 bits ahead of it, and 1-bit codes move one word in 256 cycles.
     - serious
     - Rates are counted only in steady state, from the first cycle that ``tready`` falls with ``tvalid``
       high, over at least 200 words, one code length a run. Each rate firmware states its loop body.
     - bench runs ``fl_rate``, ``eg_rate``, ``vlc_rate``, which fail below one field a cycle (two for a
       table-coded field)
   * - 2
     - One field a cycle with two-cycle Exp-Golomb and table fields needs 148 cycles for an intra 4x4
       macroblock of 120 bits of short codes, against 128.
     - serious
     - RESID runs the whole residual in the front end, CAVLC codes decode in one cycle from logic tables,
       short Exp-Golomb codes take one cycle, and repeated syntax uses zero-overhead loops.
     - bench run ``workload`` (``FIGURE mb_cycles``), ``coef_rate``, ``h264_p`` (``tokens`` case: every
       ``coeff_token`` of the four luma tables)
   * - 3
     - A 64-bit above-row entry cannot hold every H.264 P partition's context, and the above-left neighbour at
       the last column was missing.
     - serious
     - The entry holds counts, a kind, and intra modes or one vector. P macroblocks are limited to those with
       one bottom-row vector, and others end the unit with status 1. Column ``x - 1`` is held for D.
     - bench run ``h264_p``
   * - 4
     - Clearing the store by row leaves stale coefficients in macros that the row's write did not touch.
     - serious
     - One written flag per macro word and half; unflagged words drain as zeros; a first write writes the
       whole word.
     - bench run ``backpressure`` on the ``dc_after_dense`` case
   * - 5
     - Sleep at a slice boundary loses accepted words, and a stream that idles mid-unit never reaches the
       boundary.
     - serious
     - ``tlast`` frames units; ``tready`` drops after the next ``tlast``; all accepted data is parsed and
       drained before the acknowledge; the stream restarts at a sequence header or an access unit after wake.
     - bench run ``sleep`` (also a request with no beat accepted since the reset, and a request while an
       ignored unit, already parsed, lacks its ``tlast`` beat)
   * - 6
     - A south pin west of the always-on rectangle gets its port buffer on VDD_SW rows and floats in sleep.
     - serious
     - South pins lie within the rectangle's span. ``s_axis_tready`` has its clamp and buffer at the
       rectangle's west end with an unbuffered route to the pin.
     - floorplan check in CI, sleep simulation of the final netlist
   * - 7
     - ``rst_n`` during sleep resets the clamp enable to 0 and opens the clamps onto the dead domain.
     - serious
     - The clamp-enable flop resets to 1 and otherwise follows ``pwr_iso_en``.
     - bench run ``sleep`` (``rst_n`` pulse while asleep)
   * - 8
     - On wake the switched reset releases while the clamps are on, so the sequencer can decode a stale
       microcode word; the synchronous resets need clock edges that the root gate withheld.
     - serious
     - A registered run permit (clamps off and firmware valid) is waited for at the reset entry; the switched
       root gate is open while ``pwr_sw_rst_n`` is low.
     - bench runs ``sleep`` and ``resets`` (``pwr_sw_rst_n`` with both store halves full)
   * - 9
     - VDD_AON gets one or two bumps in the rectangle's row of sites and drops about 3%.
     - serious
     - The bump columns were moved so that the always-on row holds two VDD_AON bumps beside one VSS bump,
       with a 12 um always-on mesh. That carried the always-on load at 1.3% in the runs, so VDD_AON's straps
       stay in their area and the switched area's mesh carries VSS and VDD_SW at 8 um.
     - sign-off ``ir`` on each net, IR maps
   * - 10
     - The cell limit of 100,000 lets synthesis reach three times the estimate.
     - serious
     - None: the count is an estimate and the bar guards against runaway synthesis. Each synthesis reports
       the count against 50,000.
     - runs table
   * - 11
     - Choosing lanes to come nearest 50,000 cells can add lanes to reach a size or cut them below the rate.
     - serious
     - Lanes are 4 or 8 only, both dividing beats and rows; the nearer to 50,000 is chosen.
     - first synthesis record
   * - 12
     - 2 mW a macro was not part of the limits, so the drop check could pass without it.
     - minor
     - The limits add 2 mW to each macro.
     - sign-off ``power`` and ``ir``
   * - 13
     - Channels sized to their contents fall under 14 um beside macros, where rows get no taps.
     - minor
     - Channels are at least 14 um.
     - floorplan check in CI, sign-off ``placement``
   * - 14
     - Always-on port registers sit on a shallow branch, outside the port-register spread that sign-off allows.
     - minor
     - A delay-matched always-on branch for port registers.
     - sign-off ``clocks``, own skew script
   * - 15
     - H.264 emulation prevention bytes would shift every later field.
     - minor
     - The stream carries RBSP.
     - interface specification
   * - 16
     - The table macros have no write mask and the kit's macro models OR new data into old words.
     - minor
     - A staging register writes whole rows; the project's own macro models write data as given.
     - firmware assembler's size report, bench on own models, bench run ``fw_reload`` (``microcode`` case,
       tables in rows 400 to 402, every entry of rows 100 and 300, slot 2 staged with bits 47:32 set)
   * - 17
     - The floorplan sketch and the text disagreed on the coefficient unit's corner.
     - minor
     - Sketch corrected.
     - none needed
   * - 18
     - On wake, the front end stores a waiting stream beat every cycle while the clamp hides its ``tready``.
     - serious
     - The front end holds its own ``tready`` low until the run permit arrives.
     - bench run ``sleep`` (a beat held valid across the wake), and every run that decodes one case from a
       reset (a beat held valid until ``FW_VALID`` is set)
   * - 19
     - Reloading firmware neither stops the sequencer nor returns it to the table build, so it can run a mix of
       two images with the old tables.
     - serious
     - When the permit falls, the sequencer stops at its next unit boundary; commits are refused while it runs;
       it restarts at address 0 when the permit returns.
     - bench run ``fw_reload``
   * - 20
     - Paths between ``clk`` and ``axil_clk`` are timed for coincident clock ports only, so a later or earlier
       divided clock at the top level breaks hold or setup on them.
     - serious
     - The integration notes give a window of 50 ps between the two clock ports, and the SDCs add it as
       inter-clock uncertainty for setup and hold in both directions.
     - sign-off ``timing`` in every mode
   * - 21
     - A 14-bit vector component in the above-row context truncates vectors that levels 6 to 6.2 allow.
     - serious
     - Components are 16 bits throughout; the upper two bits of each column's components are kept in table
       rows 496 to 510, which the H.264 image does not use.
     - bench run ``h264_p`` (components beyond 2,048 samples; ``above`` case: forty columns of P
       macroblocks that predict from the above and above-right vectors)
   * - 22
     - AXI4-Lite accepts microcode writes while ``rst_n`` holds the write path in reset, and the words are lost.
     - serious
     - ``awready``, ``wready`` and ``arready`` are low while the ``clk`` domain is in reset; an accepted write
       completes after the reset.
     - bench run ``resets``
