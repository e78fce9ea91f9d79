r08: whole sign-off
===================

``make signoff`` ran once on 2a1073d: the layout of the flow of 2ca5d0d
(feed points of r07, core reset pipeline out of the scan chains) for the
RTL of 59d17a4, then the whole sign-off command on 8 cores and the own
checks. make had rebuilt that layout from the synthesis onwards minutes
before, so every stage was current and the run went straight to the
sign-off. It took 27 minutes 20 seconds, of which the own checks took
about three.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 55 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": ahb_hresp
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_htrans[0]
   FAIL  electrical   17 of 19 items passed, 396 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_coarse_map_1.u_macro/addr0[0] 0.8095 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst u_coarse_map_1.u_macro/addr0[0] 0.8095 ns (at most 0.75)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ddmc: run once with --record, and commit it
   SIGNOFF FAIL ddmc (not signed off): 27 passed; failed: structure, electrical, record; not applicable: frozen, rebuilt, levels, faults
   10 passed, 0 failed

Every other group passed: lock, design, size, bench, coverage, mutants,
gatesim, equiv, rtl, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc,
constrained, exceptions and goals. The last line is the own checks'.

Structure. The response is tied to OKAY, the slave decodes no byte
address and it reads only ``ahb_htrans[1]``, all as the interface
description states (FIREBRAT-DDMC interface, AHB-Lite slave). These were
listed under ``[[allow]]`` with their reasons in 0682565, after the run
had started. The structure check of the recording run below, on the same
layout, then passed (7 of 7), so no pending row was written for them.

Electrical. One SRAM address pin is over the slew limit at the slow
corner, in both modes. Its net was given a ``clkbuf_1`` by hold repair at
global route, after the last slew repair of that stage, and the buffer
drives the SRAM pin and the peak tracker's input register over about
120 um. The flow's own extraction read 0.75 ns there, exactly at the
limit, and sign-off's extraction 0.81 ns. Both items stand in
``signoff/pending``. The fix is a slew repair after every hold repair.

Record. ``runs/signoff.csv`` did not exist yet. A run with ``--record``
of the groups that carry recorded figures (bench, size, placement,
routing, power, slack, constrained, exceptions and goals), and of
structure, wrote their 17 figures from the same layout, equal to those of
the whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (groups one by one)
     - r08 (whole run)
   * - setup slack (ss, func)
     - +0.713 ns
     - +0.085 ns, ``map_ready`` to ``u_map_stream.map_data[16]``
   * - hold slack (ff)
     - +0.091 ns
     - +0.099 ns
   * - clock latency, skew, port skew (ss)
     - 4.72, 0.35, 0.18 ns
     - 5.52, 0.44, 0.24 ns
   * - slew over the limit (ss)
     - 0
     - 1 pin, 0.81 ns
   * - power on the workload
     - 186.3 mW
     - 187.9 mW
   * - drop, VDD and VSS
     - 0.44%, 0.45% (every strap fed)
     - 0.61%, 0.62% (every fourth strap)
   * - signal wire, router violations, DRC
     - 2.70 m, 0, 0
     - 2.72 m, 0, 0
   * - mutants caught (all, control)
     - not run
     - 93.3%, 95%
   * - bench pass, block and handoff cycles
     - not run
     - 16,432, 65,731, 7

Setup slack fell from +0.713 to +0.085 ns. The worst path now starts at
the map stream's ready input, whose 3.8 ns budget counts from the mean
clock arrival, and ends at the enable of the stream's data register. It
passes, but with little margin, and was not looked into further. The bench
meets the pass limit of 16,432 cycles exactly. Power and drop rest on the
SRAMs' estimated 8 mW each, and every path through an SRAM on its typical
view, so those figures are estimates. DRC and LVS take the SRAMs as the
kit's black boxes, and density was not checked.
