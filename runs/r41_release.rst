r41: release 1.1, whole sign-off of the three revisions from a clean checkout
=============================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone of
commit 1ee48a4 with an empty ``build/`` and an empty HOME (113 minutes).
It rebuilt the base with its spare cells, signed it off and ran its own
checks, rebuilt revision B by the ECO on that base, signed it off and ran
its own checks, then made revision C in metal alone on revision B, signed
it off and ran its own checks. Every sign-off ran with ``--release``; each
``report.json`` holds ``"release": true`` and the verdict PASS.

.. code-block:: text

   SIGNOFF PASS ddmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   12 passed, 0 failed
   SIGNOFF PASS ddmc_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   7 passed, 0 failed
   SIGNOFF PASS ddmc_revc: 30 passed; not applicable: lock, rebuilt, levels, faults
   9 passed, 0 failed

``record`` passed in each (19, 20 and 19 figures within 2% of
``runs/signoff.csv``), and ``goals`` too (revision B's
``eco_cell_change_pct`` 1.859 against 2).

The clone stood outside the project's usual parent folder, where sign-off
finds no locked limits to compare, so ``lock`` was not applicable there.
At commit 884dae3 (whose ``signoff/`` files equal 1ee48a4's), in the
working copy, ``signoff lock`` gave LOCK PASS and ``signoff run --only
lock`` passed for each of the three configurations.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (A)
     - revision B
     - revision C
   * - setup at ss_100C_1v60
     - +0.325 ns
     - +0.190 ns
     - +0.190 ns
   * - hold, worst corner
     - +0.115 ns
     - +0.115 ns
     - +0.115 ns
   * - power on the workload run
     - 191.2 mW
     - 192.5 mW
     - 192.5 mW
   * - wire length
     - 2.779 m
     - 2.842 m
     - 2.845 m
   * - synthesized cells
     - 59,962
     - 63,617
     - 63,681
   * - cells changed against the layout below
     - -
     - 1,357 added, 214 removed, none moved (1.86%)
     - none added, removed, moved or resized
   * - own checks
     - 12 of 12
     - 7 of 7
     - 9 of 9

Own checks in the clean run: scan shift through all 24 chains of each
revision (1,128, 1,280 and 1,280 cycles at 25 MHz), the four-state reset
check on each routed netlist, the clock reports (clk port registers 0.307
ns apart at ss on revision B, insertion 4.56 ns), bench figures (handoff 7
cycles), utilization figures, every spare in place and tied with the fault
tests, revision B's cell count and its moved-cell fault test (3,174 cells,
4.36%, caught), revision C's layers (li1, mcon, met1, via, met2, via2 and
met3 changed; met4, via3, met5 and via4 held), its spare table and the
equivalence checker on its routed netlist.

The DEF and GDS of all three revisions equal those of the working copy's
builds (base DEF 125be41f, GDS b4082f13; revision B DEF ddf484c3, GDS
db75dee1; revision C DEF 16acf36a, GDS e531167b, by sha256), which r36 and
r40 signed off.

Hand-off views of revisions B and C were rebuilt on the r40 layouts
(``make revb-views`` and ``make revc-views`` at commit 1ee48a4) and are
not committed; the base's are those of commit 6022a9a, whose layout is
unchanged.
