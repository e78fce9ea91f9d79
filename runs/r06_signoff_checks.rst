r06: sign-off checks on the routed layout
=========================================

The layout of r06 (flow b90ad35, RTL e2c2b51) was taken through the
sign-off command group by group, since no bench-level run of the whole
command had been made yet. Every group that was run passed.

.. list-table::
   :header-rows: 1

   * - groups
     - result
     - figures
   * - ``--early`` on the placed DEF
     - PARTIAL, lock, sdc, constrained, exceptions and placement passed
     - 51,362 timed endpoints, 10 exceptions
   * - slack, electrical, clocks
     - passed (48, 19 and 16 items)
     - setup +0.713 ns, hold +0.091 ns, clock latency 4.72 ns, skew
       0.35 ns, port skew 0.18 ns
   * - crossings (on r05)
     - passed (6 items)
     - 
   * - placement, grid, macros, antenna, routing
     - passed
     - wire 2.70 m, every SRAM supply pin on the grid
   * - drc, lvs
     - passed (3 and 11 items), 18 minutes
     - SRAMs taken as the kit's black boxes; density not checked
   * - power, ir
     - passed
     - 186.3 mW on the workload (131.5 mW of it the SRAMs' own 8 mW
       estimates), drop 0.44% on VDD and 0.45% on VSS against 2.5%

.. code-block:: text

   ir drop/VDD 0.441 % (at most 2.5), 7.94 mV at u_sample_ram_5.u_macro (1822.75, 254.83)
   ir drop/VSS 0.45094 % (at most 2.5), 8.12 mV at u_sample_ram_4.u_macro (1792.39, 1710.73)

The drop is low because the grid is fed at both ends of all 72 met5
straps; if the chip's rails reach the block on fewer straps, the feed
points in the sign-off configuration must follow them. Power and drop rest
on the SRAMs' typical-only views and are estimates.

Not run on this layout: equiv, rtl, gatesim, structure and the bench
groups, so there is no verdict of the whole command yet. Equivalence of the
routed netlist with the RTL was proved by the project's own equivalence
target instead (scan_en held at 0, scan outputs left out).
