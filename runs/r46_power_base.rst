r46: the base respun for power, whole sign-off in the working copy
==================================================================

The gated RTL (register gates and SRAM port gates, commit 847feb6 with
the tracker's and stream's arrays packed), the clock tree built for power
of r44 and the sizing stage were built from synthesis to GDS in
``build/flow`` and signed off with ``signoff run signoff/ddmc.toml
--record`` (34 minutes). The run before it, r45, on the same flow with
the arrays unpacked, passed every group but ``rtl``, whose reading of the
RTL found a memory with four write clocks that it could not map.

.. code-block:: text

   SIGNOFF PASS ddmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=57884 cell_area_um2=7.2159e+05 wire_length_um=2.7318e+06
            power_mw=123.55 setup_slack_ns=0.47669 hold_slack_ns=0.066962
            cell_power_mw=43.175

The own checks passed 13 of 13 (scan shift through 24 chains, the
four-state reset check, utilization 57.62% starting and 60.86% placed,
the clock report, figures, spares and their fault cases, the power
table's fault case). The clock report at ss gives a ``clk`` insertion
of 3.591 ns (registers from 2.598 to 4.096 ns) and 0.768 ns of skew at
the port registers, both over their aims of 3.5 and 0.30 ns. Sign-off's
``clocks`` group measures port skew from the mean arrival, 0.444 ns
against its limit of 0.5 ns, and the worst clock-pin slew at tt,
141.9 ps against 150 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r41)
     - r46
   * - cell power
     - 59.66 mW
     - 43.17 mW
   * - flip-flops behind gates / on ungated clocks
     - 17.14 / 10.54 mW
     - 15.93 / 4.30 mW
   * - clock buffers
     - 21.50 mW
     - 12.47 mW
   * - clock gates
     - 0.04 mW (6 gates)
     - 0.22 mW (69 gates)
   * - combinational
     - 9.89 mW
     - 9.79 mW
   * - SRAMs by their Liberty (estimate)
     - 51.54 mW
     - 0.38 mW
   * - ``power_mw``
     - 191.20 mW
     - 123.55 mW
   * - setup, hold
     - +0.325, +0.115 ns
     - +0.477, +0.067 ns
   * - ``clk`` insertion, port-register skew (own report, ss)
     - 4.56, 0.31 ns
     - 3.59, 0.77 ns
   * - clock buffers (16 / 8 / 4 / 2 / 1 / delay cells)
     - 615 / 533 / 0 / 1 / 2 / 16
     - 167 / 495 / 429 / 83 / 114 / 30
   * - cells synthesized, placed
     - 59,962, 72,838
     - 57,884, 66,870
   * - starting utilization, placed
     - 57.91%, 61.2%
     - 57.62%, 60.86%
   * - spare cells
     - 770 (55 clusters)
     - 658 (47 clusters)
   * - IR drop
     - 0.62%
     - 0.37%

Cell power by unit (mW, ``make power-table``)
----------------------------------------------

.. code-block:: text

   unit                  flops  gated  flops mW  clock mW  comb. mW  other mW  total mW
   u_fine_array           5462   5445    10.194     0.025     6.529     0.000    16.747
   (clock tree)              0      0     0.000    12.468     0.000     0.000    12.468
   u_coarse_array         3473   3456     5.877     0.036     2.013     0.000     7.926
   u_regfile               341    113     1.131     0.026     0.861     0.000     2.018
   u_peak_tracker          416    128     1.218     0.012     0.001     0.000     1.230
   u_buffer_manager        173     32     0.648     0.003     0.028     0.000     0.679
   u_sequencer             479    366     0.557     0.014     0.041     0.000     0.612
   spares                    0      0     0.000     0.000     0.003     0.471     0.474
   u_map_stream            211    132     0.384     0.012     0.004     0.000     0.400
   u_sample_ram_4           33     32     0.007     0.006     0.120     0.000     0.133
   top                      15      0     0.063     0.000     0.052     0.000     0.116
   u_sample_ram_2           33     32     0.007     0.006     0.078     0.000     0.091
   u_ingest                 72      0     0.062     0.000     0.024     0.000     0.085
   u_window                368    363     0.025     0.012     0.000     0.000     0.037
   u_sample_ram_0           33     32     0.007     0.006     0.019     0.000     0.032
   u_sample_ram_3           33     32     0.007     0.006     0.006     0.000     0.019
   u_sample_ram_1           33     32     0.007     0.006     0.005     0.000     0.018
   u_sample_ram_5           33     32     0.007     0.006     0.005     0.000     0.018
   u_fine_map_0             33     32     0.004     0.009     0.000     0.000     0.013
   u_coarse_map_0           33     32     0.004     0.009     0.000     0.000     0.013
   u_fine_map_1             33     32     0.004     0.009     0.000     0.000     0.013
   u_coarse_map_1           33     32     0.004     0.009     0.000     0.000     0.013
   u_fine_power            438    438     0.004     0.003     0.003     0.000     0.011

What is left
------------

The insertion and port-register skew aims are missed: the registers'
arrivals spread from 2.598 to 4.096 ns at ss. Which branches set the two
ends was not analysed in this run. The balance between branches only adds
delay, so a late branch raises the rest.

Revision B on this base passed its own checks (7 of 7, cells at 2.00%)
and, in its whole sign-off, every group that had finished when the run
was stopped but ``clocks``: 76 clock pins up to 164 ps at the typical
corner against 150 ps, on leaves beside the tracker. The ECO found no leaf
within its slew target for 73 of its 174 new registers there, because
the base sized those leaves for about four new flops each and the ECO
gathers up to eight beside the tracker's rows (finding P2). Four trials
followed:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r47
     - the base's leaves beside the room sized for eight new flops each
     - base ``slack`` FAIL, -0.160 ns on ``map_ready`` into
       ``maps_sent_next[11]`` (the ungated tree's mean arrival rose to
       4.18 ns), port skew 0.505 ns
   * - r48
     - revision B's ECO tries 40 leaves within 120 um
     - 59 new registers over the ECO's slew target, cells 2.02% (over 2%)
   * - r48, first
     - revision B's ECO joins at most four new flops to a leaf
     - 85 new registers over the slew target (stopped)
   * - r50
     - the base's leaves sized for one new flop for each sum register
       that they clock, and one more
     - base ``clocks`` FAIL, port skew 0.518 ns and 10 clock pins up to
       157.5 ps at tt (``u_map_stream.map_data``), setup +0.457 ns

None was kept: r49 rebuilt the base and revision B with r46's settings
(both DEFs equal r46's) and remade revision C on them (26 spares, 52
nets, proved before routing, no violation round the changed nets). Both
changes of the leaves beside the room moved the mean clock arrival at the
port registers, by sign-off's ``clocks`` group at ss, from 3.716 ns (r46)
to 4.181 (r47) and 4.218 ns (r50), so the leaves there need room in a way
that the tree above them does not see. That is the next step.

Revision C on this revision B
-----------------------------

The query-based gate edits stopped by name three times on this revision
B (an active-low write enable, an a21boi whose register output also
hides the data input, and a clear strobe built from the decode's own
leaves), each fixed in commit 5827ba3. They then took 26 spares (24 gates,
2 flops on ungated leaves) and 52 nets, proved equal to the resynthesized
revision-C netlist and routed with no violation round the changed nets.
Sign-off's ``electrical`` found 17 pins over 0.75 ns at ss, worst the
read-phase copy's buffer at 0.992 ns, which took a 95 um branch to a spare
inverter placed by the read term. With that inverter placed where the copy
runs nearest the term (r51), 13 pins stay over, up to 0.957 ns, on the
``IRQ_STATUS`` clear strobe and the ``IRQ_ENABLE`` read decode, whose own
small gates now drive branches to the spares. ``frozen``, ``equiv`` and
``slack`` passed; ``clocks`` fails on revision B's leaves.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 122 s
   FAIL  electrical   17 of 19 items passed, 167 s
           fail slew/func/ss_100C_1v60: 13 pins over; worst spare_23_nand2/A 0.9573 ns (at most 0.75)
   PASS  slack        45 of 45 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 220 s
   OPEN  clocks       14 of 16 items passed, 311 s

Revision C's own checks on r51 passed 9 of 9: scan shift through every
chain, the four-state reset check and the clock report, the edge run's
figures, no cell added, moved, resized or removed, the spares and their
fault case, the layers (li1 to met3 changed, 50 nets rerouted), the spare
table and the equivalence checker's proof of the routed netlist.
