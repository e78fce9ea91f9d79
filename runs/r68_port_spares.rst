r68 to r87: spares beside the register bus's ports, revision B closed, revision C's reach
=========================================================================================

Revision C on r54's revision B had no reachable copy of ``ahb_hwdata[5]``:
the only one routed below met4 was the port's input buffer at the south
edge, 552 um from the nearest free spare (r67). Revision B on r54 added
1.98% of cells and missed setup by 0.047 ns on one path into
``u_peak_tracker.result_sum``. These runs give the base a spare cluster
beside the AHB ports, trim revision B's repair buffers, and say what is
still open.

The base of r68
---------------

``flow/spares.tcl`` puts one cluster beside each run of ports matching
``spares(port_patterns)`` (``ahb_*``) along an edge, at most
``spares(pitch)`` long, ``spares(port_inset)`` (20 um) inside the core.
The 87 AHB ports on the south edge got one cluster at (1455, 31) um; the
grid and the dense boxes gave 47 as before. Everything from the spare
stage on was rebuilt (4.5 minutes).

The whole sign-off with ``--record`` in the working copy (commit 69822ae,
RTL of 847feb6):

.. code-block:: text

   SIGNOFF PASS ddmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=124.29 setup_slack_ns=0.41425 hold_slack_ns=0.096592 cell_power_mw=43.909

The own checks passed 13 of 13. The own clock report gives ``clk``
insertion 3.699 ns at ss (mean over 12,230 registers, 3.044 to 3.951)
and port-register skew 0.351 ns over 452 port registers (r54: 3.64 and
0.80 ns); the aims of 3.5 and 0.30 ns are still missed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r68
     - base: the spare cluster beside the AHB ports; revision B by r66's
       ECO; revision C with the reset of the new IRQ registers taken from
       the copy of its tree's root that runs nearest them below met4
     - base: sign-off passes (above). Revision B: 1,442 cells (2.03%),
       setup -0.041 ns by the last round's own estimate. Revision C:
       ``ahb_hwdata[5]`` is now carried by two inverters of the new
       cluster 33 um from its input buffer, and the reset by a copy 16 um
       from the registers, but routing on met1 to met3 left 7 violations
       in its first round and 77 after its third
   * - r69
     - base: while its setup repairs ran, the clock pins of
       ``result_sum`` took 1.25 ns more setup uncertainty, so that the
       base would keep that much slack for revision B's fold
     - base: setup +0.396 ns, but ``electrical`` failed (two clock leaf
       inputs at 0.85 ns at ss) and ``clocks`` failed (port skew
       0.534 ns); not kept, and revision B on it was stopped
   * - r70
     - revision B on r68's base (in a copy of the build) with the fan-out
       limit of the base left out of the ECO's net repair
       (``eco(max_fanout)``)
     - 1,370 cells (1.93%); sign-off ``slack`` passed at +0.054 ns (the
       pending row for setup had nothing under it), hold +0.097 ns,
       ``clocks`` passed, ``electrical`` failed on one net:
       ``u_peak_tracker.pair_sum[29]``, 13 pins at 0.96 ns at ss, which
       stood at 0.58 ns on the last round's input and rose once the round
       upsized and rerouted its loads. Revision C on it stopped at the
       edit: the ``IRQ_STATUS`` read decode now ran on met4
   * - r71
     - as r70, and both rounds after routing hold slew to 30% under the
       limit
     - 88 buffers in those rounds where r70 took 18: 1,440 cells (2.03%),
       setup +0.002 ns by the last round's estimate; not signed off
   * - r72
     - as r70, and only the second round holds slew to 30% under the
       limit
     - the last round added 55 cells and left setup at -0.428 ns by its
       own estimate, with no round after it to mend what its buffers
       cost: 1,425 cells (2.01%); not kept. The flow went back to r70's
   * - r73
     - as r70, with a third round after routing on the second's wires
       (``16_eco_post_route``); rebuilt in the working copy at commit
       0844061, where the DEF came out byte for byte as the copy's
     - the third round took two buffers for the net; 1,372 cells by the
       ECO's count. Whole sign-off with ``--record`` in the working copy:
       SIGNOFF PASS (below)

Revision B of r73
-----------------

.. code-block:: text

   SIGNOFF PASS ddmc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=125.59 setup_slack_ns=0.053825 hold_slack_ns=0.096592 eco_cell_change_pct=1.9355

Its own checks passed 7 of 7. The rebuild from r70's stages in the working
copy gave r70's DEF again, byte for byte, before the third round was added.

Revision C on r73's revision B
------------------------------

The metal-only change was remade on r73's revision B in a copy of the
build, one change at a time, each judged by sign-off's ``electrical``,
``slack``, ``frozen`` and ``equiv`` groups:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r73c
     - a reused net on met4 keeps its wiring when the change only adds
       gate pins to it, and the new pins join it by a branch from its
       nearest pin, routed on met1 to met3 (``IRQ_STATUS`` read decode)
     - that pin had no access point (DRT-0073), walled in by the net's
       own wiring, held in the session
   * - r73d
     - the net's own shapes within 0.5 um of that pin left out of the
       session
     - routed, but cut shorts where the branch met the pin, and shorts
       between the ``IRQ_ENABLE`` read decode, whose loads move to its
       carrier, and its gate's net: 63, then 138 and 264 faults
   * - r74
     - a walled-in pin is passed over and the session runs again; the
       held wiring belongs to the branch in the session
     - the pins stayed walled in; then 40 and 139 faults, the moved
       decode's shorts among them
   * - r75
     - the decode carried without moving its loads
     - routed clean; ``ahb_hwdata[5]``'s carrier, an inverter pair at the
       south edge, left 10 pins at 1.17 ns
   * - r76
     - ``ahb_hwdata[5]`` carried by a buffer alone
     - routed clean; the decode's gate, its net routed anew whole with
       the branch, 7 pins at 0.92 ns
   * - r77, r79
     - the decode's loads beyond 10 um, then 30 um, of its gate moved
     - 8, then 28 faults (10 um); clean with 0.825 ns on the gate
       (30 um)
   * - r78
     - every reused net keeps its wiring
     - most pins that a branch could start from walled in, and every pin
       of the clear strobe
   * - r80, r81
     - the nets that a spare carries keep their wiring (the decode too
       in r81); one whose every pin is walled in is routed again whole
     - routed clean; the decodes pass; one new flop's output, driving the
       nearest free buffer 103 um away, 3 pins at 0.762 ns
   * - r82, r83
     - the flops' outputs carried by the nearest buffer or inverter pair,
       then the flops' buffers taken before the carriers
     - the register file cluster's inverters, which the logic needs, went
       to the flops, and the logic took spares 159 to 208 um away: 55
       faults
   * - r84
     - each new flop taken with the buffer of its own cluster
     - routed clean; ``frozen``, ``slack`` and ``equiv`` pass;
       ``electrical`` fails on 6 pins at 0.7555 ns, the ``IRQ_STATUS``
       read decode's branch to the read term 100 um away
   * - r85
     - that decode carried by a buffer too
     - the buffers went elsewhere and the flops to farther clusters: 48
       faults; not kept
   * - r86
     - the two read terms taken from the cluster nearest the decodes'
       gates, so that the decodes drive short branches
     - 69 faults round the changed nets in that cluster; not kept
   * - r87
     - each branch started from its net's driver where that pin is open,
       so that none of the net's own wiring lies in series with it
     - 50 faults round the changed nets; not kept

r84's edits are the committed ones (commit 8ca61b5). Rebuilt in the
working copy, the whole sign-off with ``--record``:

.. code-block:: text

   SIGNOFF FAIL ddmc_revc (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
     fail slew/func/ss_100C_1v60: 6 pins over; worst spare_21_o21ai/A1 0.7555 ns (at most 0.75)
   figures: power_mw=125.61 setup_slack_ns=0.053412 hold_slack_ns=0.096592

Its own checks passed 9 of 9 (scan shift, reset, utilization, figures,
cells, spares and their fault case, layers, spare table, equivalence by
the equivalence checker).

Revision C's reach
------------------

The metal-only change must keep met4, via3, met5 and via4 as revision B
has them, and it routes each changed net anew. A reused net that revision
B routed on met4 anywhere is therefore out of reach, whatever its length
near the spares. Which of the reused nets run on met4 changes with every
revision B: ``ahb_hwdata[5]`` on r54's, the IRQ registers' reset on r68's,
the ``IRQ_STATUS`` read decode on r70's and r73's. Copies of a net found through
buffers and inverters (``nearest_copy``) serve for the write data and the
reset; a decode has no such copy. The lasting cure is in the layouts that
revision C starts from: the nets that it reuses, found from the same
registers and ports, routed below met4 in the base and in revision B.
That is not done; the branch of r73c to r84 reaches such a net without
touching its met4, but each branch adds its length to a small gate's
load, and the spares near the register file are too few for a carrier
on every reused net.
