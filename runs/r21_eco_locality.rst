r21: revision-B ECO with new registers beside their partners
===========================================================

The proved ECO of r20 reached a GDS with 0 router violations, but setup
missed by 13.3 ns at ss. Its worst path ran from
``u_peak_tracker.pair_doppler[1]`` through about 30 new gates into
``row_threshold[3][30]``, with ``load_slew`` buffers of 1.0 to 1.7 ns on
the way. The new registers had been limited to two a clock leaf, so they
went to leaves across the die, and the gates followed them.

Every run here used the proved patch of r20 (1,443 cells, copied from
that run's ``eco_patch.tcl``) on the frozen base in ``build/flow``. The
stage was run by hand into ``build/eco-dev2/run1`` and ``run2``, and
through make (``revb-layout``, with ``-o`` for the patch and the base's
stages) into ``build/revb/flow`` for runs 3 and 4.

Changes
-------

* New registers are placed beside a partner register, by the rules of
  ``eco(partners)``: ``row_threshold[r][b]`` by ``row_sum[r][b]``,
  ``result_threshold[b]`` by ``result_sum[b]``, ``margin`` by the register
  file's read data and ``coarse_margin`` by ``pair_sum``. Bit 33, which
  the sums lack, goes by bit 32.
* Each new register joins the nearest clock leaf of its own domain, by
  distance to the leaf's driver, with at most ``eco(leaf_sinks)`` sinks.
  After placement the stage reports the clock pin slew of every leaf that
  took registers and the change of arrival at its base registers, and
  stops if the slew passes ``eco(leaf_slew)`` (0.4 ns).
* Gates go to the centroid of their pins in 40 rounds with the registers
  fixed, then to the nearest bin under ``eco(bin_density)``.
* A setup repair follows the slew and load repair, with every base cell
  held.
* The stage writes ``eco_removed.txt``, from which ``make revb-frozen``
  writes sign-off's frozen table.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - repair cells
     - slack at placement
     - router
   * - 1
     - bin density 0.8, leaves of 24 sinks, full setup repair
     - 1,474
     - -2.059 ns
     - 17,530 violations after 3 passes
   * - 2
     - bin density 0.7, leaves of 22 sinks, full setup repair
     - 2,881
     - -0.422 ns
     - stopped at global route
   * - 3
     - bin density 0.6, setup repair without buffering
     - 2,017
     - -0.856 ns
     - 17,691 violations, stopped
   * - 4
     - bin density 0.6, setup repair by sizing and pin swaps only
     - 746
     - -3.908 ns
     - see below

In run 3 ``-skip_buffering`` still let the cone rebuilding steps add 733
buffers, so run 4 limits the repair to ``-sequence {size swap}``.

Placement
---------

.. code-block:: text

   eco: 174 of 174 new registers placed beside a partner
   eco: new cells to their loads, 3200: mean 120.0 um, 90% 268.2 um, max 461.7 um
   eco: new registers to their partners, 174: mean 23.2 um, 90% 36.6 um, max 65.0 um
   eco: 30 leaves took new registers, at most 22 sinks, clock slew at most 0.266 ns,
        base arrival later by at most 0.129 ns

The registers now sit within 65 um of their partners, and every leaf that
took them stays at 0.27 ns of clock slew or less (the limit is 0.75 ns),
with base registers on those leaves clocked up to 0.13 ns later. The gates,
however, sit further from their loads than before. With the registers left
free, as in the first try of run 1, the mean was 78.9 um; with them fixed
it is 95 to 120 um, and it grows as the bin density falls. The tracker's
row registers span about 250 by 230 um, and the row select and compare
reach all four rows, so a bit-sliced placement alone does not make the
nets short.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r20, proved
     - run 4
   * - slack at placement (estimate)
     - -4.942 ns
     - -3.908 ns
   * - repair cells
     - 701
     - 746
   * - clock leaves with new registers, most sinks
     - at least 87, at most 2 new each
     - 30, 22
   * - worst clock slew on those leaves
     - not measured
     - 0.266 ns

The worst path of run 4 at placement runs from
``u_peak_tracker.pair_doppler[1]`` to ``u_peak_tracker.row_sum[3][20]``,
which is the peak loop itself (row select, compare, row update), and
needs 13.3 ns of the 9.43 ns period.

Sign-off's ``frozen`` and ``equiv`` groups ran on the r20 layout with the
frozen table that ``make revb-frozen`` wrote (``--only frozen,equiv``,
``-D revb=build/eco-dev2/r20``, links to that layout):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 86 s
   PASS  frozen       6 of 6 items passed, 132 s
           note: clock_tree: frozen.except allows 174 changes
           note: placement: frozen.except allows 468 changes

The removed cells are the same in every run, since they follow from the
patch alone. The rule that writes the table was seen to fail on an empty
list.

Open
----

* Setup is not met. The repair that would meet it at placement (run 2,
  -0.42 ns) adds about 2,900 cells and leaves the tracker's corner
  unroutable. The path needs either a placement that keeps the row
  select and compare within a row's bits, or fewer cells on it.
* The cell change cannot meet 2%: the patch alone is 1,443 cells, 2.01%
  of the 71,804 placed cells, before any repair. It holds 174 registers,
  149 inverters, 19 buffers, 210 ``a22o`` (the 34-bit selects) and about
  900 other gates of the threshold adder, compares and hold multiplexers.
* Not run on these layouts: sign-off's slack and electrical groups, the
  scan shift and reset checks, the hand-off views, and a post-route
  timing figure for run 4 at the time of writing.
