# ddmc scan shift mode

# both clocks from the tester at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 1.2 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# scan shift
# scan_en is high for the whole of a shift: every scan flop takes SCD,
# every clock gate is open and every SRAM is deselected.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# slew limit
# The SRAMs' address and mask pins carry a 0.04 ns limit that no cell can
# meet; they, and every other net, are held to 0.75 ns instead, half of
# the cells' own limit.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# scan ports
# Chain 0 shifts on smp_clk and chains 1 to 23 on clk; the tester gets 40%
# of the period each way.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 1} {$chain < 24} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}[at_mean_arrival smp_clk] -max 16.0 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival smp_clk] -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}[at_mean_arrival smp_clk] -max 16.0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival smp_clk] -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}[at_mean_arrival clk] -max 16.0 [get_ports $clk_scan_inputs]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports $clk_scan_inputs]
set_output_delay {*}[at_mean_arrival clk] -max 16.0 [get_ports $clk_scan_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports $clk_scan_outputs]

# functional ports, at their functional budgets
set clk_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready map_ready nav_epoch}]
set clk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq map_valid map_data* map_last}]
set_input_delay {*}[at_mean_arrival clk] -max 4.7 $clk_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max 4.7 $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $clk_outputs
set_input_delay {*}[at_mean_arrival smp_clk] -max 27.0 [get_ports smp_data*]
set_input_delay {*}[at_mean_arrival smp_clk] -min 0.0 [get_ports smp_data*]

# sample reset
# smp_rst_n is asserted asynchronously and reaches only the reset
# synchronizer, so it gets a bound well inside one period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports smp_rst_n]
# Its release is retimed by the synchronizer, so no hold check applies.
set_false_path -hold -from [get_ports smp_rst_n]

# sample word and reset state into clk
# The tester runs the two clocks without a fixed phase, and the crossings
# reach only synchronizer stages and flops that take SCD in shift, so each
# is bounded to one clk period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold check applies to the crossings.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
