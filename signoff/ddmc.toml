include = ["signoff/ddmc.limits.toml", "signoff/ddmc.sources.toml"]
design = "design.json"

# The feed points of the power grid (ddmc.sources.toml) are those that
# flow/grid.tcl writes for the built die; make check-sources compares them.

# A flat block of about 85,000 cells and ten SRAMs: every tool gets twice
# its usual time.
patience = 2

# The post-route repair reads sign-off's parasitics of the layout before
# it, which make gets with -D layout=build/flow/11_finish.def.
# Release 1.2 respun the base for power: cell power on the workload, all
# but the SRAMs' own Liberty and the 8 mW that sign-off adds for each, is
# held 25% under release 1.1's 59.7 mW.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 44.8

[vars]
layout = "build/flow/ddmc.def"

[files]
synth = "build/flow/synth/ddmc.v"
def = "$layout"
gds = "build/flow/ddmc.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddmc_shift.sdc"]

# SRAMs: the layout was made with run-time copies of the kit's LEFs that
# carry antenna gate areas on the input pins (flow/sram_views.tcl).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ports beyond the specification's budgets
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The kit's Liberty limits these SRAM pins to 0.04 ns, which no cell meets; the SDC holds every net to 0.75 ns."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones after the floorplan and are stitched into 24 chains after the first placement; the RTL ties scan_out low."

# crossings from smp_clk into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.word_toggle"]
reason = "The word toggle flips once per packed word and passes two stages in clk."

[[crossing]]
scheme = "qualified"
from = ["u_ingest.word_held"]
reason = "The held word stays put for 16 sample periods and is copied into clk only when the synchronized toggle differs from its reference."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_reset_sync.sync_stage_2"]
reason = "The sample domain's reset state passes two stages in clk."

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
reason = "The sample reset is asserted asynchronously and released through the two-stage reset synchronizer in smp_clk."

# netlist structure
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "Every register access completes with OKAY, so the slave's response is tied low, as AHB-Lite allows for a slave that never signals an error."

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "Registers are whole words, so the byte address bits are not decoded, and NONSEQ and SEQ transfers are served alike, so only htrans[1] is read."
