r42: cell power of release 1.1 by class and unit, the starting point of release 1.2
====================================================================================

The power group of release 1.1's release run (r41, base from commit
1ee48a4) gave 191.2 mW on the bench's workload for the base: 131.5 mW for
the ten SRAMs (their typical Liberty, 51.5 mW, plus the 8 mW each that
sign-off adds) and 59.7 mW for the standard cells. Release 1.2 aims at
44.8 mW of cell power. ``scripts/power_table.py`` (``make power-table
POWER_RUN=...``) splits sign-off's per-instance table by class and unit.
It traces the clock nets of the layout's netlist from the clock ports
through buffers and gates, so a flop is gated when a clock gate stands
between it and the port. Flops and gates keep their RTL names. A
combinational cell takes the unit that most of the cells it drives
belong to, and clock buffers form a unit of their own.

Base, by class
--------------

.. code-block:: text

   class                                          cells       mW
   flops clk gated                                 9763   17.142
   flops clk ungated                               2357   10.481
   combinational                                  58624    9.892
   clock buffers clkbuf_16                          238    9.590
   clock buffers clkbuf_16, behind a gate           377    4.982
   clock buffers clkbuf_8, behind a gate            370    4.190
   clock buffers clkbuf_8                           163    2.587
   spare cells                                      770    0.553
   clock buffers clkdlybuf4s50_1                      7    0.064
   flops smp_clk ungated                             72    0.062
   clock buffers clkdlybuf4s25_1                      6    0.047
   clock gates                                        6    0.038
   clock buffers clkdlybuf4s50_2                      2    0.018
   clock buffers clkdlybuf4s25_2                      1    0.008
   clock buffers clkbuf_1                             2    0.005
   clock buffers clkbuf_2                             1    0.004
   taps, fill and diodes                         295781    0.000
   SRAM u_sample_ram_0                                1    5.873
   SRAM u_sample_ram_1                                1    5.873
   SRAM u_sample_ram_4                                1    5.873
   SRAM u_sample_ram_5                                1    5.873
   SRAM u_sample_ram_3                                1    5.873
   SRAM u_sample_ram_2                                1    5.873
   SRAM u_fine_map_0                                  1    4.075
   SRAM u_fine_map_1                                  1    4.075
   SRAM u_coarse_map_0                                1    4.075
   SRAM u_coarse_map_1                                1    4.075
   cells (all but SRAMs)                                  59.662
   SRAMs by their Liberty                                 51.538

Base, by unit
-------------

.. code-block:: text

   unit                  flops  gated  flops mW  clock mW  comb. mW  other mW  total mW
   (clock tree)              0      0     0.000    21.495     0.000     0.000    21.495
   u_fine_array           5462   5445    10.882     0.014     6.331     0.000    17.227
   u_coarse_array         3473   3456     6.422     0.018     2.157     0.000     8.597
   u_regfile               341      0     1.696     0.000     0.974     0.000     2.670
   u_sequencer             479      0     2.112     0.000     0.045     0.000     2.158
   u_peak_tracker          416      0     1.757     0.000     0.001     0.000     1.758
   u_window                368      0     1.600     0.000     0.000     0.000     1.600
   u_map_stream            211      0     0.940     0.000     0.004     0.000     0.944
   u_buffer_manager        173      0     0.785     0.000     0.037     0.000     0.822
   spares                    0      0     0.000     0.000     0.008     0.553     0.561
   u_sample_ram_4           32      0     0.136     0.000     0.108     0.000     0.244
   u_sample_ram_2           32      0     0.136     0.000     0.082     0.000     0.219
   u_sample_ram_0           32      0     0.136     0.000     0.019     0.000     0.155
   u_sample_ram_5           32      0     0.136     0.000     0.006     0.000     0.142
   u_sample_ram_3           32      0     0.136     0.000     0.005     0.000     0.141
   u_sample_ram_1           32      0     0.136     0.000     0.004     0.000     0.140
   u_fine_map_1             32      0     0.135     0.000     0.000     0.000     0.135
   u_fine_map_0             32      0     0.135     0.000     0.000     0.000     0.135
   u_coarse_map_0           32      0     0.135     0.000     0.000     0.000     0.135
   u_coarse_map_1           32      0     0.135     0.000     0.000     0.000     0.135
   top                      15      0     0.064     0.000     0.057     0.000     0.120
   u_ingest                 72      0     0.062     0.000     0.024     0.000     0.085
   u_coarse_power          424    424     0.004     0.003     0.025     0.000     0.032
   u_fine_power            438    438     0.004     0.003     0.004     0.000     0.012

What the table shows
--------------------

The 2,357 ungated flops of ``clk`` take 10.5 mW, 4.4 uW each, and the
ungated part of the tree 12.3 mW (238 ``clkbuf_16`` and 163
``clkbuf_8`` for those flops and the SRAMs' clock pins). The gated
trees of the two arrays take 9.2 mW for 9,800 sinks. Together, the
register file, sequencer, tracker, window, stream, buffer manager and the
SRAM wrappers' read registers hold 2,311 ungated flops. The two power
units' flops cost almost nothing, since their gate opens only for the
dumps.

Revisions B and C (same run) take 60.9 mW of cell power each
(192.5 mW in all), 174 more ungated flops of the tracker and register
file and their cone.
