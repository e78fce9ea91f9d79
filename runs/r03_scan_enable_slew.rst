r03 and r04: slews on the scan enable network
=============================================

r03 buffered every port and kept a 25% slew margin, but sign-off then found
81 pins over the 0.75 ns limit, all on the ``scan_en`` network: the clock
gates' SCE pins, the SRAM chip-select gating and the scan flops' SCE pins.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 81 pins over; worst u_fine_power.u_clock_gate.u_gate/SCE 1.398 ns (at most 0.75)

Both modes hold ``scan_en`` by case analysis (0 in func, 1 in shift), so
the router's timer saw those nets as constant and gave them no slew, and
repair left them alone. Sign-off holds every net to its limits whatever the
case analysis. The fix (r04) lets ``scan_en`` free for each
``repair_design`` and holds it low again after it, in the procedure
``repair_nets`` of ``flow/common.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - slew violations at ss
     - 81
     - 0
   * - electrical check
     - FAIL (16 of 19)
     - PASS (19 of 19)
   * - setup slack, sign-off (ss, func)
     - +0.400 ns
     - +0.435 ns
   * - hold slack, sign-off (ff)
     - +0.109 ns
     - +0.110 ns
   * - clock latency / skew / port skew
     - 6.00 / 0.43 / 0.25 ns
     - 6.27 / 0.36 / 0.21 ns
   * - router violations, overflow
     - 0, 0
     - 0, 0

The flow is repeatable: a rebuild from an empty folder gave a final DEF
byte for byte equal to this run's. What stays open: the clock latency of
over 6 ns (longer than the period) costs OCV on every path and should come
down with a tree rooted nearer the centre; drc, lvs, power and IR drop were
not run.

The picture ``r04_routed.png`` is this run's routed layout without the
supply nets, made by ``make picture PICTURE_STAGE=11_finish``.
