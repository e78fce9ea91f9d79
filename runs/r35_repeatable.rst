r35: repeatable layouts of the base and of revision B
=====================================================

r34 left one question open: two starts of revision B at one commit had
read different sign-off parasitics before the first post-route round
(-1.025 ns against -0.452 ns of setup slack at ss), and the layout that
was signed off came from the second. A hand-off database must rebuild
exactly, so we built each layout twice from one input, each start in a
folder of its own, and compared the databases step by step.

Revision B
----------

The ECO ran twice side by side (``eco1``, ``eco2``), from the patch
generation through both post-route rounds and the GDS, on the routed base
of the current commit and the revision-B synthesis of r33, at
eco(threads) = 4 and four sign-off threads each. ``STEP_DUMP`` made every
ECO stage list its instances, places and net pins after each step, with a
DEF beside the list (13 steps in ``13_eco``, 8 in each post-route round).
Every list and every DEF of the two starts was the same byte for byte, and
so were the patch, the removed and added cells and the sign-off
parasitics (apart from the date line of the SPEF). The ECO itself is
repeatable at the pinned thread count.

The clean starts matched the r34 rebuild and the first r33 start: the
first round read -1.025 ns and the second ended at +0.003 ns. Their
``13_eco.def`` was also byte for byte the one in the r33 folder, so the
two r33 starts parted only after the first stage. The cause showed in the
layout that sign-off had extracted for the r33 round. The first round's
parasitics in that folder came from a DEF (``bf03852f...``) that is not
its ``13_eco.def`` but is exactly the ``15_eco_post_route.def`` of our
clean starts, so the round read the finished layout of the first start.

The rule for a round's parasitics extracted ``$revb/flow/ddmc.def``, which
every stage rewrites, and depended on the stage's database only by date.
The dates and logs in the r33 folder show that the second start ran make
again in the folder of the first, after the parasitics had moved from
``build/signoff`` to the folder's parent. Make found ``13_eco.odb`` up to date and the parasitics missing, and extracted
``ddmc.def``, which by then held the first start's last round. We replayed
this on a copy of a finished clean start with the first round's
parasitics removed. With the old rules the first round read -0.452 ns and
wrote a ``14_eco_post_route.def`` equal byte for byte to the one in the
r33 folder. With the new rules it read -1.025 ns and wrote the clean
start's.

.. list-table::
   :header-rows: 1

   * - start
     - layout extracted for round 1
     - round 1 reads (ss, router timing)
     - ``14_eco_post_route.def``
   * - r33, signed off
     - first start's round 2 (``bf03852f``)
     - -0.452 ns
     - ``c80971fa``
   * - eco1, eco2 (clean)
     - ``13_eco.def`` (``3cfdf6c2``)
     - -1.025 ns
     - ``60afc6d8``
   * - replay, old rules
     - ``ddmc.def`` = round 2 (``bf03852f``)
     - -0.452 ns
     - ``c80971fa``
   * - replay, new rules
     - ``13_eco.def`` (``3cfdf6c2``)
     - -1.025 ns
     - ``60afc6d8``

The fix names the layout. The revision-B sign-off configuration takes the
DEF from a ``layout`` variable (``ddmc`` unless given), and each round's
extraction passes ``-D layout=13_eco`` or ``-D layout=14_eco_post_route``.
The base's post-route parasitics had the same weakness in another form:
they went to ``build/signoff/post_route_input`` whatever the build folder,
so one folder's rounds could read another's layout. They now go to
``signoff/post_route_input`` beside the build folder's parent, as the
ECO's do, so each ``FLOW_BUILD`` and each ``REVB_FLOW`` needs a parent
folder of its own.

The GDS was not repeatable either. The stream writer put the time of
writing into its library and cell headers, and two files written from one
DEF with the old script differed in 2,252 bytes. The GDS is now written
without time stamps, and every start below wrote it that way. The release of r34 was rebuilt from a clean
checkout and its rounds read as ours did (-1.025, -0.015, -0.037 and
+0.003 ns), so it is the layout that the flow rebuilds. Only the r33
layout recorded with ``--record`` came from the resumed folder.

Base
----

The base ran twice in turn (``base1``, ``base2``) with ``make gds`` from
the synthesized netlist of the current commit, at eight threads, each in
about 9 minutes. Every stage database and DEF from ``1_floorplan`` to
``12_post_route``, the post-route parasitics (date line aside), the final
DEF, netlist and GDS were the same in both. The final DEF and netlist are
also byte for byte those of the routed base that the ECO starts from, so
the current flow rebuilds that base exactly. The post-route repair read
+0.342 ns of setup slack at ss by the router's extraction and hold met by
0.137 ns.

A first base start was stopped at its post-route parasitics, because its
netlist had been copied from the shared build folder just after another
build had synthesized a different one there. The two starts above took
the netlist of the routed base instead.

Removed cells and spare cells
-----------------------------

The dead-logic sweep of the ECO now starts only at the gates of the
replaced cones (the drivers that the patch cut off and those of the
rewired register pins), never removes a cell named ``spare_*`` or held
dont_touch, and logs how many such cells the layout has and how many the
sweep reached and kept. Both ECO stages used to clear every dont_touch
flag that they had set on base cells, which would also have cleared the
flags of spare cells, so they now hold only cells and nets that are not
dont_touch already.

On the current base, which has no spare cells, the sweep starts from 6
cells of the replaced cones and removes the same 257 cells as before
(``eco_removed.txt`` equal byte for byte), and the whole ``13_eco.def``
is unchanged. ``make test-eco-spares`` runs the stage on a copy of the base
with four cells added on filler sites: ``spare_1_buf`` (named spare, not
dont_touch) and ``held_buf`` (dont_touch only) in front of gates that the
ECO removes, and a tied ``spare_0_tie`` and ``spare_0_nand2`` with its
output open, both dont_touch.

.. code-block:: text

   eco: sweep from 6 cells of the replaced cones; 4 spare or dont_touch cells in the layout, 2 of them reached and kept
   eco: 1033 cells added, 257 removed
   ECO SPARES PASS

The same base under the old sweep stopped the stage with
``ODB-0362 Attempt to destroy dont_touch instance held_buf``, so the
spare cells of the next base would have stopped revision B outright.
With the name rule taken out of the new sweep (dont_touch alone), the
stage removed 258 cells, ``spare_1_buf`` among them, and the test failed
(``FAIL spare_1_buf was removed``, ``ECO SPARES FAIL``). With the new
sweep but the old holds, the three dont_touch cells lost their flag and
the test failed on each (``FAIL held_buf lost dont_touch``).

Results
-------

.. list-table::
   :header-rows: 1

   * - starts
     - commit
     - setup / hold at the end (router)
     - final DEF
     - final GDS
   * - eco1, eco2
     - 2c5b873, step lists on
     - +0.003 / 0.137 ns
     - ``bf03852f``
     - ``7ddc2066``
   * - eco3, eco4
     - 25200f6, step lists off
     - +0.003 / 0.137 ns
     - ``bf03852f``
     - ``7ddc2066``
   * - base1, base2
     - 25200f6
     - +0.342 / 0.137 ns
     - ``7dd12434``
     - ``e4f28c00``

The first pair ran with the old rules for the post-route inputs, in clean
folders, where they read the right layout, and wrote its GDS with the
script of d2d02c7. Every start of revision B
added 1,264 cells (1,033 of the patch, then 195, 32 and 4 of the repairs),
removed 257 and routed with no violation.

Commands
--------

Each start had its own folder under ``/var/cache/ddmc-repro``. The routed
base (``12_post_route.odb``, ``ddmc.def``, ``ddmc.v``, ``synth/``,
``views/``) and the revision-B synthesis of r33 were copied from the build
cache first. The replays were copies of ``eco1`` and ``eco2`` without
``signoff/eco_post_input_13_eco``, made with the target
``$R/flow/14_eco_post_route.odb`` and ``-o`` on ``13_eco.odb``, once in a
checkout of b7f70aa and once at b1a2edb.

.. code-block:: sh

   R=/var/cache/ddmc-repro/eco1
   STEP_DUMP=$R/steps make revb-gds ECO_BASE=/var/cache/ddmc-repro/base REVB_FLOW=$R/flow \
       REVB_BUILD=$R/src REVB_SYNTH=$R/synth SIGNOFF_CORES=4 -o $R/synth/ddmc.v
   for step in $R/steps/*/*; do cmp -s $step ${step/eco1/eco2} || echo $step; done

   R=/var/cache/ddmc-repro/base1
   FLOW_BUILD=$R/flow make gds -o $R/flow/synth/ddmc.v

   make test-eco-spares

Not checked
-----------

No whole sign-off ran on the rebuilt layouts. Only the electrical
extraction inside the post-route rounds did, and the figures above are
the router's. Repeatability was shown for two starts each, at the pinned
thread counts (4 for the ECO, 8 for the base) on this machine. The SPEF
files still carry their date, so the hash stamp of ``12_post_route``
changes with every extraction and the stage runs again with the same
result. The clock tree's branch balance picks its delay cells in the
order of a Tcl array, which decides between cells of equal learnt delay.
That order is fixed for one Tcl build but is no total order, and it was
left as it is. The spare test places single cells on filler sites and
does not use the spare clusters of a respun base, which this branch does
not have.
