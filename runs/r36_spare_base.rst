r36: the base respun with spare cells
=====================================

The base was rebuilt from synthesis with the revision byte taken from
eight kept tie cells and with the spare stage after the first global
placement (``make gds``, then ``signoff run signoff/ddmc.toml`` and ``make
own-checks``, at the commits of 40ae346 and d74ba22 with the flow of
03f913f). The layout took 7 minutes to GDS, sign-off 32 minutes.

The spare stage placed 55 clusters, 42 on the 200 um grid, 8 over the
register file and 5 over the peak tracker: 660 gates and 110 flops, 770
cells or 1.06% of the placed cells. The floorplan check, with its new
spare items, passed, and failed as it should on its fault case (a spare
removed, another untied). The chains hold the 110 spare flops, so the
``clk`` chains grew from 526-527 to 531-532 flops.

Sign-off passed every check but ``record``, whose recorded power and wire
length come from release 1.0:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  record       17 of 19 items passed
           fail power_mw: 191.2, recorded as 187.35 (within 3.75)
           fail wire_length_um: 2.7794e+06, recorded as 2.7143e+06 (within 5.43e+04)
   SIGNOFF FAIL ddmc (not signed off): 29 passed; failed: record

Own checks: 12 of 12 passed (scan shift through 24 chains in 1,128
cycles, the four-state reset check, utilization, the clock report, the
figures, and the new spare check with its fault case).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r34)
     - respun (r36)
   * - setup at ss, worst slack
     - +0.298 ns
     - +0.325 ns
   * - hold, worst slack
     - +0.138 ns
     - +0.115 ns
   * - ``clk`` insertion at ss, registers' mean
     - 3.95 ns
     - 4.56 ns
   * - ``clk`` skew at the port registers
     - 0.308 ns
     - 0.308 ns
   * - cells synthesized / placed
     - 60,073 / 71,634
     - 59,962 / 72,838
   * - starting utilization, without / with spares
     - 57.93% / none
     - 57.91% / 58.07%
   * - power on the workload
     - 187.3 mW
     - 191.2 mW
   * - static IR drop
     - 0.62%
     - 0.62%
   * - scan chains (chain 0, chains 1 to 23)
     - 70, 526 to 527
     - 70, 531 to 532
   * - wire length
     - 2.714 m
     - 2.779 m

The margin lost is in the clock. The 110 spare flops join the ungated
branch of the tree, which the tree stage cuts by halves into regions of
at most 1,200 sinks and 2,500 um of span. With them the branch fell into
5 regions where it had fallen into 6, and one of them, wide enough to
reach from the west ports into the arrays, arrived 0.5 ns after the others
before balancing. The tree is balanced to its latest branch, so every
register's insertion rose by 0.6 ns. Setup at the base is not hurt, since
launch and capture move together, but the longer clock paths carry more
on-chip variation into revision B's tracker paths (r38). The power rose
by the spare flops' clock pins and the longer tree.

The same commit rebuilt twice gave the same DEF (sha256 125be41f...), once
after a merge had touched the flow's common script.
