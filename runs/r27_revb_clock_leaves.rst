r27 to r33: clock leaves and post-route rounds of the revision-B ECO
=====================================================================

After r26 two items kept revision B from passing: setup at ss (-0.061 ns,
three endpoints) and the clock slew at tt (234.5 ps against 150 ps at 148
pins). Each run below built the ECO on the base of r23 with the patch of
r26 (1,033 cells). r27 and r28 were signed off in full; the others were
judged by the stage's own leaf report and the router's extraction.

We extracted every leaf's worst clock pin slew of r26 at tt from
sign-off's SPEF and at ss from placement estimates (the stage's own
measure). The leaves that failed at tt had taken four new registers each
and rose from 115 to 150 ps at ss (base) to 220 to 320 ps. Four new
registers per leaf left no room on the partners' own leaves, so many
registers reached far for a clock.

.. list-table::
   :header-rows: 1

   * - run
     - leaf rule
     - leaf slew at ss, estimate
     - post-route rounds
     - setup at ss
     - clock slew at tt
   * - r26
     - nearest leaf, 4 new at most
     - 0.331 ns
     - 1, margin 0
     - -0.061 ns (sign-off)
     - 234.5 ps, 148 pins (sign-off)
   * - r27
     - 8 new at most, a leaf over 0.2 ns passes its farthest register on
     - 0.328 ns
     - 1, margin 0.1 ns
     - -0.040 ns (sign-off)
     - 175.3 ps, 16 pins (sign-off)
   * - r28
     - as r27, other leaves within 40 um only
     - 0.247 ns
     - 2
     - met (sign-off)
     - 163.5 ps, 55 pins (sign-off)
   * - r30
     - as r28, 6 new at most, 60 um
     - 0.283 ns
     - stopped after the first stage
     - -
     - -
   * - r31
     - each register tries the leaves within 60 um, nearest first, and
       takes the first that stays within 0.2 ns
     - 0.237 ns
     - stopped after the first stage
     - -
     - -
   * - r32
     - as r31, and at least the 12 nearest leaves
     - 0.222 ns
     - 2
     - +0.105 ns (router)
     - not signed off
   * - r33
     - as r32, target 0.18 ns
     - 0.204 ns
     - 2
     - +0.003 ns (router)
     - see below

The leaf slew that the trials measure is lower than the stage's report
after placement by about 0.02 ns, since legalization moves the new
registers off their partners' sites afterwards. In r28 a leaf at 0.222 ns
failed at tt and in r27 one at 0.222 ns passed, so the target went down to
0.18 ns in r33.

Setup. In r27 the single post-route round sized the failing endpoints to
+0.08 ns on sign-off's parasitics, and rerouting the changed nets lost
0.27 ns by the router's extraction. A second round (stage 15) on sign-off's
parasitics of the first took r28 from -0.264 ns to +0.020 ns by the
router's extraction, and sign-off met setup.

Own checks on r28 (scan shift through all 24 chains with the spliced
enable flops, four-state reset check, clock report) passed. The
starting utilization of the revision-B netlist came out at 58.21%
against 58.0% and failed.

r29 and r30 were stopped early, r29 because its leaf rule left the
same leaf at 0.247 ns, r30 because it was worse. A first start of r32
lost its parasitics to r33, which wrote the same folder; the folder of
those inputs is now one for each layout folder.
