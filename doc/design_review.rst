Design review
=============

The plan was read against the requirements before any design work, by
readers who had no part in it, each working concrete cases through it. Every
finding below was shown with a failing case, and the specification carries
the fix. The last column names the testbench run, flow check or timing
report that covers it; runs are listed in the test plan.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A sample SRAM rotated by 90 degrees turns its met4 supply bars
       horizontal, parallel to the met5 straps, and with a 27.2 um strap
       pitch no position lands straps on both vccd1 and vssd1.
     - serious
     - Every macro at R0 or MX, sample SRAMs in north and south rows, map
       SRAMs in an east column.
     - Floorplan check (orientation, supply vias on every SRAM pin);
       sign-off grid and macros items.
   * - R2
     - An AHB write in the first cycle after reset is lost when the slave
       sits behind a two-stage reset synchronizer while ``ahb_hreadyout``
       reads 1.
     - serious
     - ``ahb_hresetn`` resets the slave and register file directly; the
       datapath gets a pipelined copy.
     - Bench writes and reads back with address phases 1, 2 and 3 cycles
       after every reset, at the minimum reset length.
   * - R3
     - A lone reset of one domain flips the word toggle, so the other side
       sees a phantom word and every later block is shifted (only when the
       toggle was 1).
     - serious
     - Nothing crosses into ``smp_clk``. The core side follows the
       synchronized toggle while the sample domain is in reset and while its
       own datapath is in reset, and drops the filling block. The toggle
       crosses one stage behind the reset state, so a sample reset that
       clears a toggle of 1 is always seen before the toggle's fall.
     - Bench resets of each domain alone in each cycle of a word handoff,
       toggle at 0 and 1, compared with the model every cycle.
   * - R4
     - Epochs are not a whole number of samples apart, so a fixed block
       either splices or drifts, and re-timing the epoch to ``smp_clk``
       moves the block by up to a sample.
     - serious
     - Free-running packer, epoch placed by word, offset and fraction,
       1,024-word buffers, the epoch word written to both buffers, the
       fraction in the code phase.
     - Bench run with epoch spacings of 16,367, 16,368 and 16,369 samples.
   * - R5
     - With passes ordered by Doppler half, "later" in dump order is not
       later in delay, so revision B's margin could keep a glistening pair
       in Doppler bin 3 over the specular pair in bin 4.
     - serious
     - One running maximum per Doppler bin, each seeing its delays in rising
       order, folded when the Doppler bin finishes.
     - Bench tracker cases with pairs on each side of every pass boundary;
       revision-B margin cases wait for the ECO.
   * - R6
     - Revision B's ``held + (held >> k)`` adder inside the loop costs about
       5 ns at the slow corner and misses the period.
     - serious
     - The threshold is computed in the pair-sum stage into a register, so
       the loop stays a compare and a select.
     - Slow-corner timing through the tracker registers; threshold cases in
       the revision-B bench.
   * - R7
     - One shared code table refilled under a running array, and settings
       read live, split a block between two predictions.
     - serious
     - Settings are copied per period; each array has its own table,
       refilled while idle.
     - Bench writes of PRN and prediction at random cycles during passes;
       every map compared with the model.
   * - R8
     - A fine window centred on the middle of the winning pair puts a
       reflection near a coarse bin at the window's edge.
     - serious
     - Centre a quarter chip inside the pair toward its larger bin (0.875
       chip on the upper side, see case 4 below).
     - Bench sweep of a clean reflection across a coarse bin boundary; the
       fine maximum stays at least three bins from each edge at L = 10.
   * - R9
     - A map SRAM's read data (north face) and write data (south face) are
       397.5 um apart, so one channel cannot hold the read-modify-write.
     - minor
     - A channel above and below each map SRAM; read register at
       ``dout1``, adder and write register toward ``din0``.
     - Floorplan check of pin-to-register distance; slow-corner slack of
       the read-modify-write paths.
   * - R10
     - Two full-scale 16-bit values give about 2^31 per block, so a map
       with N of 2 or more wraps.
     - minor
     - Saturating add at 2^32 - 1 with a flag in the header and an
       interrupt.
     - Bench runs with N = 4 at full scale and N = 16 with a strong signal.
   * - R11
     - The reason given for registered outputs was wrong arithmetic.
     - minor
     - Restated: 4.7 + 4.7 + 0.283 ns is 9.68 ns, more than the period.
     - Timing report in ``func``: no path from an input port to an output
       port.

Cases from the second reading
-----------------------------

Each case was worked against the plan. All five held for it, and the
specification now settles them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With a margin of 1/8, Doppler bin 2's best pair at delay 4 (sum
       8,000) loses to bin 5's at delay 9 (sum 8,100), because the fold of
       Doppler maxima used the plain rule.
     - serious
     - Revision B applies the margin in the fold too: the pair later in
       delay wins only by more than the margin.
     - Revision-B bench case, with the ECO.
   * - 2
     - Settings changed in the middle of an integration period mix two
       satellites in one map, and a smaller N after the count has passed it
       never ends the period.
     - serious
     - Settings are copied once per period, at its first block, and used
       by every block in both arrays.
     - Bench run with settings writes inside a period of N = 10 and a
       change of N.
   * - 3
     - A stalled formatter lets a new map overwrite the one being sent.
     - serious
     - A period starts only when its bank of both pairs has been sent;
       otherwise its first block is dropped and counted.
     - Bench run with ``map_ready`` held low across period starts.
   * - 4
     - With the margin, a reflection at delay 10.25 keeps pair (9, 10); a
       window centred at d + 0.75 ends at 10.25, on the peak.
     - serious
     - Centre at d + 0.875 when the upper bin is the larger.
     - Bench window sweep; revision-B margin cases with the ECO.
   * - 5
     - An early epoch closes a short block and opens a buffer that the fine
       array is still reading.
     - serious
     - An epoch before the filling block's last word drops that block and
       restarts filling in the same buffer, counted as early.
     - Bench run with an epoch 20,000 cycles after the previous one.

No requirement was eased. Below L = 10 the fine window covers less than a
chip (0.1 L chips), which the specification states with the chosen L.

Spare cells and revision C
--------------------------

The plan for release 1.1 (spare cells in a respun base, revision B rerun on
it, and revision C made in metal alone) was read in the same way. Each
finding changed the plan before any of it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Revision C's frozen table listed the layers that change, but
       sign-off's ``layers`` names those that must stay as they are, so the
       patch's own met1 shapes would fail it and met5 and via4 over the
       SRAMs would never be compared. The start must also be a DEF.
     - serious
     - The frozen table starts from revision B's final DEF and lists met4,
       via3, met5 and via4. The patch routes on met1 to met3 only, and
       reroutes no net whose revision-B wiring reaches met4.
     - Sign-off of ``ddmc_revc`` (``frozen``), and the own layer report
       (``make revc-layers``) in the run record.
   * - S2
     - Revision B's ECO, rerun unchanged, sweeps dead gates; every spare
       gate drives nothing, so the sweep either stops on a dont_touch cell
       or deletes the spares, and the frozen except list no longer matches.
     - serious
     - The sweep starts only from the gates of the replaced cones and never
       removes a cell named ``spare_*`` or held dont_touch. The except list
       is generated again from the respun base.
     - ``make test-eco-spares`` (seen failing without each rule), revision
       B's own spare check (``revb-spares``, seen failing on a layout with
       a spare removed) and sign-off ``frozen``.
   * - S3
     - A patch found by resynthesized cones would be over 100 gates, more
       than the clusters near the register file hold, and synthesis had
       folded the ID's constant bits away.
     - serious
     - Revision C is a hand-written list of gate edits at the changed pins,
       reusing revision B's decode and write-enable nets, proved against
       the resynthesized revision-C netlist before any wire moves. The
       respun base takes the revision byte from eight kept tie cells.
     - The proof of ``make revc-proof``, sign-off ``equiv`` and ``make
       revc-equivalence``, and the spare table by type in the run record.
   * - S4
     - dont_touch on a spare refuses the reconnection that revision C
       needs, global connection skips dont_touch cells, and a dont_touch
       flop stops the tree builder.
     - minor
     - Spare gates are joined to the supplies before dont_touch is set;
       spare flops are never dont_touch; the revision-C script clears and
       sets the flag on each spare that it takes.
     - Sign-off ``grid`` and ``lvs`` of the respun base; the revision-C
       edit stage, which stops on an edit of a dont_touch cell not taken.
   * - S5
     - Antenna repair in a metal-only round inserts diodes, which are new
       cells, and a spare input on a long met3 run can break the antenna
       rule.
     - minor
     - Each cluster holds two unconnected diodes; repair is by jumpers or
       those diodes only, never new cells.
     - Sign-off ``antenna`` and ``frozen`` (``base_layers``) of revision C.
   * - S6
     - The plan allowed spares in the free area kept for revision B's new
       registers.
     - minor
     - That area stays free: the spare stage runs before legalization, and
       every legalization of the base keeps the padding of the ECO room.
     - Revision B's 2% figure and setup slack on the respun base, in the
       run record.

Power recovery (release 1.2)
----------------------------

The plan for release 1.2 (register and SRAM clock gates, a clock tree built
for power, and sizing after closure on the respun base, with revisions B
and C rerun on it) was read in the same way before any of it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A register gate hung on a leaf like any sink clocks its bank one
       gate delay after the plain registers beside it. A gated
       ``ahb_hrdata`` bank next to a plain ``ahb_hreadyout`` would carry
       that delay into port-register skew, and short paths from
       ``ahb_hwdata`` (minimum input delay zero) or scan hops from plain
       flops into a gated bank lose the same amount of hold at ff.
     - serious
     - The tree balances through every gate, so a gate's clock input is
       reached earlier by the gate's own delay. The enable is timed against
       that earlier edge and comes from a register or a short decode.
       Registers at ports stay plain.
     - The own clock report (insertion, port-register skew), sign-off
       ``slack`` for hold at ff in both modes on the respun base, and the
       scan shift through every chain.
   * - P2
     - Leaves sized to the smallest buffer for 20 to 40 sinks leave no room
       for the 140 or so flops that revision B adds (threshold registers
       and margin copies) under a frozen tree. The bordering leaves then
       break the SDC slew at ss, and no buffer may be added.
     - serious
     - The leaves that border revision B's free area are sized for their
       base load plus revision B's flops. Revision B is run on a trial base
       before the tree is accepted. Sized before the tree above was built,
       those leaves moved the port registers' clock arrival and broke the
       base's setup (r47), so they are sized behind it, for eight more
       flops each on up to ``clkbuf_16`` (r54).
     - Revision B's sign-off ``clocks``, ``electrical`` and ``slack`` on
       the trial bases (r46 to r50, failed) and on r54's base, where every
       new register found a leaf within its slew target.
   * - P3
     - Spare flops that join the nearest leaf can land behind a
       register-file bank gate, where they clock only on a write to that
       address. Revision C's ``IRQ_STATUS[5]`` flop, set on a ``PEAK``
       update, would then take a spare that it cannot use, and the frozen
       tree cannot clock it again.
     - serious
     - Spare flops join only ungated ``clk`` leaves, which the spare check
       confirms by query. Revision C picks spare flops by clock net as well
       as by distance.
     - The spare check on the respun base, seen failing once on a spare
       flop moved to a gated leaf, and revision C's equivalence and bench.
   * - P4
     - Revision B's RTL patch would put the new margin field and its
       per-block copy inside gated banks (a register-file field and the
       settings copy), while the ECO puts them on ungated leaves behind a
       hold multiplexer. The RTL and the netlist would then clock them
       differently.
     - minor
     - Revision B's patch writes its new registers as plain enable
       registers outside every gated bank, clocked from ungated leaves in
       both the RTL and the netlist.
     - Revision B's sign-off ``equiv`` and the equivalence checker on its
       routed netlist.
   * - P5
     - The budget did not add up. SRAM clock gating saves only SRAM power,
       which lies outside the target, yet it was ranked second, and gating
       outside the arrays can save at most about 10.3 mW before the loop
       registers, the free-running counters and the gates' own power are
       taken out, so the tree was left to find an unstated 8 mW.
     - minor
     - The 14.9 mW are split by measure (6.5, 3.0, 4.5 and 1.0 mW), SRAM
       gating is listed outside the target, and the split is checked first
       by a trial gating and a trial tree on release 1.1's placement.
     - The trial run record on release 1.1's placement, and the power
       table by unit and class before and after (``make power-table``,
       r42 for the start).
