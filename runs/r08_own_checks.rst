r08: own checks on the routed layout
====================================

``make own-checks`` runs the checks that sign-off does not make: a scan
shift through every chain of the routed netlist, a four-state reset check
of the RTL and the routed netlist, the utilization of the placed layout,
the clock insertion delay and skew at each mode and corner, and the bench
figures against their goals. Each check also runs on a bad input of its
own, and that run passes only if the check fails on it.

The first run was on the layout of 59d17a4, and the scan shift failed in
17 of 24 chains. The failing chains gave mostly unknown values at their
outputs, from about their first checked cycle on:

.. code-block:: text

   PASS chain  0:   70 flops, 1048 bits out exactly as shifted in
   FAIL chain  1:  526 flops, 590 of 592 bits differ, first at cycle 526 (x for 0); the output matches the input at no delay
   PASS chain  6:  527 flops, 591 bits out exactly as shifted in
   FAIL chain 12:  527 flops, 589 of 591 bits differ, first at cycle 527 (x for 1); the output matches the input at no delay
   ERROR: tests/scan_shift_tb.sv:147: SCAN SHIFT FAIL: 17 of 24 chains

The cause was the core reset pipeline. Its last stage
(``core_reset_pipe[2]``) had become a scan flop in chain 12, and its output
drives the asynchronous resets of the core. While shifting, every bit
that passed through it reached those resets, so the unknown contents of
the chains at the start and every later 0 of the pattern cleared the
registers in mid-shift. In a copy of the bench that held the reset tree's
input at 1 during the shift, all 24 chains shifted clean, so nothing else
was at fault. The flow now keeps the three pipeline stages out of the
scan swap, as it does the synchronizer stages (2ca5d0d), and on that
layout every chain passes.

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 59d17a4
     - layout of 2ca5d0d
   * - scan flops in chains
     - 12,186
     - 12,183
   * - chains that shift clean
     - 7 of 24
     - 24 of 24
   * - own checks passed
     - 9 of 10
     - 10 of 10

Results
-------

The figures below are from the layout of 2ca5d0d (RTL of 59d17a4).

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
     - figures
   * - ``scan-shift``
     - pass
     - 2 s
     - 24 chains (70, and 526 or 527 flops), 1,118 cycles at 25 MHz
   * - ``reset-check``
     - pass
     - 1 s
     - RTL and netlist, 828 cycles checked, no control output unknown
   * - ``utilization``
     - pass
     - 1 s
     - starting 57.98% (at most 58.0%), placed 61.09%
   * - ``clock-report``
     - done
     - 124 s
     - see below
   * - ``figures``
     - pass
     - 31 s
     - ``pass_cycles`` 16,432, ``block_cycles`` 65,731, ``handoff_cycles`` 7
   * - ``own-checks``
     - 10 passed, 0 failed
     - 173 s
     - with the five bad-input runs

The chain lengths come from the scan stitch report, and their sum must
equal the scan flops of the netlist. The scan shift starts from all-X,
applies both resets, raises ``scan_en`` and then shifts a random pattern
into all chains at once. Each output must repeat its input exactly,
delayed by the chain's length, for twice the longest chain. The cell
models' flops get one unit of clock-to-output, so the zero-delay clock
tree cannot race a chain, and shift timing is left to sign-off's shift
mode.

The reset check drives both resets from unknown to asserted at the start,
each at its minimum length (two ``clk`` and two ``smp_clk`` edges), with a
write in the first cycle after the core reset, then AHB writes and reads,
samples and epochs. Each reset is then applied alone and both together in
mid-traffic. In the middle of every cycle after the first release,
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``, ``map_valid``,
``map_data`` and ``map_last`` must be known, and in the first cycle after
each core reset they must hold their specified values.

Clock insertion delay is taken midway between the early and late arrival,
with parasitics extracted at each corner (slow with maximum, fast with
minimum, typical with nominal RC). A port register is one at either end of
a timed path to or from a port, 452 on ``clk`` and 6 on ``smp_clk``. The
shift mode gave the same figures as the functional one, since only
``scan_en`` differs and it does not reach the clock tree.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` port registers, insertion and skew
     - ``clk`` SRAM clock pins, from the registers' mean
     - ``smp_clk`` port registers, insertion and skew
   * - ss_100C_1v60
     - 5.455 ns, 0.363 ns
     - 5.359 to 5.522 ns, -0.050 to +0.113 ns
     - 1.796 ns, 0.127 ns
   * - tt_025C_1v80
     - 2.931 ns, 0.174 ns
     - 2.890 to 2.980 ns, -0.021 to +0.069 ns
     - 0.985 ns, 0.068 ns
   * - ff_n40C_1v95
     - 1.927 ns, 0.116 ns
     - 1.896 to 1.955 ns, -0.020 to +0.040 ns
     - 0.652 ns, 0.047 ns

The constraints hold every net to 0.75 ns of slew but set no limit on
clock paths alone (no ``set_max_transition -clock_path``), so the clock-pin
slew is not measured, and the report stops if such a limit appears.

Bad inputs
----------

.. code-block:: text

   scan break: chain 0 of 70 flops, \u_ingest.packer[4]$_DFFE_PP_ (flop 36) bypassed, ...
   FAIL chain  0:   70 flops, 537 of 1048 bits differ, first at cycle 73 (0 for 1); the output matches the input delayed by 69 cycles
   RESET CHECK FAIL: a control output is unknown in 47 of 828 cycles
   utilization starting 59.34%: 68026 cells 646717 um2, macros 2470081 um2, at most 58.0%
   CLOCK REPORT FAIL func ss_100C_1v60: the constraints limit clock-path slew, which is not measured here
   FAIL handoff_cycles      11, at most 10
   FAIL block_cycles    missing from 9 bench logs

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - seen
   * - ``test-scan-shift``
     - netlist copy with the middle flop of chain 0 bypassed
     - chain 0 fails, its output matches at 69 cycles, not 70
   * - ``test-reset-check``
     - RTL copy with the interrupt status register's reset removed
       (``tests/cases/irq_status_no_reset.patch``)
     - ``irq`` unknown from the ``IRQ_ENABLE`` write until the status is
       cleared
   * - ``test-utilization``
     - synthesized netlist with an unconnected twin of every eighth cell
     - starting utilization 59.34%, over 58.0%
   * - ``test-clock-report``
     - functional constraints with a clock-path slew limit added
     - the report stops before measuring
   * - ``test-figures``
     - bench logs with ``handoff_cycles`` raised to 11, and with
       ``block_cycles`` removed
     - each fails

As a probe outside make, the reset check also ran on a copy of the routed
netlist with the reset pins of the five interrupt status flops tied high,
and failed in the same 47 of 828 cycles.

Not checked
-----------

* The scan shift checks shift only. No capture cycle, no pattern of an
  ATPG tool and no shift at the fast corner's delays were run.
* The reset check starts from all-X only, not from a random state, and
  runs 828 cycles, too few for a map to reach the stream. So
  ``map_valid``, ``map_data`` and ``map_last`` are seen known only while
  idle.
* The RTL run shows an unknown only where it reaches a port through
  assignments. An unknown condition of an ``if`` takes the else branch
  in RTL simulation and hides it, which the netlist run does not.
* The clock report judges no limit. It reports each SRAM's clock pins
  without the macro's internal clock delay, and the SRAMs have a typical
  view only, so their figures at the slow and fast corners are estimates.
* The utilization limit is on the starting figure. The placed figure is
  reported only.
* The figures come from the bench on the RTL, as sign-off's bench runs
  it, not from the netlist.
