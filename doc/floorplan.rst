FIREBRAT-DDMC floorplan
=======================

The block is a rectangle with the six sample SRAMs in two rows along the
north and south edges, the four map SRAMs in a column at the east edge, and
the correlator logic in the centre. The layout scripts in ``flow/`` place
every macro and pin by query from the numbers below. The outline itself was
fixed at the RTL freeze and no longer follows the netlist.

Outline
-------

The outline was derived once, at the RTL freeze, from the synthesized
netlist of that RTL at 58% starting utilization, counted as the synthesized
cell area plus the SRAM area over the core area. The width is set by the
SRAMs and their channels, and the height then follows from the area. The
die and core below are now fixed in ``flow/settings.tcl``
(``floorplan(die_width)`` and ``floorplan(die_height)``), so a later
netlist, the revision B netlist included, never moves the die, the rows or
the pins.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cells at the freeze (60,478 instances)
     - 574,958 um2
   * - SRAMs, 6 x 683.1 x 416.54 um plus 4 x 479.78 x 397.5 um
     - 2,470,081 um2
   * - core area at 58%, (574,958 + 2,470,081) / 0.58
     - 5,250,067 um2
   * - core width, from the rows and the column below
     - 2704.34 um
   * - core height, area over width, rounded up to whole 2.72 um rows
     - 1942.08 um (714 rows)
   * - core to die margin (whole sites and rows)
     - 10.12 um east and west, 10.88 um north and south
   * - die
     - 2724.58 x 1963.84 um, 5.3506 mm2, aspect 1.387

The routed layout that ``make signoff`` built and signed off from a clean
checkout of commit 417134a (record r13) is the frozen base of revision B.
Its outline, pins, placement and clock tree are the start of the ECO, and
they stay as they are.

The floorplan stage stops if a netlist fills more than 58% of this core,
and the floorplan check fails on a starting utilization over 58% or on a
die other than the fixed one.

The die stays within the 7 mm2 and the 1.4 aspect ratio of the
specification. The width is the south row plus the map column:

  25 (west channel) + 3 x 683.1 + 25 (row channel) + 55 (bus channel)
  + 25 (map channel) + 479.78 + 45 (east strip) = 2704.1 um,

rounded up to whole 0.46 um sites. With the synthesized area of 0.575 mm2
(less than the 0.94 mm2 of the plan), the plan's channels of 40 to 110 um
would have given an aspect ratio of 1.54, so each channel was cut to what
its pins need.

SRAM rows and column
--------------------

Every SRAM is at R0 or MX. Their supply bars run upright on met4 at the west
and east sides, and the met5 straps of the grid cross both bars of every
SRAM. A rotated SRAM would have its bars parallel to met5 and lose them.

.. list-table::
   :header-rows: 1

   * - place
     - SRAMs, west to east or north to south
     - orientation
     - why
   * - north row
     - ``u_sample_ram_0``, ``_2``, ``_4``
     - R0
     - port 0 (address, data) on the south face, toward the arrays
   * - south row
     - ``u_sample_ram_1``, ``_3``, ``_5``
     - MX
     - mirrored, so port 0 faces north toward the arrays
   * - east column
     - ``u_coarse_map_0``, ``_1``, ``u_fine_map_0``, ``_1``
     - R0
     - read data (dout1) north, write data (din0) south, control west

Buffer b uses sample SRAMs 2b and 2b+1, so each buffer is one column of
the two rows. Both arrays read every buffer in turn, and the fill writes
come from the buffer manager at the west end, so no buffer is favoured.
The coarse pair of map SRAMs faces the coarse array in the north half of
the centre and the fine pair the fine array in the south half.

.. list-table::
   :header-rows: 1

   * - channel
     - width
     - what passes
   * - west of the rows
     - 25 um
     - address and control pins on the west face of SRAMs 0 and 1
   * - between SRAMs of a row
     - 25 um
     - address and control pins on the west face of the next SRAM
   * - bus channel, south row between SRAMs 3 and 5
     - 55 um
     - the 90 AHB, interrupt and clock pins, one met2 track each
   * - map channel, west of the column
     - 25 um
     - write-port control on the map SRAMs' west faces
   * - east strip
     - 45 um
     - read-port address pins on the map SRAMs' east faces
   * - above and below each map SRAM
     - 70 um
     - read register at dout1, adder and write register at din0, stream
   * - north and south edge gaps
     - 31 and 36 um
     - ties and clock of the unused port 1 of the sample SRAMs

An SRAM's top edge lies 0.8 um above a multiple of 6.9 um, where the router
reaches its met4 pins. So the north row's top edge is at 1919.0 um and the
south row's at 463.1 um, and each map SRAM's top edge is rounded down to
such a line. The edge gaps stay over 14 um, so their rows still get well
taps.

Keep-outs
---------

Rows are cut 6 um around every SRAM, so no cell stands against a macro
edge. The channels between the sample SRAMs, west of each row and west of
the map column carry soft placement blockages: global placement keeps logic
out of them and so keeps their mouths free for routing, while legalization
may still use them. The channels of the map column carry no blockage,
because the map SRAMs' read and write registers belong there.

Read registers
--------------

An SRAM's read data arrives after the falling edge of the clock, so each
data output goes straight into a register. Left to itself, the placer put
these registers up to 780 um from their pins, beside the logic that reads
them. The floorplan therefore holds the 32 registers of each SRAM in a
20 um band along the face that carries its used read data (dout0 of a
sample SRAM, dout1 of a map SRAM), just beyond the 6 um keep-out and no
longer than the run of the data pins plus 20 um. The registers are found
by tracing each data pin to the register it loads, and the scan swap keeps
them in their band. At placement they lie at most 24 um across from their
pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - where
   * - south
     - ``clk``, ``ahb_*``, ``irq``
     - inside the bus channel
   * - west
     - ``smp_clk``, ``smp_rst_n``, ``smp_data``, ``nav_epoch``
     - middle third of the centre, beside the ingest
   * - east
     - ``map_*``
     - in the channel between the coarse and the fine map pair
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - each chain's pair above its first flop, ``scan_en`` in the middle

Pins are on met2 (north and south) and met3 (east and west). Signals route
on met1 to met4.

Power grid
----------

The rails are met1 at the row pitch. met4 straps of 1.6 um at a 54.4 um
pitch run upright between the SRAMs, and met5 straps of 1.6 um at a
27.2 um pitch run across the whole die, the SRAMs included. The met5
straps are the block's supply pins. After the grid is built, the script
checks that each of the 40 supply bars of the ten SRAMs has vias to met5
(15 on each bar of a sample SRAM).

Feed points
-----------

The block has no pad or bump of its own, and its met5 is taken by its own
straps, so the chip can join the grid only where the straps end, at the
west and east edges. We take the chip's met5 rails to be wider and sparser
than the block's straps: they run east to west at four times the block's
pitch (108.8 um for each net) and land on every fourth strap of each net at
both edges. Nothing is fed from the north or south, because the SRAM rows
along those edges leave no met4 strap there to join. Each net is then fed
at 36 points, both ends of 18 straps (of 72 for VDD and 71 for VSS).

Feeding every strap, as the first layouts did, hides the current that has
to cross from an unfed strap to a fed one through met4. With the sparser
feed the drop on the workload grew by about a third:

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - both ends of every strap (layout of r06)
     - 0.44%, 7.9 mV
     - 0.45%, 8.1 mV
   * - both ends of every fourth strap (layout of r07)
     - 0.60%, 10.9 mV
     - 0.62%, 11.1 mV

The worst points lie at the north row's SRAMs near the middle of the die,
the farthest from both edges. The power behind these figures (184 mW) holds
132 mW for the ten SRAMs: about 52 mW from their own typical Liberty under
the workload's activity, plus the 8 mW for each SRAM (80 mW) that sign-off
adds as the specification's estimate. The drop therefore rests on estimated
SRAM power and is an estimate. The chip's own drop up to the block's
edges adds to the block's, and about 1.9% of the 2.5% limit is left for it.

``flow/grid.tcl`` writes the feed points for the die that it has just
built, and ``signoff/ddmc.sources.toml`` is the copy that the sign-off
configuration includes. ``make sources`` renews the copy, and
``make check-sources``, part of ``make check`` and ``make signoff``, fails
when the two differ, for example after the outline has moved.

Clock tree
----------

The ``clk`` pin sits in the bus channel of the south edge. Two
``clkbuf_16`` carry the clock from the pin to the centre of all 12,130
register and SRAM clock pins, at about (1484, 1002) um, where the six clock
gates stand together. Behind each gate the tree builder makes one subtree.
The 2,377 ungated registers and the ten SRAMs' clock pins are cut by halves
into six regions of at most 1,200 sinks and 2,500 um of span, each with a
tap buffer at its centre and a subtree of its own, and the taps are joined
in fours. Delay cells in front of each branch root then bring the middle
arrival of every branch to that of the latest one. The gates stand at the
trunk's end, not at their registers, because one buffer driving seven
branches spread over 800 um cost 0.6 ns on that net alone. The branches
carry their own long wires instead.

.. list-table::
   :header-rows: 1

   * - ``clk`` at the routed layout (r11)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - insertion, mean of all registers
     - 4.05 ns
     - 2.23 ns
     - 1.49 ns
   * - skew, all registers
     - 0.23 ns
     - 0.16 ns
     - 0.11 ns

The latest branches are the regions of ungated registers and SRAMs at the
die's corners, up to 1.5 mm from the centre, so insertion stays above the
3.5 ns we aimed at. ``runs/r10_clock_tree.rst`` has the steps and the
results before and after. The tree is frozen for revision B.

Scan
----

Every flip-flop except the six synchronizer stages and the three stages of
the core reset pipeline is swapped for its scan twin after the floorplan.
The reset pipeline drives the asynchronous resets of 444 core registers
(``core_rst_n``). Inside a chain it would pass the shifted data on to
those resets and clear the chains while they shift, so it is kept out and
holds its released value during a shift. After a first global placement the flops are
stitched by location into 24 chains. Chain 0 holds the 70 ``smp_clk``
flops. The ``clk`` flops are cut into 23 strips of equal count from west to
east, and each strip is stitched in 10 um bands from north to south,
snaking east and west, so neighbours in a chain are neighbours on the die.

Spare cells
-----------

From release 1.1 the base carries spare clusters, so that a later change
can be made in metal alone. ``flow/spares.tcl`` places them right after the
first global placement, before the chains are stitched. A cluster holds
14 cells: a tie cell, a NAND2, a NOR2, two inverters, a 2:1 mux, an a21oi,
an o21ai, an XOR2, a buf_8 strong enough to drive across a region, two
diodes with their pins open, and two ``sdfrtp`` flops, the scan flop with
asynchronous reset that the design's own registers use. Every gate input
and each flop's D is tied low by the cluster's own tie cell, each flop's
reset is tied high, and the gate outputs are left open.

The clusters stand on a 200 um grid over the core, at every grid point
that is in a row, outside the channel blockages and with at least 40 cells
of the first placement within 50 um, so the empty west end of the core
gets none. Over the boxes that hold the middle 90% of the register file's
and of the peak tracker's cells the grid is 100 um, since those are where
a change of the control logic is most likely to land. The respun base has
55 clusters (42 on the coarse grid, 8 over the register file and 5 over
the tracker), 770 cells in all, 1.06% of the placed cells.

The gates are joined to the supplies and then set dont_touch, so no
repair resizes or removes them. The flops are never dont_touch, because
the tree builder refuses such a sink. They are clocked from ``clk`` and
enter the tree like any other register, on the nearest leaf of their
region, and the chains are stitched by location with them in place, so a
flop that a change takes is already clocked, reset-ready and scanned. The
clusters are held FIRM through the chains' incremental placement and
released for legalization, where the padding of the ECO room keeps them
out of the free sites beside the tracker and register-file registers that
revision B uses.

The floorplan check and the own check ``make spares`` hold every cluster
of ``spares.txt`` (written by the spare stage) present, its inputs on its
own tie cell, its gate outputs and diodes open, its flops clocked from
``clk`` (on a clock leaf once the tree is built) and joined into a chain.
``make test-spares`` and the floorplan check's fault case show that each
of these fails on a layout with a spare removed, moved, untied, driving a
net or off the clock.

Results at placement
--------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells as placed (scan flops and repair buffers
       included, taps and SRAMs apart)
     - 69,325
   * - well taps
     - 35,617
   * - scan flops, in chains of
     - 12,183; 70 (chain 0), 526 to 527 (chains 1 to 23)
   * - area as placed, taps included
     - 3,208,289 um2, 61% of the core

The check in ``flow/check_floorplan.tcl`` (``make check-floorplan``) holds
the placed layout to these targets: outline, starting utilization,
orientations, keep-outs and channel blockages, pin edges, routing layers,
the SRAM supply vias, the reach of every map SRAM's read registers and the
chains. The placement stage also stops if any timing path joins an input
port to an output port. ``make test-check-floorplan`` runs it
on a copy with a mirrored SRAM, a stream pin on the west edge, a cut chain,
a narrower die and a netlist grown past 58% of the core, and passes only if
each is reported.
