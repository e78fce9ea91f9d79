r25: whole sign-off of both revisions from a clean checkout
============================================================

``make signoff`` ran once from a clean clone of commit 8cd2836 with an
empty ``build/`` and an empty HOME (73 minutes), followed by ``make views``
and ``make revb-views`` (both passed, 44 s each). The base is the one of
r23, with room kept around the tracker and the register file.

Revision A: SIGNOFF PASS (30 passed, 4 not applicable), own checks 10 of
10. Setup +0.298 ns at ss, hold +0.138 ns at ff, scan shift +9.77 ns,
IR drop 0.62%, power 187.3 mW, mutants 93.3% and 95.0%, starting
utilization 57.93%, 60,073 synthesized and 71,634 placed cells, clk
insertion 3.95 ns at ss with 0.31 ns of port-register skew (own report).

Revision B: SIGNOFF FAIL (23 passed). The ECO (r24 method) added 1,600
cells, moved none and removed 321.

.. code-block:: text

   slack fail setup/func/ss_100C_1v60 | -0.40812 ns, u_peak_tracker.fold_doppler[0]$_DFF_P_/Q
       to u_peak_tracker.result_threshold[17]$_DFFE_PP_/DE; 161 of 25227 endpoints miss
   electrical fail slew/func/ss_100C_1v60 | 4 pins over; worst eco_082508_/C1 0.8967 ns
   parasitics fail | 604 of 74482 loaded nets have no or partial parasitics
   clocks fail slew/func/tt_025C_1v80 | 196.07 ps (at most 150); 51 of 12366 pins over
   power error run | instance u_peak_tracker.result_threshold\[4\]$_DFFE_PP_:SCD not found
   goals fail eco_cell_change_pct | 2.2336 (at most 2)

Passed for revision B: lock, design, size, structure, bench (15 of 15),
equiv, crossings, antenna, grid, placement, corners, frozen, coverage,
constrained, exceptions, sdc, macros, rtl, lvs, routing, drc, gatesim and
mutants. Setup at tt and ff, hold everywhere and capacitance now pass.

Diagnosis. Parasitics, power, IR and most likely the tt clock slew share
one cause: the new registers are created with bare brackets in their
names, while the base's names carry escaped ones, so sign-off's SPEF does
not find their pins. The next run names them as the base does. Setup is
the fold path of the copied cone, with the enable flop's long DE setup.

Own checks on revision B: figures and the moved-cell test pass; the cell
count fails at 2.23%; utilization passes only by rounding (58.05%); the
scan shift stopped at its length cross-check, which does not count the
sedfxtp enable scan flops, so the reset check and clock report behind it
did not run. ``signoff run --release`` was not run on either
configuration.
