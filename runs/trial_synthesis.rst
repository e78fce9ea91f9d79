Trial synthesis and the choice of LAG_COLUMNS
=============================================

The first synthesis of the whole design at L = 10 gave 52,339 cells, 10 of
them macros, with 11,184 registers (slow corner, both SRAM views, 9.43 ns
and 61.09 ns clocks, register names kept). The arrays dominate: the coarse
array alone was 13,926 cells and the fine array 25,767 at L = 10, and 15,804
and 29,194 at L = 12 when synthesized on their own.

The same run at L = 12 gave 58,602 cells, 12,191 of them registers, and
3.034 mm2 of area with the macros (about 0.56 mm2 of standard cells).

.. list-table::
   :header-rows: 1

   * - L
     - cells after synthesis
     - registers
     - area, mm2, with macros
   * - 10
     - 52,339
     - 11,184
     - 2.977
   * - 12
     - 58,602
     - 12,191
     - 3.034

Scan swaps flip-flops without adding cells, and timing repair and the clock
tree typically add 10 to 25% after synthesis, so even L = 12 is expected to
place well under the 85,000 cells that the requirements estimate. L = 12 is
the top of the accepted range and comes nearest, so it is the design's
size. Nothing was added to reach a size. At L = 12 ``pass_cycles`` is
16,432, exactly the limit, and ``block_cycles`` 65,731.

Both runs used the synthesis script in tools/ with the ideal-clock slack
(worst -2.51 ns at L = 12, on the accumulator broadcast in the coarse
array) read only as a pointer to the long paths; placement decides.
