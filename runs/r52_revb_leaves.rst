r52 to r63: revision B's clock leaves on a base sized for them
===============================================================

Revision B on r46's base failed sign-off's ``clocks`` group with 76 clock
pins up to 164 ps at the typical corner (limit 150 ps), on leaves beside
the tracker that the base had sized for about four new flops each
(design review P2). Revision C on it failed ``electrical`` on two reused
nets. These runs closed the clock slew and brought revision B's cell count
back under 2%, but left one setup path 0.048 ns short at ss, which three
kinds of last repair did not mend. Revision C stays open too.

Where the slew came from
------------------------

Sign-off's typical-corner slew at each leaf's clock pins, read from r46's
revision-B parasitics, against the ECO's own estimate at the slow corner
on placement wires (``eco(leaf_slew_target)`` is on that scale):

.. code-block:: text

   leaf                              cell       sinks  new  estimate  tt (sign-off)
   clk_eco_leaf13601                 clkbuf_8      22    7    0.237    164.1 ps
   clk_eco_leaf13611                 clkbuf_8      24    8    0.223    162.2 ps
   clk_eco_leaf13609                 clkbuf_8      23    7    0.220    154.3 ps
   clk_eco_leaf13613                 clkbuf_8      15    7    0.227    150.6 ps

The ECO had no leaf within its target for 73 of 174 new registers and
then took the least loaded near leaf, however far over. The ratio of
sign-off's figure to the estimate was at most 0.73 over every leaf that
took new registers, so 0.20 ns by the estimate keeps a leaf under 150 ps.
These leaves were already ``clkbuf_8``, the largest leaf buffer.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r52
     - ECO: past ``eco(leaf_slew_limit)`` (0.20 ns) a new register takes
       the nearest leaf further out that stays within it
     - 22 clock pins up to 162.7 ps, on small leaves that the placed
       registers took over the limit (0.264 ns by the estimate after
       placement); cells 1,435 (2.03%); setup +0.263 ns
   * - r53
     - ECO: after placement, a leaf over the limit hands its new
       registers to the nearest leaf within it
     - 10 registers handed on, 8 leaves left over the limit with no leaf
       to take them; cells 1,437 (2.03%); not signed off
   * - r54
     - base: the leaves beside the room sized behind the tree for eight
       more flops each, on up to ``clkbuf_16``; ECO slew margin 20% before
       routing and 10% after
     - base: sign-off ``slack``, ``electrical``, ``clocks`` and ``power``
       pass. Revision B: every new register on a leaf within the target
       (slowest 0.169 ns), clock slew passes at tt, setup +0.053 ns, but
       198 setup buffers before routing and 1,433 cells (2.03%)
   * - r55
     - ECO: setup margin 0.15 ns before routing, slew margin 10%
     - cells 1,401 (1.98%); setup -0.058 ns on one path,
       ``fold_doppler[0]`` to ``result_sum[12]``
   * - r57, r58
     - ECO: a last setup round at zero margin that may buffer, then also
       the base nets of the missing path
     - no change (-0.048 ns): the path runs through about 20 base gates,
       held at their sizes, and three new cells
   * - r60
     - ECO: setup margin 0.3 ns with a repair that changes few cells at
       a time (a); margin 0.2 ns in a copy of the build (b)
     - (a) repaired nothing before routing and was stopped; (b) 1,391
       cells, the same path -0.087 ns
   * - r62
     - ECO: the last round may also resize the base gates of the missing
       path, where the new size fits at the gate's own place
     - one gate resized in the first post-route round (+0.014 ns); in the
       second the size chosen did not fit and was undone (-0.048 ns)
   * - r63 to r65
     - up to four last rounds, each leaving out the gates whose size did
       not fit, then the ECO room's padding kept beside a resized gate,
       then each freed gate put back at its own place after the repair
     - no size kept in the second round, and the layout stopped at its
       placement check each time: a base gate resized in the first round
       overlaps its neighbour (``_087234_`` and ``_057233_``). Not kept;
       the flow went back to r58's, which r66 rebuilt

The capture clock of ``result_sum[12]`` comes 0.36 ns before the launch
of ``fold_doppler[0]`` at ss, since the tracker's leaves are now
stronger; the path met timing in the base and lost it to the three new
cells of the margin fold.

The base of r54
---------------

The leaves beside revision B's room are sized behind the tree, for their
load plus eight flops each (``cts(eco_leaf_new)``), on up to
``clkbuf_16``; 26 of them reach ``clkbuf_16`` short of that share. The
tree above is built on the leaves as before, and its balance rounds came
out as r46's (target 3.687 ns). ``clkbuf_16`` went from 167 to 242. The
whole sign-off with ``--record`` in the working copy (25 minutes):

.. code-block:: text

   SIGNOFF PASS ddmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=124.26 setup_slack_ns=0.47583 hold_slack_ns=0.052242 cell_power_mw=43.886

.. list-table::
   :header-rows: 1

   * - figure
     - r46
     - r54
   * - cell power
     - 43.17 mW
     - 43.89 mW (goal 44.8 mW)
   * - clock buffers
     - 12.47 mW
     - 13.45 mW
   * - setup, hold at their worst corners
     - +0.477, +0.067 ns
     - +0.476, +0.052 ns
   * - port skew (sign-off), clock-pin slew at tt
     - 0.444 ns, 141.9 ps
     - 0.439 ns, 141.4 ps
   * - ``clk`` insertion, port-register skew at ss (own clock report)
     - 3.59, 0.77 ns
     - 3.64, 0.80 ns

The own checks passed 13 of 13.

Revision C
----------

Two reused nets of revision B carry a new branch to the spares, the
``IRQ_STATUS`` clear strobe (a ``nor2_2``) and the ``IRQ_ENABLE`` read
decode (an ``and2_1``), which reached 0.96 and 0.91 ns of slew at ss in
r51. Both are now carried by spares beside their own pins: the strobe by
two inverters 18 um from it, the decode by a spare ``buf_8`` 25 um away,
which also takes the decode's five base loads, since the branch alone
still gave 0.83 ns (r56). Both nets then passed (r59).

On r54's revision B the only copy of ``ahb_hwdata[5]`` routed below met4
is the port's own input buffer (a ``clkbuf_1`` at the south edge), 862 um
from the IRQ registers, and the nearest free spare lies 552 um from it.
Every other copy has met4 wiring, which the metal-only change must keep.
r59 left three pins over 0.75 ns at ss on that net (worst 1.898 ns) and
the buffer's output over its capacitance limit (103.6 fF against
81.5 fF). On r46's revision B an inverted copy ran below met4 337 um
away, so this depends on how the base routes the write-data copies.
A spare cluster beside the AHB input buffers, or write-data copies kept
below met4 near the register file, would give revision C its source;
both change the base.

.. code-block:: text

   r59  FAIL  electrical   11 of 19 items passed
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst input12899/X 103.6 fF (at most 81.49)
          fail slew/func/ss_100C_1v60: 3 pins over; worst spare_18_inv_0/A 1.898 ns (at most 0.75)
