r26: revision B with the fold's compares side by side
=====================================================

Three changes went into this run of ``make signoff-revb`` on the base of
r23, built from the sources of commit 5500ae9:

- New registers are created with escaped brackets, as the base names its
  registers. In r25 sign-off's SPEF missed their pins, so parasitics,
  power and IR stopped.
- The fold's take decision compares the three cases (earlier, later and
  equal delay) side by side and lets the delay order pick one at the
  end. In r25 the delay compare chose the operands of one shared compare,
  and its fan-out to 68 multiplexers sat on the critical path.
- Revision B is synthesized with 0.5 ns more setup uncertainty on ``clk``
  than the constraints give, the loss that placing the patch among locked
  cells and routing it round the base's wires showed in r24 and r25.

A trial on the tracker alone gave 2,510 cells for the new fold against
2,530 for the old one, both meeting 9.43 ns and 8.0 ns by synthesis's
estimate. The tighter whole-design synthesis grew from 60,463 to 62,500
cells, but only cones whose function differs from the base go into the
patch, and the patch fell.

.. list-table::
   :header-rows: 1

   * - figure
     - r25
     - r26
   * - patch cells (gates)
     - 1,226 (1,052)
     - 1,033 (859)
   * - repair cells, first stage and post-route stage
     - 295 and 79
     - 200 and 65
   * - cells added, sign-off's goal
     - 1,600, 2.23%
     - 1,298, 1.81%
   * - setup at ss after the first stage, router's extraction
     - -0.449 ns
     - -0.388 ns
   * - setup at ss, sign-off
     - -0.408 ns, 161 endpoints
     - -0.061 ns, 3 endpoints
   * - clock slew at tt, sign-off
     - 196 ps, 51 pins
     - 234.5 ps, 148 pins
   * - parasitics, power, IR
     - stopped
     - pass (188.8 mW, 0.62%)

.. code-block:: text

   OPEN  slack  fail setup/func/ss_100C_1v60: -0.061011 ns (at least 0),
         u_sequencer.coarse_margin[1]$_DFFE_PP_/Q to u_peak_tracker.row_threshold[0][21]$_DFFE_PP_/D;
         3 of 25307 endpoints miss
   OPEN  clocks fail slew/func/tt_025C_1v80: 234.52 ps (at most 150),
         u_sequencer.coarse_margin[0]$_DFFE_PP_/CLK; 148 of 12366 pins over
   PASS  goals  eco_cell_change_pct 1.812 (at most 2)

Every other group passed: equivalence, frozen, bench (15 of 15), DRC,
LVS, antenna, routing and gatesim among them. The rest of the failures
were pending rows that no longer fail.

Diagnosis. The post-route stage sized the 28 failing endpoints to
0.000 ns on sign-off's parasitics, and rerouting its changed nets then
lost 0.08 ns (router's extraction). The next run repairs with 0.1 ns of
margin there.

The clock slew comes from the leaves that took four new registers each.
We extracted the slew of every leaf at tt from sign-off's SPEF and at ss
from placement estimates. The worst leaf went from 151 ps (ss estimate,
base) to 320 ps with its four new registers, and 234.5 ps at tt. Those
registers sit beside their partners, which lie on other leaves that had
no room left under the limit of four, so they reached far for a leaf. The
next run lets a leaf take up to eight new registers, so that most join
their partner's leaf, and passes a register on to another leaf where the
estimated slew passes 0.2 ns.

The own checks of revision B did not run on this layout: the flow's ECO
script was edited while they ran, so their make rules tried to rebuild
the ECO stage and stopped. ``signoff run --release`` was not run.
