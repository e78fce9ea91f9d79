r07: feed points of the power grid
==================================

The sign-off configuration fed the grid at both ends of every met5 strap,
144 points a net. That is a grid fed over all its top straps, and its drop
of 0.44% in r06 showed little about the grid itself. The feed now follows
a model of the chip's rails (see the floorplan description, Feed points):
met5 rails at four times the block's pitch, landing on every fourth strap
of each net at the west and east edges, 36 points a net.

The grid script writes these points for the die that it builds, and the
sign-off configuration includes a committed copy that make holds equal to
it. The layout was rebuilt at the same time for the RTL of 59d17a4 (one
more toggle stage in the buffer manager), which added 675 cells and one
row to the die (2724.6 x 1963.8 um).

.. code-block:: text

   grid: VDD fed at both ends of 18 of its 72 met5 straps
   grid: VSS fed at both ends of 18 of its 71 met5 straps
   PASS  ir           2 of 2 items passed, 393 s
           note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 36 points of power.sources
   drop/VDD  0.60389 % (at most 2.5), 10.9 mV at u_sample_ram_4.u_macro (1792.39, 1710.73)
   drop/VSS  0.61689 % (at most 2.5), 11.1 mV at u_sample_ram_2.u_macro (1084.45, 1710.73)

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (every strap fed)
     - r07 (every fourth strap)
   * - feed points a net
     - 144 (VDD), 142 (VSS)
     - 36, 36
   * - power on the workload
     - 186.3 mW
     - 184.4 mW
   * - drop, VDD
     - 0.44%, 7.9 mV
     - 0.60%, 10.9 mV
   * - drop, VSS
     - 0.45%, 8.1 mV
     - 0.62%, 11.1 mV

The drop stays well inside the 2.5% limit, so the grid was left as it is.
The worst points are the north row's SRAMs near the middle of the die,
farthest from both edges. The SRAMs' power is the 8 mW estimate of each,
so the drop is an estimate too. Current density was not checked.

``make check`` then ran on this layout from an empty build folder in 14
minutes 35 seconds, and passed 6 of its 8 steps. The sign-off groups of
CI failed on mutants (83.3%, 25 of 30 caught, against 85%), which the
bench of 19f7845 has since raised, and the own checks failed on the scan
shift (17 of 24 chains), which r08 mends. Slack from those groups was
+0.173 ns for setup and +0.104 ns for hold.
