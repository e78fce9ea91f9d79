r34: whole sign-off of both revisions from a clean checkout
============================================================

``make signoff`` ran once from a clean clone of commit 28cef5d with an
empty ``build/`` and an empty HOME (91 minutes). It rebuilt the base,
signed it off, ran the base's own checks, rebuilt revision B by the ECO on
that base, signed it off and ran revision B's own checks. ``make views``
and ``make revb-views`` followed. ``signoff run --release`` then ran on
both configurations at the same commit, the base's while revision B's
layout was being built.

Revision A: SIGNOFF PASS (30 passed, 4 not applicable), own checks 10 of
10. Setup +0.298 ns at ss, hold +0.138 ns at ff, scan shift +9.77 ns, IR
drop 0.62%, power 187.3 mW, 60,073 synthesized and 71,634 placed cells,
all as in r25.

Revision B: SIGNOFF PASS (31 passed, 3 not applicable).

.. code-block:: text

   PASS  slack   setup/func/ss_100C_1v60 0.060147 ns, u_sequencer.coarse_margin[0]$_DFFE_PP_/Q
                 to u_peak_tracker.row_threshold[2][29]$_DFFE_PP_/D
   PASS  clocks  slew/func/tt_025C_1v80 142.85 ps (at most 150)
   PASS  goals   eco_cell_change_pct 1.7645 (at most 2)
   PASS  record  20 of 20 items passed
   SIGNOFF PASS ddmc_revb: 31 passed; not applicable: rebuilt, levels, faults

The ECO added 1,264 cells (the patch's 1,033, 195 repair cells in the
first stage, 32 and 4 in the post-route rounds), removed 257, and moved or
resized none. Hold +0.138 ns, power 188.6 mW, IR drop 0.62%, router and
KLayout DRC clean, LVS, equivalence and the frozen checks passed.

Own checks on revision B: scan shift through all 24 chains with the
spliced enable flops (1,294 cycles at 25 MHz), the four-state reset check,
the clock report (clk port-register skew 0.31 ns at ss), the figures and
the cell count (1,265 added, 0 moved, 1.77% of 71,644) passed, as did the
test that a layout with moved cells fails the count. The starting
utilization of the revision-B netlist failed at 58.21% against 58.0%; it
stands in ``signoff/pending``.

The post-route rounds repeated those of the first r33 start exactly
(-1.025, -0.015, -0.037 and +0.003 ns by the router's extraction), while
the r33 layout that was signed off with ``--record`` had come from a
second start whose first-stage parasitics read -0.452 ns. Sign-off's
setup slack differs by 0.047 ns between the two, within the record's
tolerance. We have not found why the two starts differed.

``signoff run --release``: ddmc SIGNOFF PASS (30 passed, release bars
met, 29 minutes). ddmc_revb SIGNOFF PASS (31 passed, release bars met, 33 minutes).
