Integration notes
=================

FIREBRAT-DDMC is one flat hard block for the receiver chip, with one
instance. This page says what the chip must provide and what it gets back.
Ports and registers are in the interface description.

Clocks
------

``clk`` is the core clock, shared with the AHB fabric, at 106 MHz.
``smp_clk`` comes from the nadir front end at 16.368 MHz and has no phase
relation to ``clk``. In scan shift both run at 25 MHz. The block has no
clock output and no divided clock.

The block's SDC counts the port budgets from the mean arrival of each clock
at the block's registers, so the chip's clock tree should deliver ``clk`` to
the block's pin balanced against the AHB fabric's registers and the
formatter's registers. The budget outside the block is 4.7 ns each way for
AHB-Lite and ``irq``, 3.8 ns each way for the map stream, 4.2 ns for
``nav_epoch`` and 27 ns of the sample period for ``smp_data``.

Resets
------

``ahb_hresetn`` is the AHB reset. It may be asserted at any time, and must
be released in step with ``clk`` (from the chip's reset synchronizer), held
low for at least two ``clk`` cycles. ``smp_rst_n`` is the front end's reset,
asserted at any time, at least two ``smp_clk`` cycles long, and released at
any time, since the block synchronizes it. Either reset may be applied
alone; the specification's section on resets says what each does.

Software
--------

A typical start: write ``PRN``, ``DELAY``, ``DOPPLER``, ``IF``,
``CODE_RATE``, ``SCALE`` and ``INTEGRATION``, enable the interrupts of
interest, then set ``CTRL.ENABLE``. The block frames a block at the next
epoch and streams a coarse and a fine map at the end of every integration
period. New settings take effect at the next period; ``STATUS.PENDING`` and
``STATUS.PERIOD`` tell which. A formatter that stalls makes the block skip
whole periods, counted in ``DROPS.BUSY_BANKS``.

Scan
----

``scan_en`` high selects shift on every scan flip-flop and turns off every
SRAM's chip selects. There are 24 chains: chain 0 on ``smp_clk``, chains 1
to 23 on ``clk``. Hold ``scan_en`` low in functional operation.

Hand-off views
--------------

``make views`` builds the GDS, LEF, Liberty for each corner, the netlist,
SPEF and both SDCs under ``build/``. The SRAMs' Liberty is typical only, so
every figure on an SRAM path is an estimate.
