r09: slew repair after hold repair
==================================

The whole sign-off of r08 left one pin over the 0.75 ns slew limit at the
slow corner: ``u_coarse_map_1.u_macro/addr0[0]`` at 0.81 ns, on a net that
hold repair at global route had given a ``clkbuf_1`` after the stage's last
slew repair. We tried a second slew repair (``repair_design`` with the same
30% margin) right after ``repair_timing -setup -hold`` in the global-route
stage, rebuilt the layout and ran the slack and electrical groups.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 159 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer3352/A 0.8779 ns (at most 0.75)
   figures: period_ns=9.4339 setup_slack_ns=0.084264 hold_slack_ns=0.094267

The SRAM pin was cleared, but another net went over. ``net3353`` carries
bit 16 of the coarse power unit's write data from an ``inv_8`` at
(2168, 1183) um to both coarse map SRAMs' ``din0`` and the peak tracker,
about 120 by 416 um of routing around the map column. The router's
estimate at global route kept it inside the limit; the detailed route and
the sign-off extraction did not. Both results are one pin over, so the
change was not kept, and the committed flow is the one of r08.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - pins over the slew limit (ss, each mode)
     - 1 (SRAM ``addr0[0]``, 0.81 ns)
     - 1 (write-data inverter, 0.88 ns)
   * - setup slack, ns
     - +0.085
     - +0.084
   * - hold slack, ns
     - +0.099
     - +0.094

The next fix is a repair of slew on the routed layout with extracted
parasitics, followed by an incremental route, as a scripted stage; a split
of the write data to the two banks near each SRAM would also shorten the
net. Neither was run.
