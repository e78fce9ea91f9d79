Integration notes
=================

FIREBRAT-DDMC is one flat hard block for the receiver chip, with one
instance. It comes in three revisions built on the same frozen layout:
revision A (the base, from release 1.1 with spare cells), revision B,
which adds the peak margin by a functional ECO, and revision C, which adds
the ``EDGE`` interrupt in metal alone on revision B. The chip takes one of
them. The README gives which of them are signed off. This page says what the chip must provide and
what it gets back. Ports and registers are in the
interface description.

Outline and pins
----------------

The die is 2724.58 by 1963.84 um in both revisions. Signals reach the
block on met2 (north and south edges) and met3 (east and west edges).
Signal routing inside uses met1 to met4, and the block's grid uses met4
and met5.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - where
   * - south
     - ``clk``, ``ahb_*``, ``irq``
     - the 55 um bus channel between the second and third south SRAMs
   * - west
     - ``smp_clk``, ``smp_rst_n``, ``smp_data[1:0]``, ``nav_epoch``
     - the middle third of the centre's height
   * - east
     - ``map_valid``, ``map_ready``, ``map_data[31:0]``, ``map_last``
     - between the coarse and the fine map SRAM pairs
   * - north
     - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - spread along the edge

The pin order is the same in both revisions, and the LEF of each
revision's hand-off views gives the exact shapes.

Clocks
------

``clk`` is the core clock, shared with the AHB fabric, at 106 MHz.
``smp_clk`` comes from the nadir front end at 16.368 MHz and has no phase
relation to ``clk``. In scan shift both run at 25 MHz. The block has no
clock output and no divided clock.

Inside the block ``clk`` passes through latch-based clock gates
(``sky130_fd_sc_hd__sdlclkp``): one for each array, power unit and code
table, one for each bank of registers that holds its value in most cycles,
and one for each used SRAM port, enabled by that port's select. While
``scan_en`` is high every register gate is open, and the SRAM gates stay
closed because the selects are off. The tree is balanced through the
gates, so a gated bank sees the clock when its plain neighbours do.

The clock tree is the same in all three revisions: the ECO added no clock
buffer and moved none, and its new registers hang on existing leaves.
Insertion delay is the mean arrival over every register of the clock,
from the block's pin, with parasitics extracted at each corner, and skew
is the spread of those arrivals at the registers on port paths
(revision A, own clock report of run r46):

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk`` insertion (port-register skew)
     - 3.59 ns (0.77 ns)
     - 1.95 ns (0.41 ns)
     - 1.28 ns (0.28 ns)
   * - ``smp_clk`` insertion (port-register skew)
     - 1.10 ns (0.08 ns)
     - 0.62 ns (0.05 ns)
     - 0.42 ns (0.04 ns)

In revision B the leaves that took the new registers carry more load, so
their registers see the clock up to 0.07 ns later at ss. The
revision's own figures are in its clock report and its hand-off views.

The block's SDC counts the port budgets from the mean arrival of each clock
at the block's registers, so the chip's clock tree should deliver ``clk`` to
the block's pin early by the insertion above, balanced against the AHB
fabric's registers and the formatter's registers.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block, each way
   * - ``ahb_*`` and ``irq``
     - 4.7 ns of the ``clk`` period
   * - ``map_*``
     - 3.8 ns of the ``clk`` period
   * - ``nav_epoch``
     - 4.2 ns (input)
   * - ``smp_data``
     - 27 ns of the ``smp_clk`` period (input)

Minimum delays are zero from the mean arrival. Every output comes straight
from a register. The block's own timing assumes a ``buf_2`` driving each
input and 10 fF on each output.

Resets
------

``ahb_hresetn`` is the AHB reset. It may be asserted at any time, and must
be released in step with ``clk`` (from the chip's reset synchronizer), held
low for at least two ``clk`` cycles. ``smp_rst_n`` is the front end's reset,
asserted at any time, at least two ``smp_clk`` cycles long, and released at
any time, since the block synchronizes it. Either reset may be applied
alone; the specification's section on resets says what each does.

Power
-----

The supplies are ``VDD`` and ``VSS`` (the SRAMs' ``vccd1`` and ``vssd1``
are joined to them). The grid's met5 straps run east to west every
27.2 um. The block expects the chip's rails at both ends of every fourth
strap, on the west and east edges, 36 points for each supply, as listed in
``signoff/ddmc.sources.toml``. The block's static IR drop with those
feeds is 0.37% of the rail (run r46), an estimate that rests on 8 mW for
each SRAM.
The chip's own drop up to these points adds to it within the 2.5% limit.

On the bench's workload at 106 MHz, revision A takes 123.6 mW by
sign-off's power check (run r46): 43.2 mW in the standard cells, 0.4 mW in
the SRAMs by their own typical Liberty and the 80 mW that sign-off adds
as 8 mW for each SRAM. The SRAM figures are estimates, since the macros
have a typical view only and their Liberty charges energy on clock edges
alone; with their clocks gated the macros see an edge only in a cycle
that accesses them. Activity comes from a simulation without cell
delays, so glitch power is left out.

Software
--------

A typical start: write ``PRN``, ``DELAY``, ``DOPPLER``, ``IF``,
``CODE_RATE``, ``SCALE`` and ``INTEGRATION``, enable the interrupts of
interest, then set ``CTRL.ENABLE``. The block frames a block at the next
epoch and streams a coarse and a fine map at the end of every integration
period. New settings take effect at the next period; ``STATUS.PENDING`` and
``STATUS.PERIOD`` tell which. A formatter that stalls makes the block skip
whole periods, counted in ``DROPS.BUSY_BANKS``.

Revisions
---------

Software tells the revisions apart by the revision byte of ``ID``
(bits 15:8): 0x0A for revision A, 0x0B for revision B, 0x0C for revision
C. Revision C adds bit 5 (``EDGE``) to ``IRQ_STATUS`` and ``IRQ_ENABLE``,
and ``irq`` includes it; in revisions A and B that bit reads 0. In revision B,
``MARGIN`` (0x024) is read and write and its field ``K`` (bits 1:0) sets
the peak margin of the period's settings. In revision A it reads 0 and
ignores writes. With ``K = 0`` revision B behaves exactly as revision A.

.. list-table::
   :header-rows: 1

   * - view
     - differs between the revisions
   * - GDS, netlist
     - the register file, the settings copy and the peak tracker's cells
       and wires that the ECO added, and the base cells that it removed
       (see the ECO description); no base cell moved
   * - LEF
     - no: outline, pins and obstructions are the same
   * - Liberty
     - only in arc values of paths through the changed logic
   * - SPEF
     - in the nets that the ECO added or rerouted
   * - SDC
     - no: every revision uses the same constraints

Revision C differs from revision B in wires and vias only: the same cells
in the same places, fill included, with 48 nets routed again on met1 to
met3 and the masks of li1, mcon, met1, via, met2, via2 and met3 cut anew.
Its LEF is revision B's; its netlist, SPEF and Liberty differ in the
nets and arcs of the spare cells that it takes. A later metal change can
use the 749 spare cells that are left.

Scan
----

``scan_en`` high selects shift on every scan flip-flop and turns off every
SRAM's chip selects. There are 24 chains: chain 0 on ``smp_clk``, chains 1
to 23 on ``clk``. Hold ``scan_en`` low in functional operation. Revision B's
new flip-flops join existing chains, so their lengths differ between
revisions A and B; revision C uses two spare flip-flops that were in the
chains from the start, so its chains are revision B's. Each revision's scan report gives them.

Hand-off views
--------------

``make views`` builds, for revision A under ``build/handoff``, the GDS, LEF,
Liberty for each corner, the netlist, SPEF for each corner and both SDCs.
``make revb-views`` builds the same for revision B under
``build/revb/handoff`` and ``make revc-views`` for revision C under
``build/revc/handoff``. None of them is committed. The SRAMs' Liberty is
typical only, so every figure on an SRAM path is an estimate.
