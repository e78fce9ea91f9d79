r10 and r11: a clock tree designed from the floorplan
=====================================================

Up to r09 the tree came from the tree builder's defaults with ``clkbuf_4``
and ``clkbuf_8``. On 12,140 ``clk`` sinks it built 1,729 buffers in 16 to
21 levels, and the own clock report of r08 read 5.52 ns of insertion at
ss_100C_1v60 with 0.44 ns of skew. Tracing a register's clock path at
placement showed where the time went. From the pin at the south edge one
buffer reached the die's centre, and then five buffers stood on top of each
other at one spot, each driving three loads, before any clock gate was
reached. The builder joins far clusters in twos to fours once a tree is
deep, and it hangs the six clock gates at the bottom of the ``clk`` tree,
so their own subtrees (up to 4,402 registers behind the fine array's gate)
come on top and every ungated register is then padded with delay buffers to
match.

The router's log of r08 gave path depths of 16 to 21 levels, latencies of
5.26 to 5.54 ns, and the clock gates reached 2.78 ns before the last
register (lines in the tools' log excerpts, r10).

The tree is now built by ``flow/clock_tree.tcl`` in four steps.

1. A trunk of two ``clkbuf_16`` runs from the ``clk`` pin to the centre of
   all 12,130 register and SRAM clock pins, at (1484, 1002) um.
2. The six clock gates are placed together at the trunk's end. A first try
   put each gate at the centre of its own registers. The trunk's last
   buffer then drove seven loads spread over up to 800 um, and that one net
   cost 0.6 ns.
3. The tree builder makes one subtree behind each gate. The 2,377 ungated
   registers and the SRAMs are cut by halves into six regions of at most
   1,200 sinks and 2,500 um of span, each with a tap buffer and a subtree,
   and the taps are joined in fours. The builder is told not to hold one
   subtree back for another (``-no_tree_balance``), which had padded the
   small code-table subtrees to 2.9 ns.
4. Delay cells (``clkdlybuf4s*`` and ``clkbuf``) go in front of every
   branch root until the middle of its sinks' arrivals meets that of the
   latest branch. Each cell's delay is learnt from the rounds before, and a
   branch short by less than any cell has its last cell swapped for a
   slower one. r10 chased a target that rose with every overshoot. r11
   fixes the target at the latest branch of the first round, which settles
   in five rounds.

Results of the own clock report on the routed layout (all ``clk``
registers, parasitics extracted with the kit's maximum, nominal and minimum
rules):

.. list-table::
   :header-rows: 1

   * - figure
     - r08, stock tree
     - r10, first designed tree
     - r11, balanced tree
   * - ``clk`` insertion at ss_100C_1v60
     - 5.52 ns
     - 4.21 ns
     - 4.05 ns
   * - ``clk`` skew at ss_100C_1v60
     - 0.44 ns
     - 0.32 ns
     - 0.23 ns
   * - ``clk`` insertion and skew at ff_n40C_1v95
     - 1.93 ns, 0.12 ns (port registers)
     - 1.54 ns, 0.15 ns
     - 1.49 ns, 0.11 ns
   * - ``smp_clk`` insertion at ss_100C_1v60
     - 1.80 ns
     - 1.83 ns
     - 1.83 ns
   * - setup slack at ss, sign-off
     - +0.085 ns
     - +0.116 ns
     - +0.396 ns
   * - hold slack, sign-off
     - +0.099 ns
     - +0.128 ns
     - +0.100 ns

Skew is now within the 0.30 ns we aimed at. Insertion is not within the
3.5 ns aim. At ss a ``clkbuf_16`` stage costs 0.3 to 0.6 ns once its net
spans a few hundred microns. The trunk alone takes 1.0 ns from the pin to
the centre, and the ungated registers and the ten SRAM clock pins lie out
to the die's corners, up to 1.5 mm from the centre. Their regions need a
root, a join, a tap and a three-level subtree, which sets the latest
branch at about 4.1 ns, and every other branch is delayed to meet it. A
deeper cut of those regions (18 regions, or the SRAM pins on a branch of
their own) was tried at placement and came out later, at 4.7 and 5.3 ns,
because the extra join levels carry the longest wires. r12 went the other
way and let the ungated branch's root drive its six taps without a join
level. At placement the latest branch came 0.3 ns earlier, but the routed
layout read that root's six long wires far slower than the estimate did:
insertion 3.93 ns with registers from 3.64 to 4.66 ns (1.02 ns of skew),
and hold at -0.014 ns in the router's extraction. r12 was not kept, and the
committed tree is the one of r11.

The thin setup margin of r08 (+0.085 ns on ``map_ready`` to the stream's
``map_data`` register) came mostly from the tree. The capture register sat
0.47 ns early against the mean arrival that the port budget counts from,
and 5% OCV on 5.5 ns of tree took another 0.27 ns. With the balanced tree
the same path is still the worst at sign-off, at +0.396 ns. No RTL change
was made.

Ten worst ``clk`` setup paths of r11 at ss_100C_1v60, one for each
endpoint. They were read with the router's timer on sign-off's SPEF of the
same layout, which reads about 0.06 ns more slack than sign-off on the
worst path.

.. list-table::
   :header-rows: 1

   * - slack
     - start (unit)
     - end (unit)
   * - +0.415 ns
     - ``g_lag[4].u_farrow.first_top[1]`` (fine array, Farrow)
     - ``g_lag[4].u_farrow.second_sum[12]`` (fine array, Farrow)
   * - +0.442 ns
     - ``g_lag[4].u_farrow.first_top[1]`` (fine array, Farrow)
     - ``g_lag[4].u_farrow.second_sum[10]`` (fine array, Farrow)
   * - +0.461 ns
     - ``map_ready`` (port)
     - ``u_map_stream.map_data[16]`` (map stream)
   * - +0.534 ns
     - ``ahb_hwdata[3]`` (port)
     - ``u_regfile.irq_status[3]`` (register file)
   * - +0.567 ns
     - ``ahb_hready`` (port)
     - ``u_regfile.address[5]`` (register file)
   * - +0.573 ns
     - ``ahb_hwdata[2]`` (port)
     - ``u_regfile.irq_status[2]`` (register file)
   * - +0.581 ns
     - ``u_coarse_power.clipped_q[11]`` (coarse power unit)
     - ``u_coarse_power.cross_q[13]`` (coarse power unit)
   * - +0.693 ns
     - ``u_coarse_power.clipped_q[11]`` (coarse power unit)
     - ``u_coarse_power.cross_q[14]`` (coarse power unit)
   * - +0.694 ns
     - ``ahb_hready`` (port)
     - ``u_regfile.address[8]`` (register file)
   * - +0.708 ns
     - ``g_row[3].u_carrier.increment[10]`` (fine array, carrier NCO)
     - ``g_row[3].u_carrier.phase[31]`` (fine array, carrier NCO)

The AHB input paths carry hold delay cells (a ``dlygate4sd3_1`` of 1.2 ns
at ss on ``ahb_hwdata[1]``), because the port budget allows a minimum input
delay of zero from the mean arrival and the fast corner's hold then needs
padding. They still meet setup by more than 0.5 ns.
