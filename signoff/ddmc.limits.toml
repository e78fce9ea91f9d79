# FIREBRAT-DDMC sign-off limits, from the specification
kind = "block"
kit = "sky130hd"
cells = 170000

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks: 106 MHz core, 16.368 MHz samples, 25 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.4339
uncertainty_ns = [0.05, 0.2831]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 61.0948
uncertainty_ns = [0.05, 1.8329]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "smp_data*"
modes = ["func"]
input_ns = [0.0, 27.0]

[[timing.port]]
name = "nav_epoch"
modes = ["func"]
input_ns = [0.0, 4.2]

# Static IR drop, 8 mW taken for each SRAM
[limits]
ir_drop_pct = 2.5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# Signals on met1 to met4, power grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Outline, fixed at RTL freeze: 2724.58 by 1963.84 um from 58% starting
# utilization, inside the 7 mm2 ceiling
[[goal]]
figure = "die_area_um2"
min = 5350000
max = 5351000

[[goal]]
figure = "die_aspect_ratio"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.4

# Throughput and handoff, from the bench's FIGURE lines
[[goal]]
figure = "bench_max_pass_cycles"
max = 16432

[[goal]]
figure = "bench_max_block_cycles"
max = 66000

[[goal]]
figure = "bench_max_handoff_cycles"
max = 10
