r43: power trials for release 1.2 (sizing, register gates, clock tree)
======================================================================

Each measure was tried on release 1.1's floorplan before the respin was
committed, and judged on sign-off's power check of the routed trial
(``signoff run --only power``), the power table (``make power-table``),
the own clock report and the layout stage logs. Release 1.1's base (r41)
is the reference: 59.66 mW of cell power, 191.2 mW in all.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what changed against release 1.1
     - where
   * - sizing
     - the sizing stage before detailed routing (``9_size_down``), release
       1.1's RTL and tree
     - flow of commit 1ae9855, RTL 2368751
   * - gating
     - the gated RTL (register gates outside and inside the arrays, SRAM
       port gates), release 1.1's tree script, sizing stage
     - RTL of merge 60583ac, flow 80b9b91
   * - tree
     - the tree built for power on release 1.1's placement, byte for byte,
       release 1.1's RTL, no sizing
     - flow of commit a3171c5 (four earlier and later variants were built
       too, below)
   * - together
     - gated RTL, tree built for power, sizing
     - merge f9dd2a2

Cell power by class (mW)
------------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - gating
     - together
   * - flip-flops behind a gate
     - 17.14
     - 15.89
     - 15.91
   * - flip-flops on the ungated clocks
     - 10.54
     - 4.31
     - 4.30
   * - clock buffers
     - 21.50
     - 14.83
     - 12.50
   * - clock gates
     - 0.04
     - 0.20
     - 0.22
   * - combinational
     - 9.89
     - 9.73
     - 9.79
   * - spare cells
     - 0.55
     - 0.47
     - 0.47
   * - cells in all
     - 59.66
     - 45.43
     - 43.20
   * - SRAMs by their Liberty (estimate)
     - 51.54
     - 0.38
     - 0.38
   * - ``power_mw``
     - 191.20
     - 125.81
     - 123.57

The flip-flops outside the arrays fell from 10.26 to 4.03 mW, and those
inside them from 17.36 to 16.04 mW, since the once-a-pass registers now
clock about 50 times a block rather than 66,000 times. The spare stage
made 47 clusters (658 cells) on the gated netlist, against 55 (770) on
release 1.1's, because its grid counts the cells of each region.

The sizing trial took cell power from 59.66 to 59.53 mW (combinational
9.89 to 9.74 mW) and 4,600 um2 of cell area, with post-route setup at
+0.289 ns. Its power run was made on the stage's first form, which also
grew two spare flops (the spare check caught it, and the stage now holds
the spares); the two flops change nothing that the table shows.

The tree trial, on release 1.1's exact placement, took clock power from
21.53 to 15.90 mW and cell power to 54.12 mW (185.65 mW in all), with
insertion 3.481 ns and port-register skew 0.264 ns at ss. Its variants:

.. list-table::
   :header-rows: 1

   * - build
     - flow
     - insertion, skew at ss (ns)
     - setup, hold after global route (ns)
     - clock power (mW)
   * - tree 1
     - d8ea5e8, no balancing within branches
     - 3.449, 0.441
     - +0.640, +0.099
     - 15.17
   * - tree 2
     - f0dcf14
     - 3.482, 0.241
     - +0.667, +0.091
     - 15.72
   * - tree 4
     - a3171c5
     - 3.481, 0.264
     - +0.739, +0.094
     - 15.90
   * - tree 5
     - a3171c5 with leaves resized to 0.21 ns
     - 3.468, 0.243
     - +0.369, +0.094
     - 16.06

Tree 1 left small and large leaves up to 0.17 ns apart, because the tree
builder balances the leaves' inputs and not the time through each leaf;
the balancing within each branch (tree 2 on) cost about 0.55 mW and cut
the port-register skew from 0.441 to 0.241 ns. Tree 5 sped up the gated
branches' leaves with nothing to rebalance them and lost setup, so it was
not kept.

What the trials show
--------------------

The gated RTL with release 1.1's tree script, which moves every clock gate
to the trunk's end, gave a clock insertion of 4.84 ns and 1.90 ns of skew
at the port registers, with post-route setup at -0.111 ns. That tree
cannot take register gates. With the tree built for power the same RTL
met setup (+0.829 ns) and hold (+0.098 ns) in sign-off's ``slack``, at
43.20 mW of cell power, under the 44.8 mW target. It failed ``electrical``
(56 clock pins over 0.75 ns at ss, the leaves behind register gates whose
banks span an array, such as the fine array's pass gate) and ``clocks`` (9
clock pins over 150 ps at tt), and missed the aims with 3.803 ns of
insertion and 0.321 ns of port-register skew. The tree is being finished
on that netlist.

Register gates outside the arrays saved 6.2 mW in their flip-flops, and
with their clock pins off the ungated tree about 6.7 mW in the tree. The
gates inside the arrays saved 1.3 mW, the tree built for power 2.3 mW more
on the gated netlist (5.6 mW on release 1.1's), and sizing 0.1 to 0.2 mW.
The specification's split is corrected to these figures.

Revision B's ECO was tried on the gating trial's base. Its patch did not
prove equal to revision B after five rounds (one point, the D input of
``u_regfile.ahb_hrdata[0]``), so that trial made no layout.
