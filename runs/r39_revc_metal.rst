r39: revision C in metal alone on revision B
============================================

Revision C was made on revision B's routed database of r38 by the gate
edits of ``eco/revc/gates.tcl`` (``make revc-layout``, 2 minutes: edits,
proof, one routing round, splice and rule check) and signed off with
``make signoff-revc SIGNOFF_FLAGS=--record``.

The change
----------

It takes 25 spares: 21 gates and the two flops of one cluster for
``irq_status[5]`` and ``irq_enable[5]``, and two spare buffers that carry
the flops' outputs to the logic. Three tie-cell pins change the revision
byte. The edited netlist, with the unused spares left out and the two
flops named as their registers, was proved equal to the resynthesized
revision-C netlist before any wire moved (``0 points of the edited
netlist differ from revision C``).

The taken spares by type, against the free ones within 150 um of the
registers that the change reads and writes (``make revc-spare-table``):

.. code-block:: text

   type      taken      free near  free in all
   a21oi         4              7           51
   buf           3              8           52
   flop          2             21          108
   inv           6             18          104
   mux2          2              9           53
   nand2         3              9           52
   nor2          2             10           53
   o21ai         2              9           53
   xor2          1             10           54
   near: within 150 um of 5 anchors

Layers and nets
---------------

50 nets changed; 48 of them carry wiring (the other two are the old
outputs of two tie cells, now with no pin beside their driver). Routed
alone on met1 to met3, with every other net held as special wiring, they
took 4.3 mm of wire. The masks that a metal-only
revision cuts again, from ``make revc-layers`` against revision B's DEF:

.. code-block:: text

   layers changed: li1 mcon met1 via met2 via2 met3
   nets rerouted: 48

No net whose revision-B wiring reaches met4 was rerouted, so met4, via3,
met5 and via4 are unchanged, and sign-off's ``frozen`` group holds them
so (``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline``
and the four layers).

How it got there
----------------

The first layout (r39a) put the EDGE logic in two clusters 140 um apart
and drove the EDGE net to the register file from an o21ai: its slew was
3.1 ns at ss, and four other new branches were 0.76 to 1.02 ns against the
0.75 ns limit. The logic now sits in the one cluster nearest the tracker's
result registers, EDGE leaves on that cluster's buf_8, the two flops reach
their loads through spare buffers, and ``ahb_hwdata[5]`` is inverted in the
nearer cluster. Sign-off's ``electrical`` group then passed.

While r39a's whole sign-off ran, a make of the layout rewrote it, and a
spare check's fault test rebuilt a base layout inside revision B's
folder through a nested make. Both runs were stopped and not used; the
fault test now runs the check itself (ec8bb31), and revision B's layout
was rebuilt, equal to r38's bit for bit (DEF 596f6186).

Sign-off
--------

``make signoff-revc SIGNOFF_FLAGS=--record`` (32 minutes, then 6 minutes
of own checks):

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        47 of 48 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN ddmc_revc (not signed off): 29 passed; open: slack

The open item is revision B's setup miss (-0.1529 ns at 3 endpoints, the
threshold adder), which revision C does not touch. Hold +0.115 ns, power
192.5 mW. Own checks 9 of 9 passed: scan shift through the 24 chains with
the two taken flops (1,280 cycles at 25 MHz), the four-state reset check,
the clock report, the bench figures (handoff 7 cycles), no cell added,
removed, moved or resized against revision B, every spare in place and
every untaken one tied (and the fault test), the layer report, the spare
table, and the equivalence checker on the routed netlist against the
revision-C RTL (EQUIVALENT). Utilization, a figure: 62.31% placed, the
revision-C netlist 58.31% over the core.
