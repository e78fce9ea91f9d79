r20: revision-B ECO from the layout's netlist, proved equivalent
================================================================

Sign-off's ``equiv`` on the first ECO layout (r20 e, ``r20_eco_first``)
failed on 96 registers:

.. code-block:: text

   fail registers: 96 of 12366 registers' next states differ from the synthesised netlist:
   u_peak_tracker.result_delay[0], ... and 91 more

Those were every ``result_*`` register and 20 of the 33 bits of
``row_sum[0]``, all behind base nets that the patch had reused or given a
new driver. The patch had been computed on the synthesized base netlist
and applied by net name to the layout. Repair in the base flow clones
gates and rebuilds cones, so a net of that name can compute something
else in the layout, and a clone kept part of the old loads on the old
function (the 20 of 33 bits). The patch is now computed on the layout's
own netlist (``ddmc.v`` of the base), and the patched layout netlist is
proved against the revision-B netlist, scan_en held low and the scan
outputs aside, before the layout stage runs:

.. code-block:: text

   patch round 1: ... 6 base nets driven anew, 174 new registers, 1165 gates ...; 4 points differ from revision B
   patch round 2: ... 1165 gates ...; 2 points differ from revision B
   patch round 3: ... 1173 gates ...; 2 points differ from revision B
   patch round 4: ... 4 base nets driven anew, 174 new registers, 1269 gates ...; 0 points differ from revision B

This run went through make (``revb-layout``, ``revb-gds``) on the base
that ``make`` had built in ``build/flow`` (``12_post_route.odb``, 71,804
placed cells without taps and fill), with new registers limited to two a
clock leaf.

.. code-block:: text

   eco: 1443 cells added, 468 removed
   eco: route pass 1, 0 violations
   gds: .../ddmc.gds, 562 cells

Repair added 701 buffers, and the router ended with no violation and no
antenna fault. Setup was -13.296 ns (TNS -3,878 ns) with the router's
extraction at ss, hold +0.083 ns (lines in the tools' log excerpts, r20).

.. list-table::
   :header-rows: 1

   * - check or figure
     - r20 e (synthesized base)
     - this run (layout netlist)
   * - sign-off ``equiv``
     - FAIL, 96 registers
     - PASS, 6 of 6 items
   * - sign-off ``frozen``
     - placement fails on 387 removed cells
     - placement fails on 468 removed cells; clock tree, outline, pins and
       pin order pass
   * - cells added (sign-off / ``scripts/eco_cells.tcl``)
     - 2,451 / 2,531
     - 2,188 / 2,247
   * - cells moved, resized
     - 0, 0
     - 0, 0
   * - added and moved, of the base's placed cells
     - 3.37% of 72,639
     - 3.05% of 71,804 (3.13% by our script); limit 2%
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - setup / hold at ss (router extraction)
     - -10.634 / +0.007 ns
     - -13.296 / +0.083 ns
   * - scan shift on the revision-B netlist
     - not run
     - PASS, 24 chains, 1,194 cycles
   * - four-state reset check on the netlist
     - not run
     - PASS, 828 cycles

``make test-revb-cells`` moved every 40th cell of the ECO's DEF by one site
and saw the count fail with 1,784 moved cells.

Still failing: setup by 13.3 ns, and the cell change at 3.05% against 2%.
The patch alone is 1,443 cells (2.01%), and repair of slew and load adds
701 buffers to it; setup repair was not run, since in r20 d it added
1,801 cells and left the routing congested. Sign-off's ``frozen``
placement item fails on the 468 removed cells, which the configuration
does not list. Not run: sign-off's slack, electrical, routing, antenna,
DRC and LVS groups, the clock report and the hand-off views of revision B.
