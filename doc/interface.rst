FIREBRAT-DDMC interface
=======================

This is what the block shows at its ports and in its registers. The
function behind it is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - \-
     - south
     - core clock, 106 MHz, also the AHB clock
   * - ``ahb_hresetn``
     - in
     - ``clk``
     - south
     - core reset, active low, released in step with ``clk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - ``clk``
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ``clk``
     - south
     - AHB-Lite slave outputs, each straight from a register
   * - ``irq``
     - out
     - ``clk``
     - south
     - interrupt, active high level, from a register
   * - ``smp_clk``
     - in
     - \-
     - west
     - sample clock, 16.368 MHz, asynchronous to ``clk``
   * - ``smp_rst_n``
     - in
     - ``smp_clk``
     - west
     - sample-domain reset, active low, asynchronous assertion
   * - ``smp_data[1:0]``
     - in
     - ``smp_clk``
     - west
     - sample, bit 1 sign (1 negative), bit 0 magnitude (1 for 3)
   * - ``nav_epoch``
     - in
     - ``clk``
     - west
     - code epoch strobe, high for one ``clk`` cycle per millisecond
   * - ``map_valid``, ``map_data[31:0]``, ``map_last``
     - out
     - ``clk``
     - east
     - map stream, each straight from a register
   * - ``map_ready``
     - in
     - ``clk``
     - east
     - map stream ready from the formatter
   * - ``scan_en``
     - in
     - \-
     - north
     - scan shift enable; 0 in functional operation
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - ``smp_clk`` (chain 0), ``clk`` (1 to 23)
     - north
     - scan chains

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block (func)
   * - AHB-Lite inputs and outputs, ``irq``
     - 4.7 ns
   * - ``map_*``
     - 3.8 ns
   * - ``smp_data``
     - 27 ns of the ``smp_clk`` period
   * - ``nav_epoch``
     - 4.2 ns

Budgets count from the mean clock arrival at the registers. An AHB path from
input to output would need 4.7 + 4.7 + 0.283 ns of uncertainty, 9.68 ns in
all, more than the 9.434 ns period, so no combinational path joins an input
to an output port.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[11:2]``; ``ahb_haddr[1:0]`` are ignored. A
transfer is taken in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high. ``ahb_hresp`` is always 0 (OKAY).

* A write has no wait state. Its data is taken from ``ahb_hwdata`` in the
  data phase and the register holds the new value from the next cycle. Only
  ``ahb_hsize`` = 2 (word) writes take effect; narrower writes are ignored.
* A read has one wait state. ``ahb_hreadyout`` is 0 in the first cycle of
  the data phase and 1 in the second, when ``ahb_hrdata`` holds the value.
  A read in the address phase right after a write to the same register
  returns the written value. Any ``ahb_hsize`` reads the whole word.
* An address that names no register reads 0 and ignores writes.
* Outside read data phases ``ahb_hrdata`` holds its last value, and is 0
  after reset.
* In all other cycles, in reset too, ``ahb_hreadyout`` is 1.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0xDD3C0A00 + L
     - 31:16 = 0xDD3C, 15:8 = revision (0x0A; 0x0B for revision B, 0x0C for revision C),
       7:0 = L
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``ENABLE``: epochs frame blocks; 8 ``CLEAR``: writing 1 clears
       ``PERIODS``, ``DROPS``, ``EPOCH[31:16]`` and the three cycle figures,
       and reads 0
   * - 0x008
     - ``PRN``
     - RW
     - 0
     - 4:0 = PRN minus 1
   * - 0x00C
     - ``DELAY``
     - RW
     - 0
     - 31:0 = predicted delay ``D`` in 2^-22 chip
   * - 0x010
     - ``DOPPLER``
     - RW
     - 0
     - 31:0 = predicted Doppler as a carrier increment, two's complement
   * - 0x014
     - ``IF``
     - RW
     - 0
     - 31:0 = intermediate frequency as a carrier increment
   * - 0x018
     - ``CODE_RATE``
     - RW
     - 0
     - 15:0 = signed offset of the code rate from 262,144 (2^-22 chip per
       sample)
   * - 0x01C
     - ``SCALE``
     - RW
     - 0
     - 3:0 = ``COARSE`` shift, 7:4 = ``FINE`` shift
   * - 0x020
     - ``INTEGRATION``
     - RW
     - 1
     - 4:0 = ``N``, blocks per period (0 counts as 1)
   * - 0x024
     - ``MARGIN``
     - RW in revisions B and C, RO in revision A
     - 0
     - 1:0 = ``K``; reads 0 in revision A
   * - 0x028
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 4:0 (5:0 in revision C), one bit for each bit of ``IRQ_STATUS``
   * - 0x02C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 ``MAP_SENT``, 1 ``PERIOD_DONE``, 2 ``DROP``, 3 ``SATURATED``,
       4 ``SAMPLE_RESET``, 5 ``EDGE`` (revision C only; reads 0 and
       ignores writes before it)
   * - 0x030
     - ``STATUS``
     - RO
     - 0
     - 0 filling, 1 coarse busy, 2 fine busy, 3 stream busy (from the
       cycle after a map starts to the cycle of its last accept), 4
       ``PENDING``,
       5 sample domain in reset, as the core sees it after its two-stage
       synchronizer, 6 coarse table refilling, 7 fine table
       refilling, 31:16 = ``PERIOD``, the number that the next accepted
       period will carry (periods accepted since reset, modulo 2^16; not
       cleared by ``CLEAR``)
   * - 0x034
     - ``PERIODS``
     - RO
     - 0
     - 15:0 = periods accepted, 31:16 = maps sent
   * - 0x038
     - ``DROPS``
     - RO
     - 0
     - 7:0 = ``OVERRUNS``, 15:8 = ``BUSY_BANKS``, 23:16 = ``EARLY``,
       31:24 = ``RESETS``
   * - 0x03C
     - ``EPOCH``
     - RO
     - 0
     - 3:0 = ``o``, 6:4 = ``f`` of the last epoch word, 31:16 = epoch words
       received
   * - 0x040
     - ``PEAK``
     - RO
     - 0
     - 4:0 = ``d``, 10:8 = ``M``, 12 = upper bin greater, of the last block
       mapped by the coarse array; 31:16 = number of such blocks
   * - 0x044
     - ``PEAK_SUM``
     - RO
     - 0
     - 31:0 = that pair's 33-bit sum shifted right by one
   * - 0x048
     - ``WINDOW``
     - RO
     - 0
     - 31:0 = window centre ``C`` of the newest period that has one
   * - 0x04C
     - ``PASS_CYCLES``
     - RO
     - 0
     - largest ``pass_cycles`` of either array
   * - 0x050
     - ``BLOCK_CYCLES``
     - RO
     - 0
     - largest ``block_cycles`` of either array
   * - 0x054
     - ``HANDOFF_CYCLES``
     - RO
     - 0
     - largest ``handoff_cycles``

Counters saturate at their largest value. ``PERIODS[31:16]`` counts maps of
either kind whose last word was accepted. Bits outside the listed fields
read 0 and ignore writes.

Events and interrupt
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - set in the cycle after
   * - ``MAP_SENT``
     - a map's last word is accepted
   * - ``PERIOD_DONE``
     - the last map write of a period's fine map
   * - ``DROP``
     - ``OVERRUNS``, ``BUSY_BANKS`` or ``EARLY`` would increment
   * - ``SATURATED``
     - the last map write of a map whose saturation flag is set
   * - ``SAMPLE_RESET``
     - ``RESETS`` would increment
   * - ``EDGE`` (revision C)
     - ``PEAK`` is updated for a block whose chosen pair has ``d = 0`` or
       ``d = 2L - 2`` (its lower bin is delay bin 0 or its upper bin is
       delay bin ``2L - 1``)

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered, so it follows
a change of either register one cycle later. Writing 1 to a bit of
``IRQ_STATUS`` clears it; an event in the same cycle as the clearing write
wins and leaves the bit set.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A counter that increments in the same cycle as ``CTRL.CLEAR`` takes
  effect reads 0 afterwards: the clear wins.
* A settings write in the same cycle in which a period's copy is taken is
  not in that copy, and leaves ``PENDING`` set.
* The cycle figures record the larger of the old and the new value; a
  figure recorded in the cycle of ``CLEAR`` is lost. ``pass_cycles`` and
  ``block_cycles`` are recorded in the cycle of their last map write, and
  ``handoff_cycles`` in the cycle of the fine array's first read.
* Two counters never share a cycle's increment: each event has its own.

Figures
-------

The bench reads ``PASS_CYCLES``, ``BLOCK_CYCLES`` and ``HANDOFF_CYCLES`` at
the end of its workload and prints them as ``FIGURE pass_cycles``,
``FIGURE block_cycles`` and ``FIGURE handoff_cycles``.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
     - designed value
   * - ``pass_cycles``
     - first block read of a pass to its last bin's map write, inclusive
     - 16,432
     - 16,384 + 4L
   * - ``block_cycles``
     - first read of pass 0 to the last map write of pass 3, inclusive
     - 66,000
     - 65,539 + 16L
   * - ``handoff_cycles``
     - last coarse map write of a block to the fine array's first read for
       it, with the fine array idle
     - 10
     - 7
