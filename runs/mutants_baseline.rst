Mutant check could not start on the RTL as Yosys reads it
=========================================================

The first ``signoff run --only mutants`` ended in an error before any mutant: with no mutant on, run
``test=h264_p`` failed on the RTL as Yosys reads it, while it passed on the RTL in Verilator.

::

    BENCH FAIL h264_p: record 1896 of case h264_p: expected tlast 0 kind 3 tdata 300000000000000000000000,
    got tlast 0 kind 3 tdata 300400000000000000000000 (cycle 39081)

Bit 82 is bit 14 of the horizontal vector component, one of the upper bits that the motion-vector unit keeps
in table rows 496 to 510. We substituted Yosys's reading of one module at a time into the bench: only
``vld_mv`` failed, and a trace of its signals showed the 128-bit row register never taking the nibble that
MBEND writes. Yosys turned the indexed part-select write ``row[4*sr_mb_x[4:0] +: 4] <= ...`` into a mask
and a part-select of the 4-bit data at a negative offset, which Verilator reads as zero.

Commit aa28e3f writes the nibble through a loop over the 32 columns, which reads the same in every tool.
The next run passed every bench run on Yosys's reading and drew its mutants: 21 of 30 caught over all
modules (bar 26) and the control-logic bar met. The survivors are in the mutant record.
