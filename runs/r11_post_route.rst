r11: slew and hold repair on sign-off's parasitics after routing
================================================================

r08 left ``u_coarse_map_1.u_macro/addr0[0]`` at 0.81 ns against the
0.75 ns limit at ss, and r09 showed that one more repair at global route
only moved the miss to another long net (0.88 ns). The cause is twofold.
Hold repair at global route puts small buffers on nets after the last slew
repair, and one of them became the driver of a net of about 120 um into an
SRAM. The router's own extraction also reads long nets faster than
sign-off's does. On that net it read 0.75 ns where sign-off read 0.81 ns.

The first routed layout of r10 with the new clock tree had 15 pins over
the limit in sign-off's electrical check, all on such nets:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 15 pins over; worst _075079_/B 0.8634 ns (at most 0.75), _057814_/A 0.8561 ns (at most 0.75)

A new stage, ``flow/post_route.tcl`` (``12_post_route``), now follows the
finished layout. make first runs sign-off's electrical group on
``11_finish.def`` (with ``-D layout=...``) only to get its SPEF of every
corner. The stage reads those files and repairs slew and load, then hold,
then slew again on what hold added. It legalizes, takes up the wires of
every net whose pins changed or moved, and reroutes them incrementally,
and only then places the fillers. Every hold repair in the flow is thus
followed by a slew repair, and the last one sees sign-off's parasitics.

On r11 the stage found 23 slew misses on sign-off's parasitics and fixed
them with 33 buffers, added 129 hold buffers, fixed 3 more slew misses that
hold repair had made, rerouted 309 changed nets and ended with no router
violation (lines in the tools' log excerpts, r11).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ss_100C_1v60)
     - r08
     - r10 before the stage
     - r11 after the stage
   * - pins over the 0.75 ns slew limit, func and shift
     - 1 (0.81 ns)
     - 15 (0.86 ns)
     - 0
   * - worst SRAM input pin, func and shift
     - 0.81 ns (``u_coarse_map_1`` ``addr0[0]``)
     - not read
     - 0.47 ns (``u_sample_ram_2`` ``addr0[3]``)
   * - setup slack
     - +0.085 ns
     - +0.116 ns
     - +0.396 ns
   * - hold slack
     - +0.099 ns
     - +0.128 ns
     - +0.100 ns

The flow's own extraction after the stage shows no pin over the limit, and
sign-off's shows none either. On the r08 net the two extractions differed
by 0.06 ns, or 8% of the limit. The stage keeps a 30% slew margin in its
repairs for that reason. The pending rows of the two slew items were
removed.
