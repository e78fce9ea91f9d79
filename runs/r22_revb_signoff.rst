r22: whole sign-off of revision B on the frozen base
====================================================

``make signoff-revb`` (commit 69922c3) ran the ECO stage through make on
the base signed off in r13: the patch proved against the revision-B
netlist in four rounds (1,269 gates and 174 registers), the layout stage
with the r21 settings (new registers beside their partners, leaves of up
to 22 sinks, repair by sizing and pin swaps only), two detailed route
passes to 0 router violations, fill and GDS. The whole sign-off of
``signoff/ddmc_revb.toml`` followed.

.. code-block:: text

   eco: 1443 cells added, 468 removed
   eco: new cells to their loads, 3200: mean 120.0 um, 90% 268.2 um, max 461.7 um
   eco: route pass 2, 0 violations
   SIGNOFF FAIL ddmc_revb (not signed off): 23 passed; failed: power, ir,
       parasitics, slack, clocks, electrical, goals, record

The router's own extraction read -9.569 ns of setup and +0.011 ns of hold
at the end of the stage.

Passed: lock, design, size, structure, bench (15 of 15 runs, the
revision-A runs at ``K = 0`` among them, handoff 7 cycles), crossings,
equiv, antenna, frozen (clock tree, placement, outline, pins and pin order
with the 174 new registers and 468 removed cells excepted), placement,
coverage (97.7% of lines, 94.7% of branches), grid, corners, exceptions,
constrained, sdc, macros, rtl, lvs, routing, gatesim, mutants (28 of 30 and
19 of 20) and drc.

.. list-table::
   :header-rows: 1

   * - failed item
     - figure
     - cause
   * - setup at ss and tt
     - -10.883 ns and -1.040 ns
     - the patch's gates lie a mean 120 um from their loads, because the
       tracker's corner of the base has no free area
   * - slew and capacitance, every corner and mode
     - 1,330 pins over at ss, worst 4.17 ns
     - the same long nets, repaired with the base held
   * - parasitics
     - 588 nets without full parasitics
     - clock leaves that took new registers are rebuilt, and their routes
       are not whole
   * - clock port skew, clock slew at tt
     - 0.579 ns (0.5), 181 ps (150)
     - leaves that took up to 14 new registers
   * - cell change goal
     - 3.12% (2%)
     - the patch alone is 2.01% of the base
   * - power, IR drop
     - not run
     - new nets named after their registers do not match sign-off's SPEF
   * - record
     - no row
     - no figures recorded for a failing layout

Every failed item stands in ``signoff/pending``. Revision B is not signed
off. Two placement methods in seven runs have not closed setup or the 2%
limit: r20 placed the patch's cells at the mean of their pins with the new
registers spread over many clock leaves (five runs), and r21 put every
new register beside its partner and tried full setup repair, repair
without buffering and repair by sizing only (four runs, the last of which
is this layout). The cause common to them is that the base left no free
area around the peak tracker, which the plan asked for. The next attempt
needs a base with that area kept, or a smaller hand-mapped patch. Neither
was tried, since the first changes the frozen base and the second the
patch's method.

Own checks on the revision-B layout
-----------------------------------

``make revb-own-checks`` ran after the sign-off on the same layout. The
recursive make of the target that ran inside ``make signoff-revb`` began to
rebuild the ECO patch in the working tree and was stopped, so the checks
were run again with the built files marked as up to date.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain, the 174 spliced flops included
     - pass, 24 chains, 1,270 cycles at 25 MHz
   * - four-state reset check of the routed netlist
     - pass, no control output unknown in 828 cycles
   * - clock report, 12,304 ``clk`` registers
     - ran; insertion 4.19 ns at ss with registers from 3.96 to 4.93 ns
       (0.97 ns of skew, against 0.23 ns in the base), 1.53 ns at ff
   * - bench figures (pass, block, handoff)
     - pass, 16,432, 65,731 and 7 cycles
   * - utilization, starting figure of the revision-B netlist
     - fail, 58.08% against 58.0% (62.05% as routed)
   * - cells added and moved against the base (own count, diodes
       included)
     - fail, 2,338 added, 0 moved, 3.26% against 2.0%
   * - the same count on a copy with every 40th cell moved
     - pass (the count fails there, as it must)

The starting utilization is the revision-B synthesized netlist over the
fixed core; the outline stays as frozen, so the figure only shows that the
added logic takes the block just past the starting target.
