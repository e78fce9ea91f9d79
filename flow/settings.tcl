# Layout settings, by stage

# common
set common(threads) 8
set common(platform) $::env(FLOW_HOME)/platforms/sky130hd
set common(libs) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set common(slow_lib) sky130_fd_sc_hd__ss_100C_1v60.lib
set common(fast_lib) sky130_fd_sc_hd__ff_n40C_1v95.lib
set common(sram_masters) {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set common(site) unithd
set common(signal_layers) met1-met4
set common(clock_layers) met3-met4
set common(dont_use) {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}
set common(power_net) VDD
set common(ground_net) VSS

# floorplan
set floorplan(die_width) 2724.58
set floorplan(die_height) 1963.84
set floorplan(max_utilization) 0.58
set floorplan(max_aspect) 1.4
set floorplan(max_die_um2) 7000000
set floorplan(core_margin) 10.0
set floorplan(sample_master) sky130_sram_2kbyte_1rw1r_32x512_8
set floorplan(map_master) sky130_sram_1kbyte_1rw1r_32x256_8
set floorplan(north_row) {u_sample_ram_0 u_sample_ram_2 u_sample_ram_4}
set floorplan(south_row) {u_sample_ram_1 u_sample_ram_3 u_sample_ram_5}
set floorplan(map_column) {u_coarse_map_0 u_coarse_map_1 u_fine_map_0 u_fine_map_1}
set floorplan(west_channel) 25.0
set floorplan(row_channel) 25.0
set floorplan(bus_channel) 55.0
set floorplan(map_channel) 25.0
set floorplan(east_strip) 45.0
set floorplan(edge_gap) 30.0
set floorplan(track_grid) 6.9
set floorplan(track_offset) 0.8
set floorplan(halo) 6.0
set floorplan(register_band) 20.0
set floorplan(pin_layer_horizontal) met3
set floorplan(pin_layer_vertical) met2

# grid
set grid(rail_width) 0.48
set grid(met4_width) 1.6
set grid(met4_pitch) 54.4
set grid(met5_width) 1.6
set grid(met5_pitch) 27.2
set grid(feed_every) 4
set grid(feed_inset) 1.0

# taps
set taps(master) sky130_fd_sc_hd__tapvpwrvgnd_1
set taps(distance) 14

# scan
set scan(chains) 24
# The core reset pipeline drives the asynchronous resets of the core's
# control registers, so it stays out of the chains and holds its released
# value while they shift, as the synchronizer stages do.
set scan(excluded) {sync_stage|^core_reset_pipe}
set scan(enable) scan_en
set scan(input) scan_in
set scan(output) scan_out
set scan(band) 10.0
set scan(max_length) 620
set scan(twins) {
    dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfrbp sdfrbp dfxbp sdfxbp
    dfsbp sdfsbp dfbbp sdfbbp dfbbn sdfbbn dfrtn sdfrtn
}

# global placement
set place(density) 0.62
set place(seed) 1
# Free sites on each side of the registers of the peak tracker and the
# register file, and of the gates one step from them (nets of up to 32
# pins), for revision B's cells: about 13,000 um2 in the tracker against a
# patch of some 10,000 um2.
set place(eco_room) {u_peak_tracker 8 2 u_regfile 4 1}
set place(eco_room_fanout) 32

# spare clusters
# About 1% of the placed cells: 14 cells a cluster on a 200 um grid over
# the logic, and on a 100 um grid over the register file and the tracker.
set spares(tie) sky130_fd_sc_hd__conb_1
set spares(cluster) {
    nand2 sky130_fd_sc_hd__nand2_2
    nor2 sky130_fd_sc_hd__nor2_2
    inv_0 sky130_fd_sc_hd__inv_2
    inv_1 sky130_fd_sc_hd__inv_2
    mux2 sky130_fd_sc_hd__mux2_2
    a21oi sky130_fd_sc_hd__a21oi_2
    o21ai sky130_fd_sc_hd__o21ai_2
    xor2 sky130_fd_sc_hd__xor2_2
    buf sky130_fd_sc_hd__buf_8
    diode_0 sky130_fd_sc_hd__diode_2
    diode_1 sky130_fd_sc_hd__diode_2
    flop_0 sky130_fd_sc_hd__sdfrtp_1
    flop_1 sky130_fd_sc_hd__sdfrtp_1
}
set spares(pitch) 200.0
set spares(dense_pitch) 100.0
set spares(dense_modules) {u_regfile u_peak_tracker}
set spares(reach) 50.0
set spares(min_cells) 40
set spares(row_width) 30.0
# clusters beside the register bus's ports, whose input buffers stand at
# the core's edge (revision C's write data, r52 to r67)
set spares(port_patterns) {ahb_*}
set spares(port_inset) 20.0

# detailed placement
set detail(max_fanout) 24
set detail(tie_padding) 1
set detail(slew_margin) 30

# clock tree
set cts(gate_pattern) sky130_fd_sc_hd__sdlclkp_*
set cts(gate_bank_limit) 128
set cts(gate_direct) 12
set cts(gate_reach) 250.0
set cts(spare_pattern) spare_*_flop_*
set cts(trunk_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(root_inset) 20.0
set cts(trunk_step) 1500.0
set cts(leaf_size) 24
set cts(leaf_span) 150.0
# Revision B joins a new flop only to a leaf of fewer than eco(leaf_sinks)
# sinks, and at most eco(leaf_new) to one leaf, so the leaves beside its
# room start at 16. They are sized for 140 flops more in all.
set cts(eco_leaf_size) 16
set cts(eco_flops) 140
set cts(leaf_start) sky130_fd_sc_hd__clkbuf_8
set cts(leaf_buffers) {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
# 150 ps at the typical corner is about 250 ps at the slow one in the
# kit's clkbuf tables; the rest is left for extraction.
set cts(leaf_slew) 0.22
set cts(leaf_input_slew) 0.25
# On release 1.1's placement a leaf at 0.220 ns here behind the tree gave
# 150.3 ps at the typical corner, and an SRAM pin on a leaf held to
# 0.22 ns 204 ps.
set cts(built_slew) 0.215
set cts(macro_slew) 0.12
# Behind the tree, a leaf beside revision B's room is sized so that
# cts(eco_leaf_new) more flops would keep it within cts(eco_leaf_slew),
# the slew that revision B holds its leaves to, on up to clkbuf_16. Sized
# before the tree above, the same leaves moved the mean clock arrival at
# the port registers from 3.72 to 4.18 ns (r47).
set cts(eco_leaf_new) 8
set cts(eco_leaf_slew) 0.20
set cts(eco_leaf_buffers) {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(split_rounds) 3
set cts(root_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(buffers) {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(cluster_size) 20
set cts(cluster_diameter) 500
set cts(tree_slew) 0.3
set cts(max_skew) 0.3
set cts(delay_cells) {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.9
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.95
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.5
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.43
    sky130_fd_sc_hd__clkdlybuf4s18_1 0.46
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.38
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.41
    sky130_fd_sc_hd__clkbuf_2 0.2
    sky130_fd_sc_hd__clkbuf_1 0.23
}
set cts(balance_tolerance) 0.06
set cts(trim_share) 0.75
set cts(balance_rounds) 16
set cts(hold_margin) 0.05

# global route
set route(adjustments) {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set route(diode) sky130_fd_sc_hd__diode_2
set route(antenna_margin) 30

# sizing after closure
# Routed slack came out about 0.08 ns under the global-route estimate on
# the base (r36), and the post-route rounds need room to mend what the
# router shifts, so the sizing leaves 0.2 ns. The sizing finds nothing to
# give at 0.25 ns with the hold margin given as well.
set sizing(recover_percent) 100
set sizing(setup_margin) 0.2

# detailed route and finish
set finish(fillers) {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# post-route repair
set post(slow_spef) ss_100C_1v60.spef
set post(fast_spef) ff_n40C_1v95.spef
# A net whose wire runs more than this many times its pin box, and this many
# um over it, is routed anew in the post-route stage (r88: seven nets between
# the tracker and the map column ran 1.5 mm round the east edge)
set post(detour_ratio) 3
set post(detour_excess_um) 300

# floorplan check
set check(read_register_reach) 30

# hand-off views
set handoff(rc) {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set handoff(cut_ohms) {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# picture
set picture(width) 800
set picture(hidden_nets) {Power Ground Signal}

# revision-B ECO
set eco(threads) 4
set eco(prefix) eco
set eco(place_rounds) 40
set eco(place_density) 0.7
set eco(seed) 1
set eco(samples) 1024
set eco(rectify_depth) 10
set eco(rectify_fanout) 2000
set eco(inverter) sky130_fd_sc_hd__inv_2
set eco(small_bits) 4
set eco(route_passes) 3
set eco(leaf_sinks) 24
set eco(leaf_new) 8
# New registers that load a new value or hold their own become enable
# flops, so the patch needs no choice gate for them.
set eco(twins) {edfxtp sedfxtp}
set eco(enable_depth) 3
# Registers that keep the plain scan flop behind a choice gate: the
# period's copy of MARGIN.K launches the threshold adder's paths, and the
# enable flop's clock-to-output there was 1.10 ns at ss (r38, r40).
set eco(plain_registers) {u_sequencer.coarse_margin*}
set eco(leaf_slew) 0.4
set eco(leaf_slew_target) 0.18
# The new flops gather beside the tracker's rows. On r46's base, whose
# leaves there had room for about four new flops each, 73 new registers
# found no leaf within the slew target and 76 clock pins came out over
# 150 ps at the typical corner; four flops a leaf or 40 leaves tried
# within 120 um did not cure it (r48). From r54 the base sizes those
# leaves for eight more flops (cts(eco_leaf_new)), and every new register
# found its leaf within the target. Sign-off's typical-corner slew at a
# leaf's clock pins was at most 0.73 times this placement estimate at the
# slow corner (r46), so a leaf held to eco(leaf_slew_limit) stays under
# 150 ps. Past the limit a new flop takes a leaf further out rather than
# the least loaded near one.
set eco(leaf_slew_limit) 0.20
set eco(leaf_reach) 60
set eco(leaf_tries) 12
# The ECO's nets are held to the slew limit less eco(slew_margin), in
# place of the base's 30%, since every round is followed by one on
# sign-off's own parasitics that repairs what routing made slower.
# Repair buffers were 239 of revision B's 1,437 added cells at 30% (r53),
# and the added cells are the ECO's binding limit.
set eco(slew_margin) 10
# The base's fan-out limit of detail(max_fanout) is a placement and
# timing choice of the flow, not a sign-off limit. Before routing on r68's
# base, revision B's net repair put 103 buffers on 91 nets, 18 of them
# over that limit, and the added cells are the ECO's binding limit; its nets
# are held to sign-off's slew and capacitance, and setup repair buffers
# what timing needs.
set eco(max_fanout) 1000
# Rerouting the repaired nets cost 0.08 ns in r26 and 0.25 ns in r40,
# where the repair reached +0.25 ns and the routed round +0.004 ns.
set eco(post_margin) 0.25
# Before routing, setup is repaired to eco(setup_margin) on placement
# estimates. At 0.3 ns that took 198 buffers, and the round after routing
# then gained 0.35 ns by sizing alone (r54), so the margin before routing
# leaves that to it.
set eco(setup_margin) 0.15
set eco(metal_layers) met1-met3
set eco(avoid_pad) 0.5
set eco(metal_rounds) 3
set eco(partners) {
    {^u_peak_tracker\.row_threshold(\[\d+\]\[\d+\])$} {u_peak_tracker.row_sum\1}
    {^u_peak_tracker\.result_threshold(\[\d+\])$} {u_peak_tracker.result_sum\1}
    {^u_regfile\.margin(\[\d+\])$} {u_regfile.ahb_hrdata\1}
    {^u_sequencer\.coarse_margin(\[\d+\])$} {u_peak_tracker.pair_sum\1}
}
