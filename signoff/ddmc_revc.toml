include = ["signoff/ddmc.limits.toml", "signoff/ddmc.sources.toml"]
design = "$revc/flow/design.json"

# Revision C: a metal-only ECO on revision B's routed layout, against the
# same locked limits. Its design file is the patched copy's, with the paths
# made to point into that copy (make revc-design).

# A flat block of about 85,000 cells and ten SRAMs: every tool gets twice
# its usual time.
patience = 2

[vars]
revc = "build/revc"
revb = "build/revb"

[files]
synth = "$revc/synth/ddmc.v"
def = "$revc/flow/ddmc.def"
gds = "$revc/flow/ddmc.gds"

# The patch takes spare cells and rewires tie cells, so every cell stays
# where revision B has it, and it routes on met1 to met3 alone.
[frozen]
start = "$revb/flow/ddmc.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met4", "via3", "met5", "via4"]
reason = "Revision C is made in metal alone on revision B's layout: the new logic uses spare gates and flip-flops that are already placed, clocked and stitched, and the ID revision changes at the tie cells' output pins. Only the changed nets are routed again, on met1 to met3, so met4, met5 and their vias stay as revision B has them."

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
lef = "$revc/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$revc/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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
