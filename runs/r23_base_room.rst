r23: base re-spun with room for the ECO and kept take nets
==========================================================

The ECO of r20 to r22 could not close on the base of r13, because that
base kept no free area around the peak tracker, which the plan asked for,
and because synthesis had merged the tracker's take decisions into the
register enables, so the patch had to copy every changed register's
whole cone (1,443 cells, 2.01% of the base on its own). We therefore
changed the base, before running the ECO again, in two ways.

* The registers of ``u_peak_tracker`` and ``u_regfile``, and the gates
  that drive or load them on nets of up to 32 pins, keep free sites on
  each side through every legalization of the base (``set_padding`` in
  ``flow/common.tcl``, ``place(eco_room)``: 8 and 2 sites in the tracker,
  4 and 1 in the register file). Gates are found by connectivity in each
  stage, since synthesis gives them no module name.
* ``row_take``, ``fold_take``, ``fold_sum`` and ``fold_delay`` carry
  ``(* keep *)``, so the routed base has nets that the ECO can drive anew
  or reuse.

The die, the outline, the floorplan and every other setting stayed as in
r13.

.. list-table::
   :header-rows: 1

   * - figure
     - r13 base
     - take nets kept
     - take and fold nets kept (3e157ff)
   * - synthesized cells (sign-off's count)
     - 60,468
     - 59,701
     - 60,073
   * - cells padded for the ECO
     - none
     - 757 registers, 2,037 to 2,496 gates
     - 757 registers, 1,986 to 2,422 gates
   * - tracker area, 20 um bins, median occupancy
     - 53%
     - 39%
     - 37%
   * - free area below 70% in the tracker's box
     - 19,181 um2
     - 28,967 um2
     - 31,819 um2
   * - sign-off setup at ss
     - +0.396 ns
     - +0.692 ns
     - +0.298 ns
   * - sign-off hold at ff
     - +0.100 ns
     - +0.082 ns
     - +0.138 ns
   * - sign-off verdict
     - SIGNOFF PASS
     - all passed but ``record``
     - all passed but ``record``

Both re-spun bases passed 29 checks with 4 not applicable, and failed only
``record``, since their figures moved. The figures of the second were
recorded with ``signoff run --only size,placement,power,slack,exceptions
--record``. The worst setup path of each base stays outside the tracker.

Note that synthesis reacts to the keep attributes far beyond the tracker:
the first netlist had 767 cells fewer than r13 and the second 395 fewer,
so the starting utilization moved from 57.98% to about 57.9%. The kept
nets themselves cost no cell.

Not run here: the own checks and a clean-checkout ``make signoff`` of this
base. Those follow in the whole run of both revisions.
