r40: revision B's setup closed on the respun base
=================================================

Revision B missed setup by 0.153 ns at three endpoints in r38, all on
paths from the period's copy of ``MARGIN.K`` (``u_sequencer.coarse_margin``)
through the threshold adder into ``row_threshold``. The third post-route
round of r38 had changed nothing: its repair table shows every sizing that
it tried taken back, and the round ended as it began (-0.121 ns on
sign-off's parasitics of the round before, -0.143 ns by the router after).

Trial on r38's layout
---------------------

A repair session on r38's final database with sign-off's parasitics of it
(sign-off's -0.153 ns read -0.154 ns there), every base cell and net held as
in the post-route stage, tried the same setup repair (sizes and pin swaps,
0.25 ns aimed at) in four ways. ``runs/r40_trial.tcl`` holds the trial's
steps; the runs on r38's layout used an earlier form of it with the same
steps (r38's layout has since been rebuilt), and the committed form ran on
r40's layout below:

.. list-table::
   :header-rows: 1

   * - trial
     - result of the repair, on sign-off's parasitics
   * - as the stage runs it: fillers removed, incremental global route started
     - nothing changed, -0.154 ns
   * - fillers removed, no incremental global route
     - nothing changed, -0.154 ns
   * - fillers in place
     - 27 cells resized, +0.250 ns
   * - fillers in place, ``sedfxtp`` sizes allowed, with or without
       buffers and rebuilt logic
     - 27 cells resized, +0.250 ns

On r38's layout, then, removing the fillers before the repair was what
stopped it. Why it did was not found: on r40's layout below the same
script resized 3 cells (+0.189 to +0.258 ns) with the fillers removed and
with them in place alike. Run as a
fourth round (the stage with ``remove_fillers`` moved after the repair and
before legalizing), the 27 resized cells were legalized among the locked
base cells, 131 nets were routed again, and the router's extraction gave
+0.004 ns: routing the repaired nets cost 0.25 ns.

The worst path then ran from ``coarse_margin[1]``, an enable flop
(``sedfxtp_1``) whose clock-to-output was 1.10 ns at ss and whose size the
layout may not change (``sedf*`` are barred in ``common(dont_use)``), into
``row_threshold``.

Changes
-------

* ``flow/eco_post_route.tcl``: the repair runs with the fillers in place;
  they are removed just before legalizing.
* ``eco(post_margin)`` 0.1 to 0.25 ns, for the 0.25 ns that routing the
  repaired nets cost in the trial.
* ``eco(plain_registers)``: the two bits of ``coarse_margin`` keep the plain
  scan flop behind a choice gate instead of the enable flop; the ECO stage
  stops if no new register matches the pattern.

Result
------

The layout of revision B was rebuilt from the patch (``make revb-layout``,
12 minutes) at commit 5ddab5a. The patch proved equal to the revision-B
netlist in three rounds; 133 new registers took an enable flop and 2 kept
the plain flop.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, router (after the stage)
     - setup, sign-off's parasitics (read by the next round)
     - cells added by the stage's repair
   * - 13_eco
     - -0.343 ns
     - -0.293 ns
     - 264
   * - 14_eco_post_route
     - +0.060 ns (33 cells resized, repair reached +0.252)
     - +0.166 ns
     - 63
   * - 15_eco_post_route
     - +0.082 ns (17 cells resized, repair reached +0.259)
     - sign-off below
     - 14

``make signoff-revb SIGNOFF_FLAGS=--record`` (38 minutes):

.. code-block:: text

   FAIL  slack        48 of 49 items passed, 1159 s
           fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
           ddmc_revb:slack:setup/func/ss_100C_1v60: remove the row
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ddmc_revb (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

Every other group passed. Which of the three changes gained how much was
not measured apart: the rebuilt rounds repaired with the fillers in place,
and no rebuild with the old order was run. The only failure is the pending row of r38,
under which nothing failed any more; both setup rows (revisions B and C)
were then removed from ``signoff/pending``.

Figures: setup +0.190 ns at ss_100C_1v60, from ``coarse_margin[1]``, now
``sdfxtp_4`` (clock-to-output 0.93 ns into 47 fF), to
``row_threshold[2][32]``; hold +0.115 ns; power 192.5 mW; wire length
2.842 m; ``eco_cell_change_pct`` 1.859%. Own checks 7 of 7 passed: scan
shift through all 24 chains, four-state reset check, clock report (clk
insertion 4.56 ns, port registers 0.307 ns apart), figures (handoff 7
cycles), cells (1,357 added, 0 moved or resized, 214 removed: 1.86% of
72,848), the moved-cell fault test, and every spare in place and tied with
its fault test. Utilization (no bar): 62.31% placed, the netlist 58.31% of
the core, 58.47% with the spares.

Revision C was rebuilt on this layout (``make revc-layout``, 1.5
minutes): 25 spares taken, 50 nets edited, the edited netlist proved equal
to the resynthesized revision C before routing, no router violation round
the changed nets. Its own checks passed 9 of 9 (48 nets whose wiring
differs from revision B's, layers changed li1, mcon, met1, via, met2, via2
and met3).

``make signoff-revc SIGNOFF_FLAGS=--record`` on that layout, with the
setup rows removed (37 minutes):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 332 s
   PASS  frozen       9 of 9 items passed, 430 s
   PASS  equiv        6 of 6 items passed, 1022 s
   PASS  bench        16 of 16 items passed, 1025 s
   SIGNOFF PASS ddmc_revc: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.190 ns, hold +0.115 ns, power 192.5 mW, wire length 2.845 m.
