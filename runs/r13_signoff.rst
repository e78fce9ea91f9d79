r13: whole sign-off of the base from a clean checkout
=====================================================

``make signoff`` ran once in a fresh clone of commit 417134a, with an empty
``build/`` and an empty ``HOME``. It synthesized the RTL of commit 59d17a4,
built the layout through the post-route repair to GDS, and ran the whole
sign-off of ``signoff/ddmc.toml`` and the project's own checks. The routed
DEF was byte for byte the one of the earlier run in the working tree whose
figures were recorded in ``runs/signoff.csv`` (run with ``--record``), so
the record check compared equal layouts.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ddmc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   10 passed, 0 failed          (own checks)

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ss_100C_1v60, func
     - +0.396 ns (``map_ready`` to ``u_map_stream.map_data[16]``)
   * - hold slack, ff_n40C_1v95
     - +0.100 ns
   * - scan shift setup slack, ss
     - +9.96 ns
   * - cells, synthesized and routed (taps and fillers apart)
     - 60,468 and 71,794
   * - die, core utilization as routed
     - 2724.58 x 1963.84 um, 61.7%
   * - power on the workload, of which SRAMs
     - 187.6 mW, 131.5 mW (51.5 mW Liberty and 80 mW added)
   * - static IR drop
     - 0.62%
   * - ``clk`` insertion and skew, ss (own clock report)
     - 4.046 ns, 3.926 to 4.159 ns
   * - ``clk`` insertion and skew, ff (own clock report)
     - 1.487 ns, 1.426 to 1.538 ns
   * - line and branch coverage, mutants
     - 97.3%, 93.8%, 28 of 30 and 19 of 20
   * - bench figures (pass, block, handoff)
     - 16,432, 65,731 and 7 cycles

The three surviving mutants are those of r08, whose reasons stand in the
test plan. Sign-off's own clock figures (mean latency 4.13 ns, skew
0.25 ns) count the SRAM pins and derates, so they differ a little from the
own report's.

This routed database is the frozen start of revision B. Not run here:
``signoff run --release``, and the hand-off views (``make views``).
