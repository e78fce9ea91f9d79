r38: revision B's setup on the respun base
==========================================

Revision B missed setup on the respun base by 0.483 ns at 270 endpoints
(r37). Three changes were tried, each from its own cause. The router's
figures are those of the ECO's last post-route round, which read
sign-off's parasitics of the round before.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells added (first stage) / removed
     - worst setup, router, after rounds 1, 2, 3
     - sign-off
   * - r37
     - none (0.5 ns synthesis margin of release 1.0)
     - 985 / 287
     - -0.580, -0.760, -0.489 ns (TNS -66 ns)
     - -0.483 ns, 270 endpoints
   * - r38a
     - 0.8 ns synthesis margin: 0.3 ns more for the 0.3 ns of derate that
       the deeper tree adds to a launch and capture pair
     - 1,010 / 214
     - -0.264, -0.108, -0.143 ns (TNS -0.40 ns)
     - -0.153 ns, 3 endpoints
   * - r38b
     - 1.0 ns synthesis margin
     - 1,133 / 285
     - -0.383, -0.602 ns (TNS -8.3 ns); stopped
     - not run
   * - r38c
     - base tree with the ungated branch cut at a 1,600 um span, to take
       back the 0.6 ns of insertion that the spare flops cost (r36)
     - not reached
     - base after post-route: +0.003 ns setup, -0.019 ns hold; port
       registers 4.04 to 5.02 ns, 0.98 ns apart
     - not run

r38c made 11 regions of the ungated branch where the 2,500 um span made 5,
and the estimate at the tree stage came back to 4.31 to 4.39 ns, close to
release 1.0's. After repair and routing, though, the port registers spread
over 0.98 ns and hold failed, so the span was set back and the base
rebuilt; its DEF matched r36's bit for bit.

With 0.8 ns of margin, revision B's layout (``make signoff-revb
SIGNOFF_FLAGS=--record``) came to 1,308 cells added and 214 removed (1.80% of the base's 72,848), and
sign-off failed only on setup:

.. code-block:: text

   FAIL  slack   47 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.15299 ns (at least 0),
           u_sequencer.coarse_margin[1]$_DFFE_PP_/Q to u_peak_tracker.row_threshold[1][30]$_DFFE_PP_/D;
           3 of 25402 endpoints miss, by 0.4415 ns in all

The three paths run from the period's copy of ``MARGIN.K`` through the
shifter and the 34-bit adder that forms ``v + (v >> k)`` into a row's
threshold register, 22 gates, and their clock arrives through the deeper
tree of the respun base. In release 1.0 the same paths met with +0.060
ns. The miss stands in ``signoff/pending`` with this figure. The next
attempt would take the adder's sum one bit group at a time in the ECO's
post-route stage, or give the ungated branch a tree whose regions are
balanced before repair; neither was run.
