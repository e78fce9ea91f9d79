r37: revision B rerun on the respun base
========================================

Revision B's ECO of release 1.0, with the sweep that keeps spares, ran on
the respun base of r36 (``make revb-layout``, 17 minutes) and was signed
off with ``make signoff-revb``. The ECO added 985 cells in its first stage
and removed 287; with its repairs the layout came to 1,302 cells added,
none moved, 1.79% of the base's placed cells. The spare query on its
layout (``make revb-spares``) found all 770 spares in place and tied. The
patch's proof needed two changes: the base netlist that the cones are cut
from leaves the spares out, and a spare flop that is left out keeps its
chain joined, since the equivalence checker refuses an undriven input.

Sign-off failed on setup:

.. code-block:: text

   FAIL  slack   47 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.48317 ns (at least 0),
           u_peak_tracker.pair_doppler[0]$_DFF_P_/Q to u_peak_tracker.row_sum[2][6]$_DFFE_PP_/D;
           270 of 25423 endpoints miss, by 64.11 ns in all
   PASS  frozen  6 of 6 items passed (174 new sinks, 287 removed cells excepted)
   PASS  equiv, rtl, lvs, drc, antenna, power, electrical, clocks

The worst path is the margin compare that decides whether a Doppler row
takes a new pair: a 34-bit compare in 20 gates, then a 1.4 ns fan-out to
the row's 33 enable muxes. Its launch register hangs on a leaf 0.49 ns
later than the capture register's, most of it the derate on the 4.5 ns
common clock path, which sign-off does not take back. In release 1.0 the
same paths met with +0.06 ns on a tree 0.6 ns shallower.

While this run went on, a second make of revision C's stage rebuilt
revision B's layout in the same folder (a script that both use had
changed), so the checks after the first six minutes may have read the
rebuilt layout. The flow is repeatable (r35) and the rebuilt layout's own
post-route figures were the same (-0.489 ns by the router), so the verdict
stands, but the run was stopped in its own checks and is not used for any
figure beyond the slack above.
