FIREBRAT-DDMC specification
===========================

FIREBRAT-DDMC computes delay-Doppler maps of the GPS L1 C/A reflection seen
by the nadir antenna of a spaceborne reflectometry receiver. Every 1 ms block
of 2-bit samples is mapped twice. The coarse array maps it at 1-chip by
500 Hz steps around the predicted specular point, a peak tracker finds the
strongest pair of adjacent delay bins, and the fine array recomputes the same
block at 0.05-chip by 100 Hz steps around that pair. Both maps leave on a
valid/ready stream. The block is flat, in sky130hd, with ten SRAM macros, and
runs from a 106 MHz core clock (``clk``) and the front end's 16.368 MHz
sample clock (``smp_clk``).

Ports and registers are listed in the interface description. This document
gives the function, the timing that can be seen at the ports, and the
physical plan. Every number here binds the RTL and the reference model
alike.

Sizes
-----

``LAG_COLUMNS`` (L below) in package ``ddmc_pkg`` sets the size. Both arrays
have 4 Doppler rows and L lag columns. A map is 2L delay bins by 8 Doppler
bins, held at address ``m*32 + j`` of a 256x32 SRAM (Doppler bin ``m``,
delay bin ``j``), so any L from 4 to 12 fits.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - Doppler rows per array
     - 4
   * - lag columns per array (L)
     - 12, set by trial synthesis (range 4 to 12)
   * - cells
     - about 85,000 planned; at L = 12, 60,468 synthesized and 71,794 in
       the routed layout (well taps and fillers apart)
   * - samples per block
     - 16,368
   * - words per buffer
     - 1,024 (two 512x32 SRAMs)
   * - buffers
     - 3
   * - coarse accumulators (I and Q)
     - 18 bits, signed
   * - fine accumulators (I and Q)
     - 25 bits, signed
   * - fine replica
     - 8 bits, signed
   * - map bins
     - 32 bits, unsigned, saturating

The widths follow from the largest sums. A mixed sample is at most 6 in
magnitude, so a coarse sum over 16,368 samples stays below 98,208, within 18
bits. A fine product is at most 6 x 128 = 768, so a fine sum stays below
12.6 million, within 25 bits.

Samples and block framing
-------------------------

Sample format
~~~~~~~~~~~~~

``smp_data[1]`` is the sign (1 for negative) and ``smp_data[0]`` the
magnitude (1 for 3, 0 for 1), so a sample is one of +1, +3, -1, -3.

Sample ingest
~~~~~~~~~~~~~

On every ``smp_clk`` edge the ingest registers ``smp_data`` at the pin and
packs it into a 32-bit word, the first sample in bits 1:0 and the sixteenth
in bits 31:30. The packer's slot counter runs freely from 0 to 15 from the
sample reset. The sample registered at pin in the edge after the reset
synchronizer releases goes to slot 0. When slot 15 is written the complete
word is copied into a held-word register and a word toggle flips. Nothing
else crosses between the clocks in this direction, and nothing crosses from
``clk`` to ``smp_clk``.

In the core domain the toggle passes a two-stage synchronizer and one more
register. A word is received in the cycle in which that register differs
from the toggle reference register; the held word is then copied into the
core domain and the reference takes the register's value. The extra stage
matters at a sample reset, which clears a toggle of 1 in the same instant as
it asserts the reset state. The reset state crosses in two stages, so the
core domain sees the reset no later than the toggle's fall, and the fall is
never taken for a word. The held word is
stable for 16 sample periods (about 100 core cycles), so it is safe to copy
once the toggle has crossed.

Epoch placement
~~~~~~~~~~~~~~~

``nav_epoch`` is registered at the pin. The buffer manager counts core
cycles since the last received word (0 in the cycle that receives a word,
saturating at 255). In the cycle in which the registered epoch is 1, with
``c`` the count in that cycle, the epoch's position in the word being packed
is

  ``p = min(c * 632 + 948, 65535)``, offset ``o = p[15:12]``, fraction
  ``f = p[11:9]``

where 632 is 4096 x 16.368 / 106 rounded down, so ``p`` is in 1/4096 of a
sample. The 948 (1.5 cycles) takes out the receiver's own latency: a word's
last sample leaves the pin register in the same sample edge that flips the
toggle, the toggle is received 2.5 core cycles later on average, and the
registered epoch lags the strobe by one cycle. The fraction is in eighths
of a sample. The epoch belongs to the next word received after that cycle,
called the epoch word. In a cycle that both receives a word and sees an
epoch, the word is handled with the epoch state from before, and the new
epoch then waits for the next word with ``c = 0``. The front end's own
latency from its converter to the pin is not known to the block and is
absorbed by the calibration of the predicted delay.

A second epoch before the epoch word arrives replaces the first. Epochs are
ignored, and a waiting epoch is forgotten, while the core domain sees the
sample domain in reset.

The count follows the packer only from the first word that the core
receives after a reset of either domain, that is after the core datapath
leaves reset or after ``STATUS`` bit 5 falls. Until that word, epochs are
ignored. An epoch in the cycle that receives it is taken, with ``c = 0``, and
its epoch word is the next word. For example, after ``smp_rst_n`` the
packer restarts at slot 0 of a new word, and an epoch strobed while that
word is packed is ignored, because the count still runs from the last word
before the reset.

Buffers
~~~~~~~

Each buffer is 1,024 words: buffer ``b`` uses sample SRAM ``2b`` for words
0 to 511 and SRAM ``2b+1`` for words 512 to 1023. A block is the 16,368
samples that start at offset ``o`` of word 0, so it needs words 0 to
``last = (o + 16367) >> 4``, which is 1022 for ``o = 0`` and 1023 otherwise.

A buffer is in one of the states free, filling, ready, coarse, waiting,
fine. The rules for a received word are:

* The epoch word, while no buffer is filling: the lowest free buffer starts
  filling, with the word at address 0, and takes the epoch's ``o`` and
  ``f``. With no free buffer the block is lost and the overrun count
  increments.
* The epoch word, while buffer ``B`` is filling and has ``n`` words:

  * ``n == last`` (the epoch word is ``B``'s last word): the word is written
    to ``B`` at ``n``, ``B`` becomes ready, and a new buffer starts filling
    with the word at 0 as above. Both writes happen in the same cycle.
  * ``n < last`` (an early epoch): ``B``'s block is dropped and ``B``
    restarts filling with the word at 0 and the new ``o`` and ``f``. The
    early-epoch count increments.

* Any other word, while buffer ``B`` is filling with ``n`` words: it is
  written at ``n``; if ``n == last`` then ``B`` becomes ready.
* Any other word while no buffer is filling is discarded.

The case ``n > last`` cannot arise, because a buffer leaves the filling state
when its last word is written.

With epochs 16,367 to 16,369 samples apart the epoch word is either the
closing block's last word or the word after it, so neighbouring blocks never
lose a sample. An epoch that comes earlier than that restarts the filling
block in the same buffer, so a buffer that an array is reading is never
written.

Epochs are ignored while ``CTRL.ENABLE`` is 0, so no new buffer starts
filling. A buffer that is already filling carries on. An open integration
period stays open. Its remaining blocks are framed by the epochs after
``ENABLE`` is set again and use its copied settings, and only a core reset
abandons it.

Integration periods and settings
--------------------------------

A map integrates N blocks (``INTEGRATION.N``, where 0 counts as 1). The N
blocks form an integration period. The settings (PRN, predicted delay,
predicted Doppler, IF word, code rate, both scale shifts, N and the peak
margin) are copied once per period, when the coarse array accepts the
period's first block, and every block of the period in both arrays uses
that copy. A register write therefore first reaches the period whose first
block is accepted after the write. ``STATUS.PENDING`` is set by a write to
any of these registers and cleared when a copy is taken, and
``STATUS.PERIOD`` gives the number that the next accepted period will
carry, so software can tell which period carries its write.

Each map pair has two banks. A period uses bank ``b`` of both pairs, and
``b`` alternates from one accepted period to the next, starting with 0. A
bank is free from reset until its period starts, and again from the cycle
after the last word of the period's fine map has been sent. A period starts
only when its bank is free in both pairs. Otherwise the block offered as its
first block is dropped (its buffer goes back to free), the busy-bank count
increments, and the next ready block is offered as a first block again. A
stalled stream therefore loses whole periods, never part of one, and a map
that is being sent is never overwritten.

Array schedule
--------------

Both arrays run the same schedule. Cycle numbers here are core clock cycles,
and every figure below is exact: the RTL and the model agree on it to the
cycle.

Starting a block
~~~~~~~~~~~~~~~~

The coarse array accepts a block in cycle ``T`` when it is idle, its table
is not refilling, ``ENABLE`` does not matter, and a buffer is ready. With
several ready buffers the one that became ready first is taken. In cycle
``T``:

* if the block is the first of a period and a bank is busy, the block is
  dropped as above;
* otherwise, for a period's first block, the settings are copied.

The coarse array's code table holds one PRN. If it holds another PRN than
the block's period, it refills from cycle ``T+1`` for 1,024 cycles and the
array starts in cycle ``T+1025``; otherwise it starts in cycle ``T+1``.

The fine array starts a block in the first cycle ``S`` in which it is idle,
its table is not refilling and holds the block's PRN, and the block's
window is known. The window is known from cycle ``W+5`` on, where ``W`` is
the cycle of the coarse map write of the block's last bin (see the handoff
below). While the fine array is idle and not refilling, and no block waits
for it, it refills its table in advance with the PRN of the block in the
coarse array whenever the two differ. A refill started in cycle ``R`` ends
with cycle ``R+1023``, and the table is usable from ``R+1024``.

A code table holds no PRN after reset.

Passes
~~~~~~

An array that starts a block in cycle ``S`` makes four passes. Pass ``k``
(0 to 3) makes its first block read in cycle

  ``R_k = S + 2 + k * (P + 1)``, where ``P = 16,384 + 4L``

and its last map write in cycle ``R_k + P - 1``. ``pass_cycles``, counted
inclusively from first read to last map write, is therefore ``P``, which is
16,424 at L = 10 and 16,432 at L = 12. ``block_cycles`` is ``4P + 3``. The
array is busy from ``S`` to the last map write of pass 3, and idle from the
next cycle.

Pass ``k`` covers Doppler bins ``4h`` to ``4h+3`` with ``h = k >> 1``, and
delay bins ``gL`` to ``gL+L-1`` with ``g = k & 1``. Row ``r`` takes Doppler
bin ``m = 4h + r`` and column ``c`` takes delay bin ``j = gL + c``. Every
Doppler bin therefore sees its delays in rising order.

The pass reads samples ``n = 0`` to ``16367`` of the block, sample ``n``
being at position ``o + n`` of the buffer (word ``(o+n) >> 4``, slot
``(o+n) & 15``). At the end of the pass the 4L bins are dumped to the power
unit one per cycle, row 0 columns 0 to L-1 first, then rows 1, 2 and 3, and
written to the map, the first in cycle ``R_k + 16378 + 6`` and the last in
cycle ``R_k + P - 1``.

Handoff
~~~~~~~

The coarse array's last map write of a block is in cycle ``W``. The tracker
forms the last pair in ``W+1``, updates the row maximum in ``W+2`` and folds
it into the block's best in ``W+3``. The window and seeds are computed in
``W+4``. From ``W+5`` the block may start in the fine array, which, if idle,
starts in ``W+5`` and makes its first read in ``W+7``. ``handoff_cycles`` is
the difference between the fine array's first read and ``W``, recorded only
for blocks that found the fine array idle and not refilling in cycle ``W``.
It is 7.

Arithmetic of the arrays
------------------------

Code
~~~~

The C/A code of PRN ``p`` is generated by the G1 and G2 shift registers
(G1 = 1 + x^3 + x^10, G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, both
starting at all ones). Chip ``i`` (0 to 1022) is G1's stage 10 XOR the XOR
of G2's two stages that the GPS interface specification lists for ``p``.
Chip 0 to 9 of PRN 1 are 1100100000. A chip bit of 0 is the value +1 and a
chip bit of 1 is -1.

.. list-table:: G2 stages by PRN
   :header-rows: 1

   * - PRN
     - stages
     - PRN
     - stages
     - PRN
     - stages
     - PRN
     - stages
   * - 1
     - 2, 6
     - 9
     - 3, 10
     - 17
     - 1, 4
     - 25
     - 5, 7
   * - 2
     - 3, 7
     - 10
     - 2, 3
     - 18
     - 2, 5
     - 26
     - 6, 8
   * - 3
     - 4, 8
     - 11
     - 3, 4
     - 19
     - 3, 6
     - 27
     - 7, 9
   * - 4
     - 5, 9
     - 12
     - 5, 6
     - 20
     - 4, 7
     - 28
     - 8, 10
   * - 5
     - 1, 9
     - 13
     - 6, 7
     - 21
     - 5, 8
     - 29
     - 1, 6
   * - 6
     - 2, 10
     - 14
     - 7, 8
     - 22
     - 6, 9
     - 30
     - 2, 7
   * - 7
     - 1, 8
     - 15
     - 8, 9
     - 23
     - 1, 3
     - 31
     - 3, 8
   * - 8
     - 2, 9
     - 16
     - 9, 10
     - 24
     - 4, 6
     - 32
     - 4, 9

Code phases are unsigned 32-bit numbers in units of 2^-22 chip, taken
modulo ``Q = 1023 * 2^22``. The code rate is ``R = 262144 + CODE_RATE``
(the register is a signed offset from 1/16 chip per sample). The chip index
of a phase ``x`` is ``x >> 22``. A code phase ``x`` advances by
``x = (x + R) mod Q`` once per sample.

Carrier
~~~~~~~

Each row has a 32-bit phase accumulator that starts at 0 with sample 0 of
every pass and adds the row's increment after every sample. The top three
bits ``s = phase[31:29]`` give

.. list-table::
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

and the mixed sample is ``I = x * cos``, ``Q = x * sin`` for sample value
``x``, using the phase before the sample's own increment.

The increment for Doppler bin ``m`` is, modulo 2^32,

* coarse: ``IF + DOPPLER + (m - 4) * 131210``
* fine: ``IF + DOPPLER + (M - 4) * 131210 + (m - 4) * 26242``

where ``M`` is the coarse Doppler bin of the winning pair. 131,210 and
26,242 give steps of 500.04 Hz and 100.008 Hz at 16.368 MHz.

Coarse correlation
~~~~~~~~~~~~~~~~~~

With ``D`` the period's predicted delay, the code phase of column 0 at
sample 0 of a pass with delay half ``g`` is

  ``X_g = (-D - (gL - L) * 2^22 - ((f * R) >> 3)) mod Q``

and the code phase advances by ``R`` per sample. With ``K(n)`` the chip
index at sample ``n``, column ``c`` uses chip ``(K(n) - c) mod 1023``. So
delay bin ``j`` is centred on ``D + (j - L)`` chips, and the epoch fraction
moves every phase by ``f/8`` of a sample. Each cell adds ``I * code`` and
``Q * code`` to its 18-bit accumulators, which start at 0 with every pass.

Fine correlation and the Farrow interpolator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fine array correlates against a base replica ``r[i]``, the code value
at phase ``(Y_g + i * R) mod Q`` for integer ``i``, including negative
``i``, where

  ``Y_g = (2R - C - (gL - L) * 209715) mod Q``

``C`` is the window centre (below) and 209,715 is 0.05 chip. Column ``c``
delays the replica by ``tau_c = s_c + 32f`` in 1/256 sample, with
``s_c = (1024c + 2) div 5`` (0.8 sample per column, rounded: 0, 205, 410,
614, 819, 1024, 1229, 1434, 1638, 1843, 2048, 2253). From it,
``a_c = (tau_c + 255) >> 8`` and ``mu_c = 256 a_c - tau_c`` (0 to 255).

For sample ``n`` the column interpolates between four replica values

  ``x_-1 = r[n - a_c - 3]``, ``x_0 = r[n - a_c - 2]``,
  ``x_1 = r[n - a_c - 1]``, ``x_2 = r[n - a_c]``

at the point ``mu = mu_c / 256`` past ``x_0``, with the cubic Lagrange
polynomial in Farrow form, scaled by 6:

* ``C0 = 6 x_0``
* ``C1 = -2 x_-1 - 3 x_0 + 6 x_1 - x_2``
* ``C2 = 3 x_-1 - 6 x_0 + 3 x_1``
* ``C3 = -x_-1 + 3 x_0 - 3 x_1 + x_2``
* ``t = C3 * mu_c + 256 * C2``
* ``t = (t * mu_c) >>> 8`` then ``t = t + 256 * C1``
* ``t = (t * mu_c) >>> 8`` then ``t = t + 256 * C0``
* replica ``y = t >>> 4``

``>>>`` is an arithmetic shift, rounding toward minus infinity. ``y`` is
six times the interpolated replica in 1/16 units, between -128 and 127. Each
cell adds ``I * y`` and ``Q * y`` to its 25-bit accumulators.

So the replica of column ``c`` is the code at phase
``Y_g + (n - 2 - tau_c/256) R``, which is
``(n - f/8) R - C - (gL + c - L) * 0.05`` chip to within the rounding of
``s_c``: fine delay bin ``j`` is centred on ``C + (j - L) * 0.05`` chips.

Power unit and maps
-------------------

Each array has its own power unit and map pair. For every dumped bin the
unit shifts I and Q right arithmetically by the array's scale shift
(``SCALE.COARSE`` or ``SCALE.FINE``), saturates each to -32768..32767, and
forms ``P = I^2 + Q^2``, which fits 32 bits (at most 2^31). For the first block of a period
the map bin is written with ``P``. For a later block it is written with
``min(old + P, 2^32 - 1)``, where ``old`` is the bin's value before, and a
sum that had to be clipped sets the map's saturation flag. The clip of I and
Q to 16 bits does not set it. The flag travels
in the map's header and sets ``IRQ_STATUS.SATURATED`` when the map is
complete.

Two full-scale values of 32,767 give about 2^31 per block, so a map with
N >= 2 can saturate. For a strong reflection the scale shift should be set
so that the largest scaled I and Q stay below ``2^15 / sqrt(N)``.

A map is complete from the cycle after the last map write of pass 3 of the
period's last block.

Peak tracker
------------

The tracker watches the coarse map writes. For each bin written it forms
the pair sum of that bin and the bin one delay lower in the same Doppler
bin, as 33 bits, using the values just written. Pairs across a pass
boundary count, because the tracker keeps the last value of each Doppler
bin. A pair is named by its lower bin ``d``.

Each Doppler bin has a running maximum. Its first pair (``d = 0``) is taken
as it is. A later pair replaces the held one only if its sum is strictly
greater, so ties keep the lower delay. With the pair the tracker keeps
whether the upper bin's value is strictly greater than the lower bin's.

When a Doppler bin's last pair has been seen (after pass 1 for bins 0 to 3,
after pass 3 for bins 4 to 7) its maximum is folded into the block's best,
in Doppler order. A Doppler bin's maximum replaces the best if its sum is
greater, or if the sums are equal and its delay is lower. Equal sums and
delays keep the lower Doppler bin. The best pair of each block is shown in
``PEAK`` and ``PEAK_SUM`` from cycle ``W+5``, and a new window in ``WINDOW``
from the same cycle.

Window
------

The best pair of a period's first block sets the window for the whole
period. With ``d`` and ``M`` the pair's delay and Doppler bins,

  ``C = (D + (d - L) * 2^22 + u) mod Q``

with ``u`` = 1,048,576 (a quarter chip) when the lower bin's value is
greater or equal, and ``u`` = 3,670,016 (0.875 chip) when the upper bin's
value is strictly greater. So the fine map spans ``C - L * 0.05`` to
``C + (L - 1) * 0.05`` chips, and the fine Doppler bins lie 100 Hz apart
around coarse bin ``M``.

A clean reflection has a flat pair sum between its two bins, so the pair
only places it within one chip. Centring a quarter chip inside the pair
toward the larger bin keeps the peak well inside the window. The upper side
uses 0.875 rather than 0.75 because revision B's margin favours the lower
pair, which leaves a reflection that lies past the middle of the pair
nearer the upper bin.

Map stream
----------

Maps leave in the order coarse map of period 0, fine map of period 0,
coarse map of period 1, and so on. The stream unit starts a map in the first
cycle ``U`` in which it is idle and that map is complete. ``map_valid`` rises
in cycle ``U+3`` and stays high until the map's last word is accepted
(``map_valid`` and ``map_ready`` both high). ``map_data`` and ``map_last``
change only in the cycle after a word is accepted, and in ``U+3``. While
``map_valid`` is low they keep the last word sent, and both are 0 after
reset. The unit is idle from the
cycle after the last word is accepted. A map is ``4 + 16L`` words.

.. list-table:: Map words
   :header-rows: 1

   * - word
     - contents
   * - 0
     - bits 31:28 = 4'hD, bit 24 = 1 for a fine map, bits 23:16 = 2L,
       bits 15:0 = period number
   * - 1
     - coarse: the period's predicted delay D; fine: the window centre C
   * - 2
     - coarse: the period's DOPPLER; fine: ``DOPPLER + (M - 4) * 131210``
   * - 3
     - bit 0 = saturation flag, bits 12:8 = d, bits 18:16 = M,
       bit 20 = upper bin greater, of the period's first block;
       bits 28:24 = ``INTEGRATION.N`` as written (0 for one block)
   * - 4 onward
     - bins in the order m = 0 to 7, and for each m, j = 0 to 2L-1;
       ``map_last`` is 1 with the last

The period number counts accepted periods from 0 after reset, modulo 2^16.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``ahb_hresetn``
     - all of the core domain
     - 2 ``clk`` cycles
   * - ``smp_rst_n``
     - the sample domain
     - 2 ``smp_clk`` cycles

``ahb_hresetn`` is asserted asynchronously and released in step with
``clk``, as AHB-Lite requires. It resets the AHB slave and the register file
directly, so an access whose address phase is in the first cycle after
release is served. The rest of the core domain is held in reset for 3 more
cycles by a reset pipeline. During those cycles the register file already
accepts writes and ``map_valid`` stays low.

``smp_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the sample domain. It clears the packer and the toggle. Its
synchronized state crosses into the core domain through a two-stage
synchronizer.

A reset of one domain alone:

* ``smp_rst_n`` alone: while the core domain sees the sample domain in
  reset, the toggle reference follows the synchronized toggle, so no word
  is received, and a buffer that is filling goes back to free. A block that
  is ready or in an array is finished and mapped. The first block after the
  reset is framed by the first epoch taken after it, in or after the cycle
  that receives the first word, so it is whole and placed right.
  ``DROPS.RESETS`` increments once per reset seen, at the end of the first
  cycle in which ``STATUS`` bit 5 is 1.
* ``ahb_hresetn`` alone: every buffer becomes free, both arrays stop, every
  bank is free and the stream stops mid-map, so the formatter must discard
  a map without ``map_last``. All registers return to their reset values.
  While the core datapath is in reset the toggle reference follows the
  synchronized toggle, so a word in flight is not received twice and no
  phantom word appears. The sample domain packs on, and the first block is
  framed by the first epoch that comes after ``ENABLE`` is set, in or after
  the cycle that receives the first word after the reset pipeline ends.
* Both together, as at power-up: the first block is framed by the first
  epoch after ``ENABLE`` is set, in or after the cycle that receives the
  first word after both resets.

No port accepts a transfer while the logic behind it is in reset:
``map_valid`` is low, and ``smp_data`` is not packed.

Revision B
----------

Revision B changes the peak rule. ``MARGIN.K`` (2 bits, part of the period's
settings) selects a margin of none, 1/8, 1/16 or 1/32. In a Doppler bin's
running maximum, a later pair replaces the held pair ``v`` only if its sum
exceeds ``v + (v >> k)``, with ``k`` = 3, 4 or 5. The threshold is computed
when a pair is taken and kept in a register, so the comparison in the loop
stays a single compare. The fold of Doppler maxima uses the same margin: of
the best so far and a Doppler bin's maximum, the one with the higher delay
wins only if its sum exceeds the other's by the margin, and with equal
delays the plain rule holds. With ``K = 0`` both rules are exactly
revision A's. Revision A reads ``MARGIN`` as 0 and ignores writes to it.

In the tracker each Doppler row keeps ``row_threshold`` beside ``row_sum``.
It is 34 bits wide, because a 33-bit sum plus an eighth of it stays below
2^34, and is computed from the registered pair sum by a shift and an adder
ahead of the row registers. It is loaded with the sum whenever a pair is
taken, so the loop compares the new sum against a register. The block's
best keeps its own ``result_threshold``, loaded from the row's in the fold.
``K`` reaches the tracker from a copy taken when a period is accepted
(``coarse_margin`` in the sequencer). The next period's copy can arrive two
cycles after a block's last map write. Only the threshold of that write's
pair sees it, and a threshold at the last delay is never compared.

Revision C
----------

Revision C is revision B with one more interrupt event, made in metal
alone on revision B's layout. ``EDGE`` is raised when the pair that the
tracker chooses for a block lies at an end of the coarse map's delay range:
its lower bin is delay bin 0 (``d = 0``) or its upper bin is delay bin
``2L - 1`` (``d = 2L - 2``). The reflection may then lie outside the coarse
window, and software should move the predicted delay. ``EDGE`` is bit 5 of
``IRQ_STATUS`` (RW1C; an event in the cycle of the clearing write wins, as
for the other bits) and of ``IRQ_ENABLE``. It sets in the cycle after
``PEAK`` is updated for such a block, and ``irq`` includes it as it does the
other bits. ``ID[15:8]`` reads 0x0C. Everything else is revision B's.

The revision byte of ``ID`` comes from eight tie cells, one per bit, that
synthesis keeps, so every bit has its own term in the read multiplexer and
a new revision number is a change of a tie cell's output pin in metal.

Clocks and scan
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 106 MHz (9.434 ns)
     - 25 MHz
   * - ``smp_clk``
     - 16.368 MHz (61.095 ns), asynchronous to ``clk``
     - 25 MHz

Clock gates (``sky130_fd_sc_hd__sdlclkp``, test enable on ``scan_en``) sit
on the coarse array, the fine array and each power unit. Each code table has
one more, open only while the table refills, so the 1,023 chip flip-flops
are clocked only then.

Since release 1.2 every bank of at least 8 flip-flops that holds its value
in most cycles has a gate of its own, written in the RTL where its enable
is: the sequencer's settings copies and event registers, the window's
selected settings, bank windows and ``PEAK`` status, the tracker's last
value of each row, the stream's buffer entries, the register file's event
counters and cycle figures, the buffer manager's fill word and each SRAM
wrapper's read register. Inside the arrays the registers loaded once a
block or a pass (block settings, seeds, Farrow delays, dump registers and
the block reader's word) sit behind gates fed from the array's gated
clock. The enables come from a register or a short decode, because a gate
sees the clock one gate delay before its bank. Registers that drive an
output port or take an input port straight in stay plain, and so do the
tracker's running maxima, their indices and the threshold registers, the
``IRQ_ENABLE``, ``IRQ_STATUS`` and ``ID`` logic and ``irq``. The counters of
the register file also open their gates while ``ahb_hresetn`` is low, so
that a reset held from time zero acts in simulation, where their
asynchronous reset would otherwise wait for a clock edge.

Every flip-flop is a scan flip-flop except the
synchronizer stages and the three stages of the core reset pipeline. Those
three drive the asynchronous resets of the core, so inside a chain every 0
shifted through them would reset the core in the middle of a shift. Chain 0 holds the ``smp_clk``
flip-flops and chains 1 to 23 the ``clk`` flip-flops, balanced and stitched
by location after global placement. No chain mixes clocks. While
``scan_en`` is high every SRAM's chip selects are off.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - instances
     - ports
   * - sample buffers
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``u_sample_ram_0`` to ``_5``
     - port 0 for fill writes and pass reads; port 1 deselected
   * - coarse map pair
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``u_coarse_map_0``, ``_1``
     - port 1 read, port 0 write
   * - fine map pair
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``u_fine_map_0``, ``_1``
     - port 1 read, port 0 write

Read data arrives after the falling edge, so every SRAM output goes straight
into a register beside the macro. A read requested in cycle ``t`` is in
that register in cycle ``t+2``. The kit's Liberty is typical only, so every
figure on an SRAM path is an estimate.

Each used SRAM port is clocked through a gate in its wrapper, enabled by
that port's select, so the macro sees a clock edge only in a cycle that
accesses it. The sample SRAMs' port 1 gets no clock (``clk1`` low,
``csb1`` high). The selects are off in shift, so these gates take no test
enable and no flip-flop sits behind them. The read register beside the
macro loads only in the cycle after an access. Between accesses the macro
holds its read data, so the register holds the same value that it would
load.

Power
-----

Power is judged on the bench's workload at 106 MHz with sign-off's power
check. Cell power is ``power_mw - macro_power_mw``, the standard cells
alone: release 1.1's base took 59.7 mW, and release 1.2 holds revision A
to at most 44.8 mW, 25% less. The SRAMs' power by their typical Liberty is
reported beside it as an estimate, outside the target, as is the 8 mW that
sign-off adds for each SRAM.

The saving was split by measure from trials on release 1.1's floorplan
(run r43), and the split below replaces the first budget of 6.5, 3.0, 4.5
and 1.0 mW. Register gates outside the arrays take the clock pins of their
banks off the ungated tree as well, so most of the tree's saving comes
with them, and on the gated netlist the tree built for power adds less
than on release 1.1's.

.. list-table::
   :header-rows: 1

   * - measure
     - first budget
     - measured in the trials
   * - register clock gates outside the arrays (1,454 flip-flops)
     - 6.5 mW
     - 6.2 mW in the flip-flops and about 6.7 mW in the clock tree
   * - register clock gates inside the arrays (574 flip-flops)
     - 3.0 mW
     - 1.3 mW
   * - clock tree built for power
     - 4.5 mW
     - 5.6 mW on release 1.1's netlist, 2.3 mW more on the gated one
   * - sizing after closure
     - 1.0 mW
     - 0.1 to 0.2 mW
   * - SRAM clock gates (outside the target, estimate)
     - none
     - 51.2 mW of the SRAMs' own Liberty power

RTL freeze
----------

The RTL is frozen at commit 59d17a4, at L = 12, with the outline that the
floorplan description derives from 58% starting utilization (2724.6 by
1963.8 um, 5.351 mm2, aspect ratio 1.387). From then on an RTL change names
in its commit the report, review finding or failing test that calls for it.

Floorplan
---------

The block is a rectangle with the six sample SRAMs in rows along the north
and south edges, the four map SRAMs in a column at the east edge (coarse
pair north, fine pair south), and the arrays between them, coarse in the
north half and fine in the south half. Every SRAM is at R0 or MX, so its
met4 supply bars stay upright under the horizontal met5 straps. Samples and
the epoch enter on the west edge, AHB-Lite on the south, the map stream on
the east and scan on the north. Signals route on met1 to met4 and the grid
uses met4 and met5. The outline comes from 58% starting utilization of the
synthesized cells and the SRAMs, and the FIREBRAT-DDMC floorplan description
derives it with the channel widths.

The 58% belongs to the base, whose floorplan sets the die. Revisions B and
C start no floorplan. They are changes to the frozen base, held to the
outline and to their own cell limits (2% of cells added or moved for
revision B, none for revision C), so a revision's netlist may well start
above 58% on the same core. Their utilization, placed and of their
netlist over the core, is reported as a figure with no bar.

Units
-----

The RTL has one module per file under ``rtl/``. Signals named here cross
between units and are fixed; everything inside a unit is the unit's own.
All core-domain units take ``clk`` and ``core_rst_n``, the pipelined copy
of ``ahb_hresetn``, except the register file, which takes ``ahb_hresetn``
itself.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``ddmc``
     - top: units, SRAM wrappers, read-data selection
   * - ``ddmc_pkg``
     - sizes and constants
   * - ``ddmc_sync_bit``, ``ddmc_reset_sync``
     - two-stage synchronizers (stage flip-flops named ``sync_stage*``)
   * - ``ddmc_clock_gate``
     - wrapper of ``sky130_fd_sc_hd__sdlclkp_4``
   * - ``ddmc_sample_ram``, ``ddmc_map_ram``
     - SRAM wrappers with the output register and the scan chip-select
       block
   * - ``ddmc_ingest``
     - sample domain: pin register, packer, held word, toggle
   * - ``ddmc_buffer_manager``
     - word receiver, epoch placement, buffer states, fill writes
   * - ``ddmc_sequencer``
     - block and period control, settings copies, banks, array starts,
       table refills, cycle figures
   * - ``ddmc_regfile``
     - AHB-Lite slave, registers, counters, interrupt
   * - ``ddmc_revision``
     - revision byte of ``ID``, eight ``sky130_fd_sc_hd__conb_1`` tie cells
       named ``u_tie_0`` to ``u_tie_7`` by bit
   * - ``ddmc_code_table``
     - 1,023-chip table and G1/G2 refill, one per array
   * - ``ddmc_carrier_nco``
     - one row's carrier phase and cos/sin
   * - ``ddmc_block_reader``
     - buffer word reads and the sample sequence of a pass
   * - ``ddmc_coarse_array``, ``ddmc_coarse_cell``
     - coarse rows, columns and dump chain
   * - ``ddmc_fine_array``, ``ddmc_fine_cell``, ``ddmc_farrow``
     - fine rows, columns, replica delay line and interpolators
   * - ``ddmc_power_unit``
     - scaling, I^2 + Q^2, map read-modify-write with saturation
   * - ``ddmc_peak_tracker``
     - pair sums, per-Doppler maxima, fold
   * - ``ddmc_window``
     - window centre and fine carrier base, per bank
   * - ``ddmc_map_stream``
     - map order, header, bin reads, valid/ready

Array contract
~~~~~~~~~~~~~~

Both arrays have the same ports, the accumulator width ``W`` being 18 for
the coarse and 25 for the fine array.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``start``
     - in
     - 1
     - one-cycle pulse in cycle ``S``; the values below are valid in that
       cycle only
   * - ``start_buffer``
     - in
     - 2
     - buffer to read
   * - ``start_offset``, ``start_fraction``
     - in
     - 4, 3
     - ``o`` and ``f`` of the block
   * - ``start_code_rate``
     - in
     - 19
     - ``R``
   * - ``start_delay``
     - in
     - 32
     - coarse: ``D``; fine: ``C``
   * - ``start_carrier``
     - in
     - 32
     - coarse: ``IF + DOPPLER``; fine: ``IF + DOPPLER + (M - 4) * 131210``
   * - ``refill``, ``refill_prn``
     - in
     - 1, 5
     - start a table refill (pulse) with this PRN minus 1
   * - ``busy``
     - out
     - 1
     - from ``S`` to the cycle of pass 3's last dump plus 6
   * - ``table_busy``, ``table_valid``, ``table_prn``
     - out
     - 1, 1, 5
     - refill under way; table holds a PRN; which
   * - ``read_enable``, ``read_address``
     - out
     - 1, 10
     - buffer word read request, registered
   * - ``read_data``
     - in
     - 32
     - the word, two cycles after its request
   * - ``pass_start``
     - out
     - 1
     - the cycle of a pass's first read
   * - ``dump_valid``, ``dump_last``
     - out
     - 1, 1
     - a bin; the pass's last bin
   * - ``dump_pass``, ``dump_row``, ``dump_column``
     - out
     - 2, 2, 4
     - which bin
   * - ``dump_i``, ``dump_q``
     - out
     - W, W
     - its accumulators

An array started in cycle ``S`` makes the first read of pass ``k`` in
``R_k = S + 2 + k * (P + 1)`` and dumps the pass's bins in cycles
``R_k + 16378`` to ``R_k + 16377 + 4L``. A refill pulse is accepted only
while the array is idle, and a start only while its table is not busy.

Power unit contract
~~~~~~~~~~~~~~~~~~~

The power unit takes the array's dump and writes the map exactly six cycles
after each dumped bin (the cycle in which the write request is presented to
the SRAM wrapper). It latches, at the array's ``start``, the block's bank,
whether it is the first and the last block of its period, and the scale
shift. It reports every map write (``write_valid``, Doppler bin, delay bin,
32-bit value) to the tracker (coarse only), ``pass_done`` with the last
write of every pass, ``block_done`` with the last write of pass 3, and
``map_done`` with the bank and the saturation flag when that block was the
last of its period.

The tracker's result is registered at the end of ``W+3``; the window unit
registers ``C`` and the fine carrier base for the bank at the end of
``W+4``, and the sequencer starts the fine array in ``W+5``.
