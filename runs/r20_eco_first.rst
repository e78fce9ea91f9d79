r20: first revision-B ECO on the routed base
============================================

These runs took the revision-B RTL (the base RTL with ``eco/rtl.patch``)
through ``flow/eco.tcl`` on a frozen copy of the routed base (its
``11_finish.odb``, 72,639 placed cells without taps and fill). The layout
reaches a routed DEF and a GDS, but it is not usable yet: setup fails by
10.6 ns and the cell change is 3.48%, against 2%.

Finding the change
------------------

A structural comparison of the two synthesized netlists (cones hashed
down to registers, ports and macro outputs, buffers and inverter pairs
taken out) marked 8,825 of 25,628 register inputs as changed. Synthesis
maps the whole design anew after any edit of the text, so the structure of
unchanged cones differs too. The points are therefore compared by
function, with the equivalence checker and registers paired by name
(``tools/eco_points.tcl``). It reports at most 250 differing points a run,
so each point found is held in both copies and the check runs again.
Three rounds found the 378 points that differ, 174 of them on new
registers:

.. code-block:: text

   eco points: round 1, 209 of 378 points differ
   eco points: round 2, 169 of 169 points differ
   eco points: copies equal after round 3, 378 points differ

The changed inputs of base registers are ``u_peak_tracker.row_sum``,
``row_delay``, ``row_upper``, ``result_*``, three bits of
``u_regfile.ahb_hrdata`` and ``u_regfile.pending``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells added before repair
     - result
   * - a
     - whole revision-B cones copied, new cells at the mean of their pins
     - 1,836 (1,662 gates, 174 flops)
     - legalizer moved 1,143 cells over 12 rows; incremental route left
       56,404 router violations; scan chain 21 at 662 flops, over the
       620 of the scan settings
   * - b
     - spreading by bin density (0.8, then 0.65), chains kept under 620
     - 1,836
     - 34,142 router violations left, all around the tracker
   * - c
     - reuse of base nets with the same function, new drivers on single
       base nets, patch proved against revision B; whole signal route
     - 1,555 (1,381 gates, 174 flops)
     - global route stopped on the channel between ``u_coarse_map_1`` and
       ``u_fine_map_0`` (1,378 nets across 1,289 tracks)
   * - d
     - no new cells in macro channels; repair of slew, load, setup and
       hold on the patch's nets only
     - 1,555 and 1,801 from repair
     - setup +0.144 ns by the placement estimate, global route congested
   * - e
     - repair of slew, load and hold only; global route allowed to go on
       with congestion
     - 1,555 and 816 from repair
     - routed, see below

Run e
-----

.. code-block:: text

   eco: 1555 cells added, 387 removed
   eco: route pass 1, 0 violations

Repair added 811 buffers and 5 hold buffers, antenna repair 153 diodes,
and the router ended with no violation and no antenna fault. Setup was
-5.924 ns at placement and -10.634 ns (TNS -2,467 ns) with the router's
extraction at ss, hold +0.007 ns (lines in the tools' log excerpts, r20).

.. list-table::
   :header-rows: 1

   * - figure
     - ``scripts/eco_cells.tcl``
     - sign-off ``frozen``
   * - cells added
     - 2,531
     - 2,451
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells removed
     - 387
     - 387
   * - added and moved, share of 72,639
     - 3.48% (FAIL, limit 2.0%)
     - 3.37%
   * - nets rerouted
     - -
     - 35,484

The two counts of added cells differ by the 80 new antenna diodes, which
our script counts and sign-off does not. Sign-off's ``frozen`` group
(``--only frozen``) passed outline, pins, pin order and, with the 174 new
registers under ``except``, the clock tree; placement failed only on the
387 removed cells of the replaced logic. The scan chains hold the 174 new
flops in chains 16 to 21, the longest at 589 flops. A GDS was written
(544 cells).

What failed, and why
--------------------

* Setup. The patch copies revision-B logic that synthesis sized for short
  wires and left its fan-out to the layout. Spread over the corner
  between the tracker and the map SRAMs, it needs either the 1,801 cells
  of a full repair, which the routing there cannot take, or it misses by
  10.6 ns. The worst path runs from ``u_peak_tracker.row_threshold`` through
  the row compare into ``row_threshold[1][33]``.
* Cell count. 1,555 cells before repair is already 2.14% of the base. A
  lower bound for this RTL change is about 1,100 cells: 174 flops, the
  hold multiplexers of the 170 threshold flops, the threshold adder, the
  row compare and the two fold compares with their 34-bit selects.
  Only 2 to 5 base nets took a new driver; most row registers of the base
  are held by several enable nets that no single new driver mends.
* Clock leaves. The nearest-register rule put 55 new flops on
  ``clknet_leaf_101_clk`` (65 sinks, slew 1.06 ns). The stage now gives a
  leaf at most two new registers (``eco(leaf_extra)``); that change has
  not run yet.
* Sampled reuse. Random samples took some address decodes of
  ``u_regfile.ahb_hrdata`` for base nets that differ only at the new
  MARGIN address. The proof caught every such case; two points still
  differed after the counter-examples were fed back, and are built from
  their whole cones (``plain.txt``).

Not run: sign-off's ``equiv`` (started, see the ECO document), slack and
electrical groups, the scan shift and reset simulations on the revision-B
netlist, and the hand-off views. The make rule ``equivalence`` against
the revision-B RTL ended INCONCLUSIVE after 10.6 minutes (no register
relation found; it asks for the reset to be named).
