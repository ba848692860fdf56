Coefficient lanes from the first synthesis
==========================================

The plan sets ``COEF_LANES`` to 4 or 8, whichever gives a cell count nearer the estimate of 50,000. We
synthesized the whole block at both settings (``make lanes``, slow corner, scan flops not yet swapped).

.. list-table::
   :header-rows: 1

   * - RTL
     - lanes
     - cells
     - registers
     - area (um2)
   * - commit 149f038 (first synthesis)
     - 4
     - 28,362
     -
     -
   * - commit 149f038 (first synthesis)
     - 8
     - 29,326
     - 7,404
     - 11,450
   * - commit 9925ff5
     - 4
     - 28,480
     - 7,203
     - 11,313
   * - commit 9925ff5
     - 8
     - 29,237
     - 7,404
     - 11,442

Eight lanes come nearer 50,000, so the RTL's default is 8. Both counts are far below the estimate, so the
planned size is corrected to about 29,000 cells after synthesis (37,000 after placement, with scan, port and
repair buffers), and nothing is added to reach the estimate. The outline follows from these cells at 52%
utilization, as the specification derives.

Eight lanes moved the drain run's figure from 395.88 to 673.68 coefficients per 100 cycles, which is 84% of
the lanes against the limit of 95%: a P macroblock took 57 cycles to parse and its drain 48. The firmware
change of commit 37b341e brought the parse to 34 cycles and the figure to 783.67 (98%).
