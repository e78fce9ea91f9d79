Revision B ECO
==============

Revision B changes the peak tracker's rule and adds the MARGIN.K field,
as the specification describes. The base stays frozen: its RTL, scripts
and routed database are rebuilt by make as before, and revision B is made
from that database by one more layout stage, ``flow/eco.tcl``. The RTL
change is the patch ``eco/rtl.patch``, which make applies to a copy under
``build/revb/src`` before synthesizing it with the base's script.

Revision B is synthesized with 0.5 ns more setup uncertainty on ``clk``
than the constraints give (``REVB_SYNTH_MARGIN`` in ``eco/apply.mk``). The
patch is placed among locked base cells and routed round the base's
wires, and that cost its paths about 0.5 ns at the slow corner against a
full placement (r24, r25). Sign-off still times revision B against the
constraints as written. Only the cones whose function differs from the
base go into the layout, so the tighter synthesis of the rest of the
design does not reach it.

How the patch is found
----------------------

Synthesis maps the whole design anew after an edit, so the two netlists
cannot be compared gate by gate: a structural comparison marks about a
third of all register inputs as changed. We compare them by function
instead. ``tools/eco_points.tcl`` runs the equivalence checker on the base
and revision-B netlists with the registers paired by name and lists every
register input, macro pin and port whose function differs. For the
current patch these are 378 points, 174 of them on new registers.

``flow/eco_cones.tcl`` then builds the patch from the revision-B netlist.
A cone ends at registers that the base already has, at ports, at macro
outputs and at the data inputs of unchanged registers, whose nets carry
the same function in both netlists. Inside a cone, a net of the base that
computes the same function on 1,024 random samples is used as it stands.
Where one net of the base decides all that differs behind it, that net
alone gets a new driver. A quarter of the samples hold small numbers on
every bus, so that compares with addresses come out true often enough.

Both the reused nets and the new drivers are found in the routed base's
own netlist, not in its synthesized one. Repair in the base flow clones
gates and rebuilds cones, so a net of the synthesized base can compute
something else in the layout by the same name (record r20 shows 96
registers that failed equivalence that way).

Samples can miss a difference, so the patched layout netlist is proved
against the revision-B netlist, with scan_en held low and the scan
outputs aside, before the layout is touched. The values of
each difference that the proof finds become samples of the next round,
and a point that still differs after three such rounds is built from its
whole cone. Only a patch that proves equal goes on. Whole cones are
costly against the 2% limit: on r88's base the two points left after two
rounds, the read data of bits 0 and 1, took about 100 gates of read
multiplexer that way, where a third round of samples closed them with
five.

Layout stage
------------

The stage reads the routed base, copies the patch's cells and nets into
it by register name, rewires the changed register pins and sweeps the gates,
repair buffers and antenna diodes that then drive nothing. The sweep
starts only at the gates of the replaced cones (the drivers that the patch
cut off and those of the rewired register pins) and walks back from
there. Spare cells drive nothing either, so a cell named ``spare_*`` or
held dont_touch is never removed, and the stage logs how many it reached
and kept. The stage holds base cells dont_touch during its repairs and
releases only those that it held, so spare cells keep their flag. New registers
take the scan twin of their master. Each one is placed beside the base
register that it works with (``eco(partners)``: a row threshold beside
its row sum, the result threshold beside the result sum). It then joins a
clock leaf of its own domain. It tries the leaves with a sink within
``eco(leaf_reach)`` (60 um), and at least the ``eco(leaf_tries)`` (12)
nearest, nearest first, and stays on the first whose
clock slew, by placement estimate at ss, stays within
``eco(leaf_slew_target)`` (0.18 ns). Where none does, it takes the least
loaded of those, unless that is over ``eco(leaf_slew_limit)`` (0.20 ns),
in which case it takes the nearest leaf further out that stays within the
limit. A leaf takes at most ``eco(leaf_new)`` new registers (8) and
``eco(leaf_sinks)`` sinks in all (24). The limit comes from r46, where
sign-off's clock-pin slew at tt was at most 0.73 times this estimate, so
0.20 ns keeps a leaf under the 150 ps limit. Once the new registers are
placed, a leaf that their sites took over the limit hands them on,
farthest first, to the nearest leaf that stays within it. The stage
reports the clock pin slew of each leaf that took new registers and the
later arrival at its base registers, and stops if the slew passes
``eco(leaf_slew)`` (0.4 ns). The base sizes the leaves beside the room
for eight new flops each (``cts(eco_leaf_new)``) behind its tree, and on
r54's base every new register found a leaf within the target. Each
new register joins the scan chain of the nearest base register of its
domain, just ahead of it, in a chain that stays within the 620 flops of
the scan settings. No clock buffer is added.

New gates start at the centroid of the pins they connect to and are then
placed by the placer's incremental mode among the locked base cells, in
the room that the base keeps around the tracker and the register file
(``place(eco_room)``). A new register whose data pin chooses between a new
value and its own output takes an enable flop, whose scan twin
(``sedfxtp``) holds the choice, so the patch needs no gate for it (150 of
174 in r33). The registers named in ``eco(plain_registers)``, the period's
two-bit copy of ``MARGIN.K``, keep the plain scan flop and its choice gate:
they launch the threshold adder's paths, on which the enable flop's
clock-to-output took 1.10 ns at ss in r38 (r40). The patch's nets are repaired for slew and load (to the limit less
``eco(slew_margin)``, 10%), then for setup by sizing, pin swaps and
buffers (to ``eco(setup_margin)``, 0.15 ns on placement wires), then
for hold, with every other cell and net of the base held. The base's
fan-out limit, a choice of its own flow and not a sign-off limit, is left
out of that repair (``eco(max_fanout)``): on r68's base it had taken 18 of
the 103 repair buffers, and without it revision B came to 1,370 cells
rather than 1,442 (r70). The margins are
smaller than the base's because every round is followed by one on
sign-off's own parasitics, and repair buffers are the part of the added
cells that the ECO can choose: at 30% and 0.3 ns they came to 295 of
1,433 cells (r54), at 10% and 0.15 ns to 263 of 1,401 (r55). The stage also writes ``eco_removed.txt``,
the base cells that it removed, from which ``make revb-frozen`` writes sign-off's
frozen table ``signoff/ddmc_revb.frozen.toml``. Only the nets whose pins
changed or moved are routed again, from an incremental global route. The
stage writes ``13_eco.odb``, ``ddmc.def``, ``ddmc.v`` and
``eco_scan.rpt``, the scan chain report in the scan stitch stage's
format, traced from the layout itself.

Three post-route rounds follow, ``14_eco_post_route``,
``15_eco_post_route`` and ``16_eco_post_route``, all by
``flow/eco_post_route.tcl``. Each reads
sign-off's parasitics of the layout before it (``signoff run --only
electrical -D layout=STAGE``, which extracts that stage's own DEF and not
``ddmc.def``, the last one written), sizes the ECO's cells for setup with 0.25 ns of margin,
repairs slew and hold, and routes the changed nets again. A path that
still misses setup after the sizing gets a last repair aimed at zero
slack that changes a few cells at a time and may buffer the base nets of
that path. On r58 it mended nothing: the one path left, 0.048 ns short,
runs through about 20 base gates that keep their sizes
(``runs/r52_revb_leaves.rst``). Rerouting those
nets cost up to 0.27 ns in r26 and r27, and 0.25 ns in r40, so one round was not enough.
Each round's own changes are repaired only by the round after it: in r70
a base register's net, at 0.58 ns of slew on the second round's input,
came out at 0.96 ns once that round upsized and rerouted its loads, and
the third round took two buffers for it (r73). Holding the second round
to 30% under the limit instead cost 55 cells and 0.43 ns of setup (r72).
The repair runs while the fillers still stand, and they are removed just
before the repaired cells are legalized: with the fillers removed first,
the repair took back every sizing that it tried, and the third round of
r38 changed nothing (r40).

=====================  ========================================================
make target            result
=====================  ========================================================
``revb-layout``        ``build/revb/flow/16_eco_post_route.odb``, DEF,
                       netlist, scan report
``revb-gds``           ``build/revb/flow/ddmc.gds``
``revb-views``         hand-off views in ``build/revb/handoff``
``revb-equivalence``   the equivalence rule on the ECO's netlist and the
                       revision-B RTL
``revb-cells``         cells added, moved, resized and removed, against 2%
``test-revb-cells``    the same count on a copy with every 40th cell moved,
                       which must fail
``test-eco-spares``    the layout stage on a copy of the base with spare and
                       dont_touch cells, which must all stay (r35)
``revb-checks``        scan shift, four-state reset and clock report on the
                       revision-B layout
``revb-design``        the revision-B design file for sign-off
``revb-frozen``        ``signoff/ddmc_revb.frozen.toml`` from the removed cells
=====================  ========================================================

Sign-off of revision B uses ``signoff/ddmc_revb.toml``: the same locked
limits, the revision-B files, a ``[frozen]`` table against the base's DEF
and a goal on the share of added and moved cells.

Figures
-------

The ECO's whole history is in the run records r20 to r46. The table gives
the runs that decided its shape, each signed off in full but r46 and
r66; r40 is revision B on the respun base with spare cells, r46 on the
base respun for power, and r66 on that base with its leaves beside the
room sized for revision B behind the tree.

==========================================  ============  ============  ============  ============  ================  ================  ================
figure                                      r22           r25           r26           r34           r40               r46                                 r66
==========================================  ============  ============  ============  ============  ================  ================  ================
base                                        r13           r23           r23           r23           r36 (spares)      r46 (power)                         r54 (power)
patch cells                                 1,443         1,226         1,033         1,033         1,013             1,183                               1,132
cells added, sign-off's count               2,245         1,600         1,298         1,264         1,357             1,415 [#]_                          1,401
cells removed, moved, resized               468, 0, 0     321, 0, 0     257, 0, 0     257, 0, 0     214, 0, 0         318, 0, 0                           268, 0, 0
added and moved, share of the base          3.12%         2.23%         1.81%         1.76%         1.86%             2.00%                               1.98%
setup slack at ss                           -10.883 ns    -0.408 ns     -0.061 ns     +0.060 ns     +0.190 ns         passed                              -0.047 ns
clock slew at tt (limit 150 ps)             -             196 ps        234.5 ps      142.9 ps      141.4 ps          164.1 ps                            141.4 ps
sign-off verdict                            FAIL          FAIL          FAIL          PASS          PASS [#]_         FAIL [#]_                           FAIL [#]_
==========================================  ============  ============  ============  ============  ================  ================  ================

What closed it, in order: the base kept room and the take nets for the
ECO (r23), enable flops and placement among locked cells (r24), escaped
register names and the fold's compares side by side with a synthesis
margin (r26), and clock leaves chosen by their estimated slew with two
post-route rounds (r27 to r33). On the respun base, whose clock arrives
0.6 ns later, it took 0.8 ns of synthesis margin (r38), plain flops for
the period's copy of ``MARGIN.K`` and the post-route repair run with the
fillers in place (r40).

.. [#] r40's run failed only on the pending setup row left from r38, under
   which nothing failed any more; the row was removed.
.. [#] the own count (``make revb-cells``); the whole run was stopped
   before it wrote its figures.
.. [#] ``clocks`` failed on the clock-pin slew at tt; the run was stopped
   there, and the groups that had finished (``slack`` and ``equiv``
   among them) passed.
.. [#] groups ``clocks``, ``electrical``, ``slack``, ``frozen`` and
   ``equiv`` only; ``slack`` failed on one path
   (``runs/r52_revb_leaves.rst``).

Utilization
-----------

Revision B starts no floorplan, so it is judged on the ECO's 2% of cells
and the frozen outline, not on the base's 58% starting utilization. The
own check ``revb-utilization`` reports its placed utilization and its
netlist's utilization over the core as figures with no bar. In release
1.0 the revision-B netlist, synthesized with the extra setup margin, came
to 58.21% over the base's core, while the layout added 1.76% of cells.

Revision C sources
------------------

Revision C's RTL is ``eco/revc/rtl.patch``, which make applies after every
``eco/*.patch``, so onto revision B's sources. It adds the ``EDGE`` event
as bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` and rewires three of the
revision tie cells for 0x0C. The event is decoded in the window unit from
the tracker's result strobe and delay, so the bit is set at the same edge
that updates ``PEAK`` and shows from the cycle after it, together with the
block's pair. Revision B's decode and write-enable
logic serves both new bits, and every register of revision B keeps its
name.

=====================  ========================================================
make target            result
=====================  ========================================================
``revc-sources``       revision C's sources in ``build/revc/src``
``revc-synth``         ``build/revc/synth/ddmc.v``, with revision B's script
                       and constraints, and the cell and register counts of
                       both netlists
``revc-design``        the revision-C design file for sign-off
=====================  ========================================================

Sign-off of revision C uses ``signoff/ddmc_revc.toml``: the same locked
limits and the revision-C files, with a ``[frozen]`` table against
revision B's final DEF that keeps every cell in place and met4, met5 and
their vias as they are, since the patch routes on met1 to met3 alone.

Against revision B's netlist, revision C's has two more registers
(``u_regfile.irq_status[5]`` and ``u_regfile.irq_enable[5]``) and 1,640
fewer cells (62,218 against 63,858). The cell figure comes from a full
synthesis of each revision, whose choices differ far beyond the change, so
it does not size the metal-only patch, which is written by hand at the
changed pins.

Revision C layout
-----------------

Revision C is made in metal alone on revision B's routed database: the
same cells in the same places, fill included, with only wires and vias
changed. A resynthesized cone would be far more than the spare clusters
hold, so the patch is a hand-written list of gate edits in
``eco/revc/gates.tcl``. The list names no cell or net that synthesis
generated and no spare cluster, because the base of release 1.2 is
resynthesized and every such name changes. Each reused net is found by
query from an anchor that survives synthesis, and the edit stops with the
anchor's name when one is missing or does not look as expected:

- the ``IRQ_ENABLE`` and ``IRQ_STATUS`` read decodes, as the nets ANDed with
  ``irq_enable[4]`` and ``irq_status[4]`` on their way to the
  ``ahb_hrdata[4]`` register (the partner is read from the cell's Liberty
  function);
- the ``IRQ_ENABLE`` write enable, as the net in front of
  ``irq_enable[4]``'s D input that makes D repeat Q when low, checked to
  equal the decode and ``write_phase``;
- the ``IRQ_STATUS`` clear strobe, as the partner of ``ahb_hwdata[k]`` in
  front of ``irq_status[k]`` for the first of bits 4 to 0 that keeps it as
  a net (synthesis can merge it into one bit's gates, as it did for bit 4
  in r88), checked the same way;
- ``irq``'s present input, at the ``irq`` register's D pin, and each new
  flop's core reset, as the copy of the reset tree's root (found through
  the buffers and inverters in front of ``irq_status[4]``'s reset pin)
  that runs nearest that flop below met4;
- ``ahb_hwdata[5]`` and ``read_phase``, as the copy whose nearest pin is
  closest to the loads, kept off met4.

Read data bit 5 is ORed in at the ``ahb_hrdata[5]`` register's D input
under ``read_phase``. Spares are free when their outputs are open and their
inputs sit on their own cluster's tie net. Each group of gates takes, of
the clusters that hold all the types it needs and lie within 30 um of the
nearest such cluster, the one with the fewest signal pins within 25 um,
since the route must pass the held wiring there. The ``IRQ_ENABLE[5]`` mux
keeps out of the cluster that carries the enable decode. A spare flop is
taken only if its clock reaches ``clk`` through buffers alone, never
through a clock gate. The two flops stand for ``irq_status[5]`` and
``irq_enable[5]``: they keep their clock leaf and their place in the
chains, and take a D input and the core reset. The revision byte changes
at the tie cells by moving each net to the other output of its cell.
Revision B's ECO removes bit 0's tie cell and feeds that read term from
``read_phase``, so bit 0 is cleared by moving the term's decode input to a
low tie output. The edit rule refuses a gates file that names a generated
cell or net or a spare cluster.

The layout targets run in order, each on the one before.

=====================  ========================================================
make target            result
=====================  ========================================================
``16_metal_edit.odb``  the edits on revision B's database
                       (``flow/metal_edit.tcl``); each spare that is taken has
                       its dont_touch cleared, is reconnected and set again
``revc-proof``         the edited netlist, with the unused spares left out
                       and the taken flops named as their registers, compared
                       with the resynthesized revision-C netlist; no wire
                       moves unless no point differs
``revc-layout``        the changed nets routed alone (``flow/metal_route.tcl``)
                       and spliced back into the edited DEF
                       (``flow/splice_nets.py``), then checked for design
                       rules round each changed net (``flow/metal_finish.tcl``)
``revc-layers``        the nets rerouted and the layers that they use, old and
                       new, against revision B's DEF
``revc-spare-table``   the taken spares by type against the free ones near
                       the change
=====================  ========================================================

The router rips up and reroutes neighbours of a net that it routes, and
neither FIXED wiring nor dont_touch stops it. The routing session therefore
starts from the edited DEF and turns every other net into special wiring,
shape for shape, so that the router sees them as fixed and routes only the
changed nets (58 in r88), on met1 to met3. Their wiring is then spliced into the
edited DEF, where every other net keeps its own regular wiring. Special
wiring loses some end-of-line context, so the router can leave a spacing
fault next to a held wire. The finish step checks the rules in a window
round each changed net, and a spot that fails is kept out of the next
routing round. On r88's revision B the first round left 10 faults and the
second none.

Nets whose revision-B wiring reaches met4 are not rerouted, because
routing them again on met1 to met3 would change met4. Where the change
only adds gate pins to such a net, the net keeps its whole wiring and the
new pins join it by a branch net from one of its own pins, routed in the
same session on met1 to met3 and spliced into the net's wiring. Its own
wiring is held in that session, so the pin that a branch starts from may
be walled in; such a pin is passed over and the session runs again
(``eco/metal.mk``). A reused net that a small gate drives is carried to the
spares by a spare buffer or inverter pair beside the gate (the
``IRQ_ENABLE`` read decode and write enable, and ``ahb_hwdata[5]``), and
keeps its wiring the same way, so that its other loads see only the
branch; the write enable's loads more than 10 um from its gate move to
the carrier. A net that a buffer drives (the ``IRQ_STATUS`` clear strobe
in r88) takes its branch itself. A net whose every pin is walled in is
routed again whole. ``ahb_hwdata[5]`` is taken from the copy nearest the
loads below met4 and carried by the nearest free spare buffer. Bit 0 of the revision is cleared at the decode input of its
read term. met4, via3, met5 and via4 stay as revision B has them, and the
frozen table of ``signoff/ddmc_revc.toml`` holds them so. Antenna faults
would be mended by the clusters' diodes or by a jumper, never by a new
cell; the change left none. The EDGE logic sits in the one cluster nearest the
tracker's result registers and leaves on its strong buffer, because an
o21ai driving EDGE across to the register file gave 3.1 ns of slew
against the 0.75 ns limit (r39).
