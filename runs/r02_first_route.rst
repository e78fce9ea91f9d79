r02: first route and sign-off of timing
=======================================

With the placement of r01, the flow ran on through the clock tree, global
and detailed routing, antenna repair and fillers, and the GDS was merged.
Global routing had no overflow (153 gcell edges over the adjusted capacity,
all with free tracks, at the mouths of the map channel), and the router
finished with 0 violations. Sign-off's timing, clock and electrical checks
were then run on the routed DEF.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   16 of 19 items passed
         fail slew/func/ss_100C_1v60: 52 pins over; worst _049975_/C 1.037 ns (at most 0.75)
         fail port_buffers: 9 ports meet logic with no buffer or pad between: ahb_hready, ahb_hsel, ...

Two causes. First, global placement's own repair had removed the input
buffers of nine AHB ports, and nothing put them back. Second, the router's
slew estimates at placement were below the extracted ones, so nets repaired
just to 0.75 ns came out over it. The fix was ``buffer_ports`` before the
first repair and a 25% slew margin in every ``repair_design``.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03 (ports buffered, margin)
   * - setup slack, sign-off (ss, func)
     - +0.627 ns
     - +0.400 ns
   * - hold slack, sign-off (ff)
     - +0.037 ns
     - +0.109 ns
   * - slew violations at ss
     - 52
     - 81
   * - ports without a buffer
     - 9
     - 0

Equivalence of the routed netlist with the RTL (scan_en held at 0, scan
outputs left out) passed. Not run: drc, lvs, power and IR drop, which need
the bench's workload and the integrator's design description.
