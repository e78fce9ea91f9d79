r88: the epoch rule after a reset, through one new layout of all three revisions
==================================================================================

The buffer manager now takes an epoch only from the first word that the
core receives after a reset of either domain (commit 4d3d474). The change
is one flip-flop and its gate in the RTL, so the base was laid out anew
from synthesis on, revision B's ECO was rerun on it and revision C's
metal-only change remade on that revision B. The ECO and metal-only
scripts of earlier runs are all still used; none was set aside.

The base
--------

Synthesis gave 57,596 cells (57,884 at r68). The first layout, with the
flow of commit 4d3d474, failed sign-off's ``electrical`` group on three
pins at ss:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew22009/A 1.083 ns (at most 0.75), load_slew22002/A 0.8456 ns (at most 0.75)

The net into ``load_slew22009`` joins two buffers 200 um apart and had
2.0 mm of wire. Its source net had been given a global route round the east
edge of the die by the sizing stage, around the full channel between the
coarse and fine map pairs, and after the post-route repair split it, the
router built the load side on the old wire. Seven nets ran so on the
finished layout, each 1.3 to 1.6 mm longer than its pin box. The post-route
stage now takes up the wire of every net over three times its pin box and
300 um over it inside its incremental session, and puts one of its pins
back so that the session routes it anew (commit 2ed0775). All seven were
rerouted, none ran so afterwards, and ``electrical`` and ``slack`` passed.

The whole sign-off with ``--record`` in the working copy (26 minutes):

.. code-block:: text

   SIGNOFF PASS ddmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=124.46 setup_slack_ns=0.35369 hold_slack_ns=0.11062 cell_power_mw=44.078

Coverage 97.35% of lines and 94.01% of branches; mutants 29 of 30 and 19
of 20 caught, one of each proved equivalent (``position_count`` without its
reset is one); static IR drop 0.38% (6.8 mV); sign-off's port skew
0.310 ns at ss against its 0.5 ns limit, clock-pin slew at tt 146.3 ps.
The own checks passed 13 of 13. The own clock report gives ``clk``
insertion 3.694 ns at ss (mean over 12,231 registers, 3.126 to 3.962) and
port-register skew 0.515 ns over 452 port registers, against aims of 3.5
and 0.30 ns (r68: 3.699 and 0.351 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - r68
     - r88
   * - cell power, mW
     - 43.91
     - 44.08
   * - ``power_mw`` (SRAMs by Liberty, estimate)
     - 124.29
     - 124.46
   * - setup, hold at sign-off, ns
     - +0.414, +0.097
     - +0.354, +0.111
   * - synthesized, placed cells
     - 57,884, 67,025
     - 57,596, 66,483
   * - starting utilization
     - 57.62%
     - 57.62%
   * - ``clkbuf_16``
     - 229
     - 251
   * - IR drop
     - 0.37%
     - 0.38%

Revision B
----------

Revision B's ECO of commit 2ed0775 on r88's base met every sign-off
group but ``goals`` (whole sign-off with ``--record`` in the working
copy):

.. code-block:: text

   SIGNOFF FAIL ddmc_revb (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
     fail eco_cell_change_pct: 2.0572 (at most 2)
   figures: power_mw=125.7 setup_slack_ns=0.19675 hold_slack_ns=0.11006

It added 1,452 cells and removed 254: the patch 1,151 cells, its repair
before routing 288 (107 buffers for slew, 181 for setup) and the three
rounds after routing 13. On r73 it had added 1,372. The patch had grown
in its proof rounds: after two rounds of samples three points still
differed, and the rule then built each from its whole cone. Two of them,
the read data of bits 0 and 1, took about 100 gates of read multiplexer
and removed 50 more base cells. A third round of samples before whole
cones (commit 5c9c739) closed every point with 872 gates, 5 more than the
round before. Two setup margins before routing, 0.10 and 0.05 ns in place
of 0.15 ns, were tried first in a copy of the build and changed nothing:
the repair's buffering step took 180 buffers each time.

The whole sign-off with ``--record`` in the working copy (36 minutes):

.. code-block:: text

   SIGNOFF PASS ddmc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=125.69 setup_slack_ns=0.1979 hold_slack_ns=0.10863 eco_cell_change_pct=1.8206

The own checks passed 7 of 7; the own cell count gives 1,285 cells added
and moved against 70,591 base cells, 1.82%. The bench's runs took 60 s in
all, over the 40 s that sign-off advises.

.. list-table::
   :header-rows: 1

   * - figure
     - r73 (on r68)
     - r88, first ECO
     - r88
   * - patch gates and registers
     - -
     - 976 and 174
     - 872 and 174
   * - repair before routing, rounds after it
     - -
     - 288, 13
     - 223, 15
   * - cells added, removed
     - 1,372, 241
     - 1,452, 254
     - 1,285, 204
   * - share of the base
     - 1.94%
     - 2.06%
     - 1.82%
   * - setup, hold at sign-off, ns
     - +0.054, +0.097
     - +0.197, +0.110
     - +0.198, +0.109

Revision C
----------

The gate edits of commit 8ca61b5 stopped on r88's revision B: synthesis
had merged bit 4's clear strobe, the write phase and ``ahb_hwdata[4]`` into
one o31ai, so no net of bit 4 was the strobe. From there the change was
remade in a copy of the build, one step at a time, each judged by the
metal-only route and then by sign-off's ``electrical`` and ``slack``:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r88c1
     - the clear strobe taken from the first of bits 4 to 0 that keeps it
       as a net (bit 3), still checked to be the decode AND the write
       phase
     - 688 faults after the first round, round the EDGE cluster beside the
       tracker (979 signal pins within 25 um) and the register file's
       nearest cluster; 1,954 after the third
   * - r88c2
     - the EDGE cluster beside the tracker passed over by hand, to see
       whether the next one (647 pins, 6 um further) routes
     - the route stopped: a walled-in pin is written by the router with
       escaped brackets and never matched a tap, so the same pin was chosen
       again (DRT-0073 on ``u_window.first_delay[3]/D``)
   * - r88c3
     - walled pin names unescaped
     - the EDGE logic routed; 211 faults after the first round, 79 of them
       round the ``IRQ_ENABLE[5]`` mux beside the enable decode's carrier
   * - r88c4
     - of the clusters within 30 um of the nearest, the one with the fewest
       signal pins round it; the mux kept out of the carrier's cluster
     - routed clean in two rounds; ``electrical`` failed on 25 pins: the
       write enable's nand2_1 at 0.836 ns over its 86 um branch to the
       mux, and the reset copy beside the IRQ registers at 0.789 ns with
       branches to flops 81 and 108 um away
   * - r88c5, r88c6
     - the mux placed first, beside the write enable, and the decode's
       carrier (then the ``IRQ_STATUS[5]`` gates as well) kept out of its
       cluster; each flop's reset from the copy nearest it
     - 761 and 815 faults after the first round, all in the mux's cluster,
       where the other gates went instead
   * - r88c7
     - r88c4 with a reset copy per flop; the write enable carried by a
       spare inverter pair, and the clear strobe, which a buf_2 drives, not
       carried
     - routed clean; the reset passed, but the write enable still reached
       0.92 ns on 9 pins, its branch to the carrier 19 um off having run
       115 um round the crowded cluster
   * - r88c8
     - the mux beside the write enable, with no carrier for it
     - 841 faults after the first round in the mux's cluster
   * - r88c9
     - r88c7 with the write enable's loads more than 10 um from its gate
       (3 of 8) moved to the carrier
     - routed clean in two rounds (10 faults, then none); ``electrical``
       and ``slack`` passed, and nothing failed under ``tb/pending``'s row
       for r84, which was removed

r88c9's edits are the committed ones (commit 4ff12c2). In the working copy
they gave the same DEF byte for byte as in the copy (md5 562dc97e), as did
the base (93a04600) and that revision B (f4291e7d). On the final revision
B, from the ECO rules of commit 5c9c739, the same edits took the same
clusters, and the 58 changed nets routed clean in the first round.

The whole sign-off with ``--record`` in the working copy (29 minutes):

.. code-block:: text

   SIGNOFF PASS ddmc_revc: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=125.72 setup_slack_ns=0.19689 hold_slack_ns=0.10863

The own checks passed 9 of 9. The change took 29 spares (8 inverters, 5
buffers, 4 a21oi, 3 nand2, 2 each of mux2, nor2, o21ai and sdfrtp, one
xor2) and rerouted 56 nets. The bench's runs took 56 s, over sign-off's
advice of 40 s.

Not checked here: the release run with ``--release`` from a clean clone,
and the hand-off views of these layouts. A clean clone of commit 5c9c739
passed ``.ci/run`` with an empty HOME, 10 passed and 0 failed in 24
minutes.
