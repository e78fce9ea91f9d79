Test plan
=========

The top-level testbench (``ddmc_tb``) runs the design and the reference model
(``ddmc_model``) side by side on the same stimulus. At every falling edge of
``clk`` it compares all seven functional outputs (``ahb_hreadyout``,
``ahb_hresp``, ``ahb_hrdata``, ``irq``, ``map_valid``, ``map_data``,
``map_last``) between the two, whether or not they are marked valid. The
model is written from the specification alone, as behavioural SystemVerilog,
and is cycle-exact at these ports. The scan outputs are not compared, and
``scan_in`` is random while ``scan_en`` is 0.

On top of the comparison the bench checks the maps against its own
arithmetic. A front end generates 2-bit samples of up to four reflections of
known PRN, delay and Doppler in Gaussian noise, and places code epochs in
time. For every map received from the design the bench checks that the
strongest coarse pair holds the reflection's delay and Doppler bin, that the
fine maximum lies within 1.6 bins of the reflection, that the window centre
follows from the header's pair, and the framing, header fields and
``map_last`` position. Register read-backs and counters are checked against
what the bench itself did. A run prints ``BENCH PASS`` last only when no check
failed and at least one was made; a watchdog ends a run at 25 ms of simulated
time.

Register reads are aimed at the cycles in which registers change. The bench
takes each change cycle from the model's schedule (block ends, acceptances,
epoch words, refills, stream ends, sample resets) and reads the register so
that the samples fall on the cycle before and after, or two cycles before
and on it. A change one cycle early or late in the design is therefore seen
over a few events. Random reads, writes that must be ignored (narrow writes,
read-only and unmapped addresses, ``MARGIN``), idle transfers and transfers
to other slaves with wait states run in the background.

Clocks follow the sign-off period for ``clk`` and 61.094 ns for ``smp_clk``
with a random phase. The two clocks never have edges at the same instant,
and asynchronous resets are placed off every edge.

Runs
----

The nine runs took 36.5 s together in Verilator 5.046 on the RTL at
L = 12, at a machine load of about 7. Each reset run simulates 6 ms and
took 3.7 to 5.0 s of it. Every run also passed with seeds 2 to 6, and the
three reset runs with seeds 1 to 6 and 10 to 15.

.. list-table::
   :header-rows: 1
   :widths: 14 22 52 12

   * - run
     - plusargs
     - covers
     - findings
   * - workload
     - ``+test=workload +seed=1``
     - Three periods of N = 2 back to back, epochs 16,368, 16,367 and 16,369
       samples apart, formatter ready three cycles in four. Prints
       ``FIGURE pass_cycles``, ``block_cycles`` and ``handoff_cycles`` and
       checks them against the specification (16,384 + 4L, 65,539 + 16L and
       7, that is 16,432, 65,731 and 7 at L = 12), then
       ``CTRL.CLEAR``, ``IRQ_STATUS`` write-one-to-clear and ``irq``. Power
       activity run.
     - R4, cycle budgets
   * - window
     - ``+test=window +seed=2``
     - A reflection at d + 0.90, 0.95, 1.00, 1.05 and 1.10 chips around the
       boundary of coarse bins L - 1 and L, which is also the pass boundary.
       The fine maximum must stay at least three bins from each edge. PRN
       and delay are written at random cycles while the arrays work on the
       block before (table refills in both arrays), and one delay write has
       its data phase in the cycle of the period's copy.
     - R5, R7, R8, case 4
   * - tracker
     - ``+test=tracker +seed=3``
     - Two reflections per map: the stronger one on the pass-boundary pair
       in Doppler bin 4 and a weaker one later in delay in bin 3, then the
       halves swapped, then both in bin 6. An alternating input with no
       carrier offset must give a coarse row of zeros. ``INTEGRATION.N`` = 0,
       one epoch while ``ENABLE`` is 0, and ``ENABLE`` cleared while a block
       fills.
     - R5
   * - settings
     - ``+test=settings +seed=4``
     - A period of N = 3 with PRN 5 and ``CODE_RATE`` -7. PRN 12, delay,
       Doppler and ``CODE_RATE`` +3 are written after its first block and
       N = 1 after its second block. The period ends after three blocks with
       PRN 5, and the next period carries the new settings.
       ``STATUS.PENDING``, ``STATUS.PERIOD`` and ``CODE_RATE`` are read back.
       Every epoch comes just after a word, so every block has offset 0 and
       ends with word 1022. ``CTRL.CLEAR`` falls between the coarse array's
       last map write of the last block and the fine array's first read of
       it, and ``PASS_CYCLES``, ``HANDOFF_CYCLES`` and ``BLOCK_CYCLES`` are
       then read before the coarse array records again, so they show the
       fine array's own figures.
     - case 2
   * - stall
     - ``+test=stall +seed=5``
     - ``map_ready`` held low across three period starts: two first blocks
       are dropped and ``BUSY_BANKS`` is 2, no map is cut short and the map
       word holds while not accepted. An epoch 20,000 cycles after the one
       before restarts the filling block (``EARLY`` is 1).
     - cases 3 and 5
   * - saturation
     - ``+test=saturation +seed=6``
     - Full-scale negative code with no carrier, N = 4, scale 0. The coarse
       map saturates from its third block, the flag is in the header and
       ``IRQ_STATUS.SATURATED`` is set. I and Q reach -32,768, so P is 2^31.
     - R10
   * - reset_core
     - ``+test=reset_core +seed=7``
     - ``ahb_hresetn`` alone at its minimum length in each of the four
       cycles of a word handoff with the toggle at 0 and at 1, then in the
       middle of a map with a block in the fine array and another filling.
       After every reset, writes with address phases in the first, second
       and third cycle and their read-back. One more reset comes two cycles
       after a word is received, in the data phase of a ``CODE_RATE`` write,
       which must read 0 afterwards. ``ENABLE`` is written in the first
       cycle after it. An epoch before the next word must be ignored, and a
       second one, registered in the cycle that receives that word, is
       taken with c = 0, so ``EPOCH`` must show one epoch word with o = 0
       and f = 1. The reset in the middle of a map comes 30 to 40 cycles
       after a word, so the first word after it is 6 to 7.5 samples packed
       when the reset pipeline ends. After that reset the settings and
       ``ENABLE`` are written again, and an epoch is strobed from slot 10 of
       the first word, with the reflection's code starting at it. It must
       be ignored, so ``STATUS`` shows no block filling once that word is
       received. The next epochs come 16,368 and 32,736 samples later, and
       the first block after the reset, framed by the first of them, must
       give maps that hold the reflection within the limits that every map
       is checked against.
     - R2, R3
   * - reset_sample
     - ``+test=reset_sample +seed=8``
     - ``smp_rst_n`` alone at its minimum length, at the same points and
       with the same epoch in the first word after the reset in the middle
       of a map, a word that the packer starts at slot 0. The map being
       sent and the block in the fine array are finished, and the first
       block after the reset is whole and holds the reflection.
     - R2, R3
   * - reset_both
     - ``+test=reset_both +seed=9``
     - Both resets from the same instant, each at its minimum length, at
       the same points and with the same epoch in the first word after the
       reset in the middle of a map.
     - R2, R3

Every run also compares all outputs in every cycle against the model, so
each run covers the schedule, the settings copies, the buffer rules, the map
arithmetic and the stream for its own stimulus.

The four-state simulator of the make include also ran the nine runs with
every seed from 1 to 9. The bench holds the sample reset at power-up for two
whole ``smp_clk`` cycles from the clock's first edge. A shorter reset with no
``smp_clk`` edge inside it, as seed 9 gave before, leaves the sample domain
unknown in four states, because the reset is low from time 0 without an
edge. ``word_toggle`` then stays X, the ``EPOCH`` count turns X at the first
epoch word, and the run ends on the watchdog. Two-state simulation gives
those flip-flops a known start value, and silicon clears them on the level
of the reset, so neither shows it. With the longer reset 80 of the 81 runs
pass, and a rerun of all 81 on the current sources gave the same result.
The miss is tracker with seed 2, whose period 0 has its fine maximum in bin
19 against a reflection at 17.00, outside the 1.6-bin limit. Its cause is
the reflection's carrier, which lies exactly at a quarter of the sample
rate (below). The four-state simulator draws other random numbers than
Verilator, in which all 81 runs pass. The miss stays listed.

Fine maximum near a quarter of the sample rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the tracker run the predicted Doppler is 0 and period 0's reflection
lies in coarse Doppler bin 4, so its carrier is exactly the IF of
4.092 MHz, a quarter of the sample rate. Periods 1 and 2 lie 500 Hz below
and 1,000 Hz above it. Over seeds 1 to 12 in the four-state simulator the
fine maximum of period 0 spreads more than twice as far as in the other
periods. The
positions below were printed by a line added to a copy of the bench for
this measurement.

.. list-table:: Tracker run, four-state simulator, seeds 1 to 12
   :header-rows: 1
   :widths: 12 22 36 30

   * - period
     - carrier from 4.092 MHz
     - fine maximum from the reflection
     - fine Doppler bin of the maximum
   * - 0
     - 0 Hz
     - -1.5 to +2.0 bins
     - 3 (8 maps), 4 (4)
   * - 1
     - -500 Hz
     - -0.5 to +1.0 bins
     - 3 (3), 4 (9)
   * - 2
     - +1,000 Hz
     - 0.0 to +1.0 bins
     - 4 (8), 5 (4)

The samples are real, so each carries the reflection at +f and at -f. The
fine array's complex carrier brings the +f part to 0 Hz and the -f part to
2f, which at f = 4.092 MHz is half the sample rate, a term that changes sign
from one sample to the next. Within a chip it cancels. Near a chip edge,
where the received code and the interpolated replica differ, it does not,
and because a chip is exactly 16 samples long every edge of the block meets
it with the same sign. The edge terms of about 500 chip changes then add up
instead of averaging out. Their phase against the wanted term is twice the
reflection's carrier phase, and their size changes across the delay bins,
so they move the top of the fine peak with the cosine of twice that phase.
The term turns through one whole turn in the 1 ms block, and cancels, once
the carrier is 500 Hz from a quarter of the sample rate. The shift falls
off on the way there. The reset runs lie 200 Hz below that frequency and
the stall run 300 Hz above it, so they are partly in the corner, and over
the same seeds their fine maxima spread from -1.0 to +1.0 and -1.5 to +0.5
bins without a miss. The workload, window and settings runs lie 1,000 Hz
or more away.

We checked this in five ways, each on a copy of the bench or outside it:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - measurement
     - result
   * - tracker run in Verilator, seeds 1 to 80, fine maximum fitted with
       a triangle and regressed on the cosine and sine of twice the carrier
       phase at the block's first sample
     - Period 0 moves by 0.47 to 0.52 bin with that phase, periods 1 and 2
       by 0.05 to 0.18. With that term taken out, period 0 spreads as the
       others do (standard deviation 0.35 to 0.38 bin against 0.34 to
       0.41). Seeds 35, 44, 58 and 69 miss, all in period 0.
   * - tracker run in Verilator, seeds 1 to 60, weaker reflection of
       periods 0 and 1 left out
     - Period 0 still spreads from -0.5 to +2.0 bins and misses in 3 runs,
       with the maximum in fine Doppler bin 3 in 29 runs. Periods 1 and 2
       spread from -0.5 to +1.0 bins.
   * - tracker run in Verilator, seeds 1 to 60, predicted Doppler and every
       reflection raised by 370 Hz
     - Period 0 (now +370 Hz) spreads from -0.5 to +1.0 bins. Period 1
       (now -130 Hz) spreads from -1.0 to +2.0 bins and misses in 2 runs.
       The spread follows the carrier and not the first block, so the first
       block's window, epoch and settings copy and the interpolator's start
       are not the cause.
   * - window run in Verilator, seeds 1 to 60, reflection moved onto
       4.092 MHz
     - The five periods together spread from -1.5 to +2.0 bins, and 4 runs
       miss.
   * - noise-free correlation in floating point, with the specification's
       replica and interpolator and an exact carrier, over 16 carrier
       phases
     - The fitted peak moves from -0.2 to +1.4 bins at 0 Hz, -0.1 to +1.3
       at -130 Hz, 0.0 to +1.2 at -200 Hz, +0.3 to +1.0 at +300 Hz and
       +0.4 to +0.9 at +370 Hz. At -500 Hz, +1,000 Hz and +1,500 Hz it
       stays within 0.04 of +0.67. With the -f part taken out of the
       samples it stays at +0.67 at every frequency.

The Doppler bins of period 0 show the same corner. A fine bin within
125 Hz of a quarter of the sample rate starts on a boundary of the carrier
table and drifts less than one step of it in the block, so bins 3, 4 and 5
use the same four table entries (bin 3 one entry lower) and hold nearly the
same map. Bins 4 and 5 of period 0 were equal to the last bit in all 80
Verilator runs, and the maximum falls in bin 3 or 4 about equally.

The RTL and the model agree in every cycle of these runs, and the model
follows the specification. A reflection at zero Doppler is a real case,
and the stimulus stays as it is. The 1.6-bin limit is the
bench's own and assumes that the -f part averages out, which it does not
within a few hundred hertz of a quarter of the sample rate. We keep the
limit. The sweep run of ``bench.mk`` lies in the same corner (predicted
Doppler -500 Hz, coarse Doppler bin 5) and passes with its seed 11, but
with seeds 1 to 12 it misses with four-state seeds 1 and 3 and with
Verilator seeds 4, 7, 8 and 10, by up to 1.8 bins. These misses stay
listed until the bench predicts the shift, for instance from a noise-free
correlation of each block's own stimulus, or the specification states a
fine-delay accuracy for this case.

Runs outside the sign-off bench
-------------------------------

Two more runs do not fit the sign-off bench beside the nine above. In
Verilator they take 8.8 s and 5.8 s, which would bring the set to about
38 s against its budget of 25 s. ``make -f bench.mk bench-extra`` runs them
on the simulator of the make include, in about 4 s each, and the corner
bench below. Each run also has
a bad input (``+bad_input``) with which it must fail, and
``make -f bench.mk test-bench-extra`` checks that it does.

.. list-table::
   :header-rows: 1
   :widths: 14 22 52 12

   * - run
     - plusargs
     - covers
     - findings
   * - strong
     - ``+test=strong +seed=10``
     - A reflection of amplitude 1.2 in unit noise over a period of
       N = 16, with coarse scale shift 0 and fine scale shift 9. The first
       block's ``PEAK_SUM`` must be below 2^30, so no single block is at
       full scale and any clipping comes from the accumulation. The coarse
       map must carry the flag and clipped bins, each within one Doppler
       bin and 1.5 delay bins of the reflection, ``IRQ_STATUS.SATURATED``
       must be set, and the fine map must have neither. The saturated bins
       and the flag are compared with the model in every cycle of the
       stream. With ``+bad_input`` the coarse shift is 1, the scaling that
       the specification gives for N = 16, and the run must fail on the
       missing flag.
     - R10
   * - sweep
     - ``+test=sweep +seed=11``
     - A reflection at d + 0.90 to d + 1.10 chips in 0.02-chip steps, where
       d + 1 is coarse bin L, one block a point, with the delay written
       while the arrays work on the block before. The fine maximum must lie
       within 1.6 bins of the reflection and at least three bins from each
       edge (bins 3 to 2L - 4, that is 3 to 20 at L = 12). The runs so far
       put it at bins 6 to 15. With ``+bad_input`` the reflection lies
       0.4 chip later than the checks assume, and the run must fail on the
       fine maximum.
     - R8

Corner bench
~~~~~~~~~~~~

A second bench, ``ddmc_corner_tb`` (``tests/ddmc_corner_tb.sv``), covers
two cases that the runs above never reach. It is built like the main bench,
with the model beside the design, all seven outputs compared in every
cycle, and the same package and front end. ``make -f bench.mk
bench-corner`` runs it on the simulator of the make include (about 3 s a
run), and ``make check`` runs it with the two runs above.

.. list-table::
   :header-rows: 1
   :widths: 14 22 52 12

   * - run
     - plusargs
     - covers
     - findings
   * - register_resets
     - ``+test=register_resets +seed=21``
     - Every register, and one unused address, is read after power-up and
       after each reset and checked against the reset column of the
       interface's register table. Before each reset every field of every
       read-write register is written to a value other than its reset
       value and read back. The resets are core resets at random points of
       a cycle, one of them in the data phase of a ``SCALE`` write, a sample
       reset alone (``STATUS`` bit 5 read while it is held, settings kept,
       ``RESETS`` and ``SAMPLE_RESET`` set) and both resets together, each
       at its minimum length. One period of full-scale code is then mapped
       with every setting at its reset value, where both maxima must be
       2^31 (they are lower with a leftover fine shift of 8 or more), and
       the counters, ``PEAK``, ``PEAK_SUM``, ``WINDOW`` and the three cycle
       figures are read. A last core reset must return every register but
       ``ID`` and ``MARGIN`` from a value other than its reset value.
     - none
   * - code_wrap
     - ``+test=code_wrap +seed=22``
     - Two periods with a reflection in the last chip of the code period.
       The window centres are 1022.875 and 1022.45 chips, so the fine
       replica's start, taken before the reduction modulo 1023 chips, lies
       below -1023 chips in both delay halves in period 0 and in half 1 in
       period 1. The bench computes the centre from the coarse map's pair
       and fails if it leaves those ranges. Both maps of each period are
       checked against the reflection as in the main bench. With
       ``+bad_input`` the reflection lies 0.4 chip from where the checks
       expect it, and the run must fail on the fine maximum.
     - none

``make -f bench.mk test-bench-faults`` plants two one-line faults of the RTL
(``tests/cases``) in a copy and requires each run above to fail on its own:
``SCALE``'s fine shift without its reset must fail register_resets on the
reads after a core reset, and the start below -1023 chips reduced by -2046
instead of +2046 chips must fail code_wrap on the fine maximum. With both
faults planted together, the simulator of the make include passed ten of
the main bench's eleven runs. The saturation run failed, because it never
writes ``SCALE`` and so reads the fine shift as unknown. Verilator, which
sign-off's bench uses, starts every register at 0, and a Verilator build of
the main bench with both faults passed all eleven runs. The corner bench
passes in Verilator as well.

Cases that are not run
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - reason
   * - R10 strong reflection with N = 16, in the sign-off bench
     - A period of 16 blocks takes about 1.8 million cycles, 8.8 s in
       Verilator, which does not fit the 25 s budget beside the other runs.
       The strong run of ``bench.mk`` covers it outside sign-off, and the
       full-scale case with N = 4 covers the saturating add and the flag
       inside it.
   * - The corner bench on revisions B and C
     - Both runs are made on revision A's RTL and model only. Revisions B
       and C keep the ``SCALE`` register and the fine array's window start
       as they are in revision A, but the bench expects revision A's ``ID``
       and read-only ``MARGIN``, and their own benches do not reach these
       two cases either.
   * - An epoch in the cycle that receives the first word after a sample
       reset
     - The reset runs take an epoch in that cycle only after a core reset
       (reset_core), where the same term of the epoch rule decides. After a
       sample reset the epoch in the first word is ignored and the next one
       frames the block, but none falls in the receiving cycle itself.
   * - ``OVERRUNS``
     - Not reachable by stimulus. An epoch before the filling block's last
       word restarts it, so blocks are at least 16,352 samples apart, and a
       buffer is free again long before then. The counter is compared, and
       reads 0, in every run.
   * - Window sweep at 0.02-chip steps, in the sign-off bench
     - The window run sweeps at 0.05-chip steps (five blocks) to fit the
       budget. The eleven points at 0.02-chip steps are the sweep run of
       ``bench.mk``, outside sign-off.
   * - Register changes one cycle off
     - Reads sample a changing register on one of two cycle parities and
       pick one register per change, so a register that changes one cycle
       early or late in a single event class (``WINDOW`` one cycle late, for
       example) is seen only with some probability per event.

Mutants that no test can catch
------------------------------

The sign-off mutant check draws mutants from the RTL and runs the bench on
each. The four mutants below change nothing that the ports can show, for
the reasons given, so they have no test.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - reason
   * - ``clk0`` inverted at the write port of ``u_coarse_map_1``
     - The port takes its inputs at the falling edge and writes at the next
       rising edge, half a cycle before the macro would. Port 1 never reads
       an address in the cycle in which port 0 writes it: the power unit
       reads a bin four cycles before it writes it, and the stream reads a
       map only once it is complete and before its bank is used again. A
       write cut by a core reset after the falling edge does land, but the
       next period in that bank writes every bin before anything reads it.
   * - chip select of ``u_sample_ram_4`` always on
     - The macro then reads in every cycle without a fill write. Writes
       still follow the write enable, and a block reader takes a word only
       two cycles after its own request, when the macro has read the
       reader's address, so the words that reach the arrays are the same.
   * - ``position_count`` of the buffer manager without its reset
     - An epoch is taken only from the first word received after a reset of
       either domain, and that word loads the count, so the value that the
       reset gives is never read.
   * - ``write_phase`` of the register file without its reset
     - The flip-flop is reloaded at every rising edge, and only the first
       edge inside a core reset can find an address phase. AHB-Lite masters
       drive IDLE during reset, which lasts at least two cycles, so the flag
       is 0 again at the last edge before the release, and every register
       that it enables is held at its reset value until then. The reset_core
       run cuts a ``CODE_RATE`` write with a reset and reads 0 back, which
       checks the register but cannot show this mutant.

Mutants of the respun RTL
-------------------------

Release 1.2 gates the clocks of many banks and of the SRAM ports. No run
was added for them, so that the workload measures the power as it did in
release 1.1. Sign-off's mutant check on the base of run r88 caught 29 of 30
mutants and 19 of 20 of the control mutants, and proved one of each
equivalent (a stuck ``sample_valid`` in the packer's word register and
``position_count`` without its reset). On the base of run r46 a constant
bit of the Farrow coefficient of lag 10 survived as well, which r88's draw
did not include. These were not caught:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no run shows it
   * - ``u_coarse_array.delay[7]`` stuck at 0
     - Bit 7 of the delay is 2^-15 chip of code phase. No run showed a
       difference, and the cause was not analysed further.
   * - a constant bit of the Farrow coefficient of lag 10 (r46)
     - The change shifts one coefficient of one interpolator column. No
       run showed a difference, and the cause was not analysed further.
   * - ``write_phase`` of the register file without its reset
     - As in release 1.1, above.
   * - enable of ``u_fine_map_0.u_port0_gate`` stuck at 1 (set aside by
       sign-off)
     - An SRAM gate that stays open clocks the macro in every cycle, which
       changes its power and nothing that a port can show. The enable-duty
       run (``make -f scripts/enable_duty.mk enable-duty``) reads each
       gate's open cycles and fails on a gate open in over half of them,
       but it is not part of the bench.

Revision B cases
----------------

The revision B patch of the bench (applied with the RTL and model patches
to a copy of the sources) reruns the nine runs above, all at ``K = 0``,
and adds two runs. In every coarse map of a single block the bench
recomputes the pair that the tracker must report under the period's margin
and compares it with the header. It also counts the maps in which the
margin, or a threshold moved by one, would change that pair.

The contests must not depend on noise, so both runs take their blocks from
a clean source. Each sample is the sum of up to three unit reflections
(code times the sign of the carrier, or the code alone), with a constant
making up a weight of three, so that the sum is exactly one of the four
sample values. Epochs fall 2.5 samples after the edge that flips the word
toggle and a whole number of words apart, and the predicted delay is 1/256
chip past a sample (517 + 1/256 chips). Every block then starts 1.5 samples
before its epoch, and the epoch fraction moves no chip edge of the replica
across a sample. The coarse maps are bit for bit the same for seeds 1 to 5
and the run's own seed. A reflection whose chips start ``s`` samples past
delay bin ``j`` gives the pair ``(j, j+1)`` a sum of
``((16 - s)^2 + s^2) / 256`` of its full power, which sets the ratios below.

Both runs use a 16 ns core clock. A block then takes 1.05 ms, longer than
an epoch period, so a block can wait for the coarse array, which never
happens at 106 MHz. Contest epochs are 19,200 samples apart, except where a
block must follow the one before directly.

.. list-table::
   :header-rows: 1
   :widths: 14 22 52 12

   * - run
     - plusargs
     - covers
     - findings
   * - margin
     - ``+test=margin +seed=12``
     - ``MARGIN`` after reset, a narrow write ignored, the field width and
       ``PENDING``. Nine contests of a specular pair against a later
       glistening pair in another Doppler bin: across the Doppler halves
       (bin 2 against bin 5 or 7), the halves swapped (bin 5 against bin 2)
       and across a row boundary inside a half (bin 3 against bin 1), each
       at margins 1/8, 1/16 and 1/32, with the specular pair kept at some
       margins and the glistening pair taken at others. ``MARGIN``,
       ``SCALE``, ``PRN``, ``IF`` and ``DOPPLER`` are written at a random
       cycle while the coarse array works on the block before. Then a
       reflection at 10.25 bins at 1/8 (case 4).
     - R5, case 1, case 4
   * - threshold
     - ``+test=threshold +seed=11``
     - Eight blocks in which the pair (11, 12) of Doppler bin 4 is compared
       with the held pair (10, 11), across the pass boundary: once exactly
       at ``v + (v >> k)`` (kept) and once at ``v + (v >> k) + 1``
       (taken), for k = 3, 4, 5 and for ``K = 0`` (a tie, then one above
       it).
     - R6, R5

Every contest checks the pair that the header reports against the pair
that its design gives. The margin run printed these ratios of the
glistening pair to the specular pair, where the glistening pair in bin 7 is
(22, 23) and the row keeps (21, 22) at 1/16:

.. list-table::
   :header-rows: 1

   * - margin
     - halves
     - halves swapped
     - row boundary
   * - 1/8
     - 1.0205, specular kept (case 1)
     - 1.398, glistening taken
     - 1.0346, specular kept
   * - 1/16
     - 1.41, glistening taken
     - 1.0112, specular kept
     - 1.120, glistening taken
   * - 1/32
     - 1.41, glistening taken
     - 1.0112, specular kept
     - 1.0158, specular kept

The lags give 1.0156, 1.046, 1.0625 and 1.14 by the formula above, and the
Doppler bins' gains differ by up to 3% (the square-wave carrier against the
3-bit table), which accounts for the rest. The row boundary at 1/32
therefore uses lags 7 and 6, since 8 and 7 give 0.985. The closest
contest is the halves swapped at 1/32, 1.1% above 1.0, and every contest is
exact and the same on every seed.
Case 1 of the specification (sums 8,000 and 8,100) is the halves contest
at 1/8.

The threshold blocks use reflection A (weight 2, no carrier, IF and
Doppler 0) and a far reflection B (weight 1, over 100 chips outside the
map), whose sidelobes tune the sums. The parameters were found by a search
over PRN, lags and coarse shift:

.. list-table::
   :header-rows: 1

   * - K
     - case
     - PRN
     - lag of A
     - lag of B
     - shift
     - held sum
     - later sum
   * - 0
     - at (tie)
     - 22
     - 0
     - 8,656
     - 2
     - 358,872,480
     - 358,872,480
   * - 0
     - above
     - 32
     - 0
     - 13,918
     - 7
     - 344,270
     - 344,271
   * - 1
     - at
     - 24
     - 4
     - 13,459
     - 6
     - 716,040
     - 805,545
   * - 1
     - above
     - 32
     - 4
     - 4,703
     - 8
     - 49,482
     - 55,668
   * - 2
     - at
     - 28
     - 3
     - 14,007
     - 6
     - 861,370
     - 915,205
   * - 2
     - above
     - 24
     - 3
     - 13,926
     - 8
     - 52,526
     - 55,809
   * - 3
     - at
     - 22
     - 3
     - 2,140
     - 7
     - 197,274
     - 203,438
   * - 3
     - above
     - 19
     - 3
     - 5,039
     - 7
     - 230,399
     - 237,599

These parameters come from ``tests/cases/threshold_search.py``.
Lags are in samples from delay bin 11, and the run prints each threshold
with the later sum. The run fails unless every margin has one map kept
exactly at the threshold and one taken one above it.

The reflection at 10.25 bins (PRN 12, no carrier) gives pairs (9, 10) and
(10, 11) in the ratio 1.1105 on every seed, so the margin of 1/8 keeps
(9, 10) with the upper bin larger. The window is centred at d + 0.875, which
the run checks, and the fine maximum is bin 19 of 0 to 23, three bins
inside the edge at L = 12. The PRN matters: PRN 21, whose code has an
autocorrelation of +63 at one chip, gives 1.15 and takes (10, 11), which
is why an earlier noisy version of this case was not decided.

Twice in the margin run a period with another margin is accepted in the
cycle after the last map write of the block before, which the run counts
from the model's schedule (2 of 2 needed): 1/16 to 1/32 and 1/32 to 1/8.
Each of those blocks has its glistening pair in Doppler bin 7 at 22 3/16
bins, where pair (22, 23) is 1.053 times (21, 22). That is the row's last
comparison, so the new margin would change the block's result if it
reached the tracker a cycle early.

Each run has a bad input (``+bad_input``) with which it fails. In the
threshold run reflection A moves by one sample, and no margin keeps a pair
exactly at the threshold. In the margin run every contest takes a lag meant
for the other outcome, which fails all nine contests, and the switch blocks
no longer follow directly, so no acceptance is counted. Two altered copies
of the RTL also fail: a row compare of ``>=`` in place of ``>`` fails the
threshold run at its tie, and a tracker fed from the live ``MARGIN``
register in place of the period's copy fails the margin run.

In Verilator 5.046 the two runs took 4.9 s and 4.5 s, measured one after
another on a loaded machine on which the nine runs took 40 s and the two
runs of the previous version of this patch 19.9 s. The nine took 24 s on a
quieter machine, so the whole list should take about 30 s there, which is
an estimate. The sign-off bench check on the patched sources passed every
run but reported 49 s of simulation for the list, with the machine's load
at 11. ``seconds`` in the patched ``design.json`` is 35.

Revision C cases
----------------

Revision C's patch of the bench, applied after revision B's with revision
C's RTL and model patches, expects ``ID`` to read 0xDD3C0C00 + L in every
run (0xDD3C0C0C at L = 12). It reruns the eleven runs of revision B as they
are and adds the edge run, which makes twelve, the most that sign-off
takes. The eleven keep revision B's stimulus and random draws exactly.
Their own checks of ``IRQ_STATUS`` mask bit 5 and none of them enables
it, so ``EDGE`` reaches them only through the comparison with the model.
Of the eleven, only the margin run raises ``EDGE``, once, where its 1/32
contest takes the pair (22, 23) in Doppler bin 7.

The model sets ``EDGE`` at the end of W + 4, where W is the block's last
coarse map write, at the same clock edge as ``PEAK`` takes the block's pair, so
the bit and the new ``PEAK`` both read from W + 5. This is our reading of
"in the cycle after ``PEAK`` is updated", and it matches the other events,
whose bits set at the same edge as their counters. The RTL does the same.

The edge run maps four blocks, each its own period, from the clean source
of revision B's contests with no carrier (``IF`` and ``DOPPLER`` 0, so
Doppler bin 4 holds the reflection), coarse shift 2 and ``MARGIN`` 0. Each
reflection's chips start 6 samples past delay bin j, which puts 100/256
of full power in bin j and 36/256 in bin j + 1. The pair (j, j + 1) then has
136/256 against 100/256 for (j - 1, j), so the bench expects ``d = j``,
M = 4 and the lower bin greater, and ``EDGE`` exactly when ``d`` is 0 or
2L - 2. It works these out from where it puts each reflection and checks
``PEAK`` and ``IRQ_STATUS`` against them. The other Doppler bins are
500 Hz or more off the reflection and keep less of its power. The blocks,
their pairs and the maps are the same for every seed (seeds 1 to 8 were
run).

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 8 12 50

   * - block
     - reflection
     - pair
     - ``EDGE``
     - enabled
     - checked
   * - 0
     - bin 1 + 6/16
     - 1
     - no
     - yes
     - bit 0 when read in W + 5 and after, ``irq`` low from W to W + 12
   * - 1
     - bin 0 + 6/16
     - 0
     - yes
     - no
     - bit 0 when read in W + 4 (not early) and 1 after, ``irq`` low
       throughout; writing ``IRQ_ENABLE`` = 0x20 afterwards raises
       ``irq``, and a clearing write then clears the bit and ``irq``
   * - 2
     - bin 22 + 6/16
     - 22
     - yes
     - yes
     - a clearing write of bit 5 whose data phase is in W + 4, the cycle
       of the event: the event wins, so ``irq`` must be low up to W + 5
       and high from W + 6 to W + 12, and the bit read 1 afterwards. A
       clear that won keeps ``irq`` low, and an event a cycle early or
       late moves its rise. The bench also checks from the model's AHB
       decode that the data phase fell in W + 4. The bit is cleared again
       before block 3.
   * - 3
     - bin 21 + 6/16
     - 21
     - no
     - yes
     - bit 0 when read in W + 5 and after, ``irq`` low from W to W + 12

Every block also reads ``PEAK`` as its count, M = 4, upper 0 and its ``d``,
and its coarse and fine maps are checked as in every run (seven of the
eight, since the run ends before the last fine map). Before the first block
the run writes 0xFFFFFFFF to ``IRQ_ENABLE`` and reads 0x3F back.

Each new check was seen to fail. ``make -f bench.mk test-bench-revc``
runs the edge run in the four-state simulator on the sources of ``make
revc-sources`` with each bad input below, and once on revision B's RTL and
model (``make revb-sources``) with revision C's bench, and passes only if
every one of them fails with its own message.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - bad input
     - change
     - checks that failed
   * - ``+bad_input=1``
     - each reflection in the bin of the other outcome (0, 1, 21 and 22
       for blocks 0 to 3), the expectations unchanged
     - ``PEAK`` in all four blocks, ``EDGE`` in all four, ``irq`` in
       blocks 0, 2 and 3, the coarse and fine peak positions
   * - ``+bad_input=2``
     - ``EDGE`` left enabled at the lower edge
     - ``irq`` of block 1
   * - ``+bad_input=3``
     - the clearing write of block 2 one cycle late (W + 5)
     - ``irq`` and ``EDGE`` of block 2 and the data-phase cycle
   * - ``+bad_input=4``
     - the read of block 1 one cycle late (W + 5)
     - ``EDGE`` in W + 4
   * - ``+bad_input=5``
     - the clearing write after block 1 writes 0x1F
     - ``EDGE`` and ``irq`` after that write, and ``irq`` of block 2
   * - revision B's RTL and model
     - no ``EDGE`` and revision 0x0B, with the model agreeing with the
       design
     - ``ID``, the width of ``IRQ_ENABLE``, ``EDGE`` of blocks 1 and 2,
       ``irq`` of block 2 and ``irq`` after the enable write

Five altered copies of revision C's RTL also failed the edge run in the
four-state simulator, each on the bench's own checks as well as on the
comparison with the model (``make -f bench.mk bench-edge`` with
``REVC_BUILD`` pointing at each copy). The copies were made by hand in
the build folder and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change to the RTL
     - own checks that failed
   * - upper edge at ``d = 2L - 1``
     - ``EDGE`` and ``irq`` of block 2
   * - lower edge at ``d`` of 0 or 1
     - ``EDGE`` and ``irq`` of block 0
   * - a clearing write wins over the event
     - ``EDGE`` and ``irq`` of block 2
   * - ``irq`` ignores ``IRQ_ENABLE.EDGE``
     - ``irq`` of block 1
   * - ``EDGE`` one cycle late
     - ``irq`` of block 2 (rising a cycle late)

Results on revision C's RTL, from ``make revc-sources revc-design`` and
``signoff run signoff/ddmc_revc.toml -j 4 --only bench --out
build/revc_bench -D revc=build/revc``:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - twelve runs
     - every run BENCH PASS (16 of 16 bench items)
   * - figures
     - ``pass_cycles`` 16,432, ``block_cycles`` 65,731, ``handoff_cycles`` 7
   * - the eleven runs of revision B
     - logs the same, line for line and in their check counts, as revision
       B's sign-off bench on revision B's RTL
   * - edge run
     - ``PEAK`` d of 1, 0, 22 and 21, ``EDGE`` 0, 1, 1, 0; 350,421 checks
   * - simulation time
     - 37.4 s to 47.0 s for the twelve runs over three checks, with the
       machine's load at 15 to 21
   * - coverage (``--only coverage``)
     - lines 97.7% (1,253 of 1,282), branches 94.7% (559 of 590); the
       list of what was not reached has no line of revision C's patch
   * - mutants (``--only mutants``)
     - 28 of 30 caught over all modules and 19 of 20 in control logic; the
       three survivors are the three listed above as mutants that no test
       can catch, and no mutant fell in revision C's lines

The time depends more on the load of the machine than on the edge run.
Run straight after each other at a load of 16 to 18, revision B's bench
took 42.8 s for its eleven runs and revision C's 37.4 s for its twelve.
Run one after another outside sign-off, the edge run took 1.6 s at a load
of 12 and 3.1 s at 26, against 34 s and 48 s for the eleven. Revision B's
eleven took 36.3 s in sign-off at a load of about 6, so the twelve should
take about 38 s on a quieter machine, which is an estimate. The set is
over the 40 s that sign-off advises whenever the machine is as loaded as
it was for the 47.0 s check. ``seconds`` in the patched ``design.json`` is
37. With the longer reset runs, sign-off's bench check of run r88 reported
60 s of runs for revision B and 56 s for revision C. The four-state simulator ran the edge run in 2.3 s and
``test-bench-revc`` in 13 s.

What the own checks do not cover: a clearing write one cycle before the
event, which leaves the same bit and ``irq`` as one in its cycle, so only
the data-phase check shows it; ``EDGE`` in a period of more than one block
(every block updates ``PEAK``, and the model and the RTL raise ``EDGE`` for
each, but the edge run has one block a period); and sizes other than
L = 12.

Points the model settles
------------------------

Where the specification leaves a cycle or a value open, the model takes the
reading below. Each agrees with the RTL in every run above.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - point
     - reading
   * - read data
     - ``ahb_hrdata`` in the second data-phase cycle holds the register
       values of the first data-phase cycle.
   * - first sample after a sample reset
     - The synchronizer output rises at an edge; the pin register captures
       its first sample at the next edge, and that sample goes to slot 0.
   * - held word
     - Not cleared by ``smp_rst_n``. Core-side synchronizer stages are never
       reset.
   * - ``RESETS``
     - Counts a rise of the synchronized reset state only while the core
       datapath is out of reset, so a sample reset that starts inside a
       core reset is not counted.
   * - ignored writes
     - Narrow writes and writes to ``MARGIN`` in revision A do not set
       ``PENDING``.
   * - busy bits
     - ``STATUS`` coarse and fine busy include the start cycle S, as the
       array contract states. Stream busy runs from U+1 to the last accepted
       word, since U is a cycle in which the unit is idle.
   * - table refills
     - The fine array's advance refill is decided in the first cycle in
       which it is idle, no block waits, and the block held by the coarse
       array (from the cycle after acceptance) has another PRN; the table
       is busy from the next cycle for 1,024 cycles. A block that waits
       with the wrong PRN starts a refill the same way.
   * - buffer release
     - A buffer is free again from the cycle after the fine array's last map
       write of its block.
   * - ``PEAK`` count
     - Counts with ``PEAK`` from cycle W+5.
   * - epoch count
     - The epoch-word counter in ``EPOCH`` counts every epoch word,
       including one that restarts a block or finds no free buffer.
   * - ``ENABLE``
     - Qualifies the registered epoch in its own cycle; an epoch already
       waiting for its word is kept.

Observations on the specification
---------------------------------

With the window centred at d + 0.875 when the upper bin is larger, a clean
reflection just past the middle of the pair (d + 0.50 to d + 0.55) has its
fine maximum at bin L - 7.5 to L - 6.5. At L = 12 that is 4.5 to 5.5 bins
from the lower edge, clear of the three-bin margin; at L = 10 it would be
2.5 to 3.5 bins, inside it. The sweep of finding R8 (d + 0.90 to d + 1.10)
is clear at either size.

The fine array mixes the real samples with a complex carrier, and nothing
removes the image of the reflection at -f. Where the carrier lies within a
few hundred hertz of a quarter of the sample rate, the image reaches the
correlation at about half the sample rate, and with chips of exactly 16
samples it does not average out over the code. The top of the fine peak
then moves with twice the carrier phase, by up to 0.8 bin (0.04 chip) on
either side without noise, and in the bench runs the maximum was seen up to
2 bins (0.1 chip) from the reflection. In the same corner fine Doppler bins
3 to 5 hold nearly the same map. The specification states no accuracy for
the fine delay, so no rule is broken, but a receiver that needs the fine
peak to better than 0.1 chip would have to avoid or calibrate this corner.
