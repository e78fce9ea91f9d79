r01: first placement of the full design
=======================================

The RTL of commit e2c2b51 (``LAG_COLUMNS`` = 12) synthesized to 59,803
cells, 571,708 um2 of cells and 2,470,081 um2 of SRAMs. At 58% starting
utilization that gave a core of 5.24 mm2. With the plan's channels (40 to
110 um) the core was 2,849 um wide and the die's aspect ratio 1.54, over the
limit of 1.4, because the cells came out at 0.57 mm2 and not the 0.94 mm2
of the plan. Each channel was cut to what its pins need (25 um between
SRAMs, 55 um for the AHB pins, a 45 um east strip), which gave a die of
2724.6 x 1961.1 um, aspect 1.389 (see the floorplan description).

The flow then ran to detailed placement: grid, taps, scan swap (12,185
flops; the six synchronizer stages kept), global placement, stitching into
24 chains (70 flops on ``smp_clk``, 526 to 527 on each ``clk`` chain) and
legalization. At placement, with scan flops, clock gates, ideal clocks, 5%
derates and 0.2831 ns of uncertainty at ss_100C_1v60, no path fails. The
closest ones are all in the fine array's Farrow interpolators:

.. code-block:: text

   u_fine_array.g_lag[8].u_farrow.second_sum[10]/D   8.671  8.505  0.166 (MET)
   u_fine_array.g_lag[8].u_farrow.second_sum[12]/D   8.666  8.444  0.222 (MET)
   u_fine_array.g_lag[1].u_farrow.replica[7]/D       8.690  8.419  0.271 (MET)
   u_fine_array.g_row[2].g_column[5].u_cell.accumulator_i[24]/D  0.497 (MET)

The worst path starts at ``first_top`` and ends at ``second_sum`` of
``ddmc_farrow``: the sum ``first_top * 32 + first_low``, shifted by 7 and
added to ``linear_term``, is mapped to a ripple of five full adders
(sky130_fd_sc_hd__fa_1, 0.9 ns each at the slow corner) plus the
sdfxtp setup of 0.48 ns. It has 0.17 ns to spare, so it is the first path
to watch if the Farrow's widths grow.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at placement (estimate, slow)
     - +0.169 ns / 0
   * - hold at placement (estimate, fast)
     - +0.110 ns
   * - target at placement
     - no worse than -0.47 ns
   * - ``signoff run --early`` on the placed DEF
     - PARTIAL, lock, placement (taps), sdc, constrained and exceptions
       passed

Not checked here: the early run read a design description written for the
trial (the project's own ``design.json`` did not exist yet), and the
placement figures are the router's estimates, not sign-off's.
