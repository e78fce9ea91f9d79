r24: revision-B ECO on the re-spun base
=======================================

Each run built the patch and the ECO stage through make on the base of
r23. Slacks are the router's extraction unless marked.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - patch cells
     - repair cells
     - new cells to loads, mean
     - setup at ss, routed
   * - eco1
     - take nets kept, centroid and bin placement, incremental route
     - 1,299
     - 453
     - 83 um
     - -5.534 ns (23 router violations)
   * - eco3
     - enable flops for new registers, incremental placement among locked
       base cells
     - 1,116
     - 453
     - 37 um
     - -1.311 ns (0 violations)
   * - eco4
     - fold values kept in the base as well (r23)
     - 1,226
     - 295
     - 31 um
     - -0.449 ns (0 violations)
   * - eco5
     - post-route repair on sign-off's parasitics
     - 1,226
     - 374
     - 31 um
     - -0.424 ns before, -0.504 ns after (sign-off in r25: -0.408 ns)

Timing-driven incremental placement was tried once and stopped, since it
removed patch cells that the stage still referred to. Building the cones
of points that differ after three proof rounds with base nets reused did
not converge for the two register-file read bits and was taken out.
Synthesis of revision B moves the patch by about 100 gates from one RTL
edit to the next, beyond the tracker, so gate counts were judged on the
tracker synthesized alone (2,355 cells with three fold compares, 2,248
with one over chosen operands).
