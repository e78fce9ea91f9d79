include = "signoff/ddmc.limits.toml"
design = "design.json"

# A flat block of about 85,000 cells and ten SRAMs: every tool gets twice
# its usual time.
patience = 2

[files]
synth = "build/flow/synth/ddmc.v"
def = "build/flow/ddmc.def"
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

[power]
# Feed points where the chip's rails meet the block: both ends of every
# met5 strap, as written by flow/grid.tcl.
sources.VDD = [
    ["met5", 1.00, 1948.880], ["met5", 2723.58, 1948.880],
    ["met5", 1.00, 1921.680], ["met5", 2723.58, 1921.680],
    ["met5", 1.00, 1894.480], ["met5", 2723.58, 1894.480],
    ["met5", 1.00, 1867.280], ["met5", 2723.58, 1867.280],
    ["met5", 1.00, 1840.080], ["met5", 2723.58, 1840.080],
    ["met5", 1.00, 1812.880], ["met5", 2723.58, 1812.880],
    ["met5", 1.00, 1785.680], ["met5", 2723.58, 1785.680],
    ["met5", 1.00, 1758.480], ["met5", 2723.58, 1758.480],
    ["met5", 1.00, 1731.280], ["met5", 2723.58, 1731.280],
    ["met5", 1.00, 1704.080], ["met5", 2723.58, 1704.080],
    ["met5", 1.00, 1676.880], ["met5", 2723.58, 1676.880],
    ["met5", 1.00, 1649.680], ["met5", 2723.58, 1649.680],
    ["met5", 1.00, 1622.480], ["met5", 2723.58, 1622.480],
    ["met5", 1.00, 1595.280], ["met5", 2723.58, 1595.280],
    ["met5", 1.00, 1568.080], ["met5", 2723.58, 1568.080],
    ["met5", 1.00, 1540.880], ["met5", 2723.58, 1540.880],
    ["met5", 1.00, 1513.680], ["met5", 2723.58, 1513.680],
    ["met5", 1.00, 1486.480], ["met5", 2723.58, 1486.480],
    ["met5", 1.00, 1459.280], ["met5", 2723.58, 1459.280],
    ["met5", 1.00, 1432.080], ["met5", 2723.58, 1432.080],
    ["met5", 1.00, 1404.880], ["met5", 2723.58, 1404.880],
    ["met5", 1.00, 1377.680], ["met5", 2723.58, 1377.680],
    ["met5", 1.00, 1350.480], ["met5", 2723.58, 1350.480],
    ["met5", 1.00, 1323.280], ["met5", 2723.58, 1323.280],
    ["met5", 1.00, 1296.080], ["met5", 2723.58, 1296.080],
    ["met5", 1.00, 1268.880], ["met5", 2723.58, 1268.880],
    ["met5", 1.00, 1241.680], ["met5", 2723.58, 1241.680],
    ["met5", 1.00, 1214.480], ["met5", 2723.58, 1214.480],
    ["met5", 1.00, 1187.280], ["met5", 2723.58, 1187.280],
    ["met5", 1.00, 1160.080], ["met5", 2723.58, 1160.080],
    ["met5", 1.00, 1132.880], ["met5", 2723.58, 1132.880],
    ["met5", 1.00, 1105.680], ["met5", 2723.58, 1105.680],
    ["met5", 1.00, 1078.480], ["met5", 2723.58, 1078.480],
    ["met5", 1.00, 1051.280], ["met5", 2723.58, 1051.280],
    ["met5", 1.00, 1024.080], ["met5", 2723.58, 1024.080],
    ["met5", 1.00, 996.880], ["met5", 2723.58, 996.880],
    ["met5", 1.00, 969.680], ["met5", 2723.58, 969.680],
    ["met5", 1.00, 942.480], ["met5", 2723.58, 942.480],
    ["met5", 1.00, 915.280], ["met5", 2723.58, 915.280],
    ["met5", 1.00, 888.080], ["met5", 2723.58, 888.080],
    ["met5", 1.00, 860.880], ["met5", 2723.58, 860.880],
    ["met5", 1.00, 833.680], ["met5", 2723.58, 833.680],
    ["met5", 1.00, 806.480], ["met5", 2723.58, 806.480],
    ["met5", 1.00, 779.280], ["met5", 2723.58, 779.280],
    ["met5", 1.00, 752.080], ["met5", 2723.58, 752.080],
    ["met5", 1.00, 724.880], ["met5", 2723.58, 724.880],
    ["met5", 1.00, 697.680], ["met5", 2723.58, 697.680],
    ["met5", 1.00, 670.480], ["met5", 2723.58, 670.480],
    ["met5", 1.00, 643.280], ["met5", 2723.58, 643.280],
    ["met5", 1.00, 616.080], ["met5", 2723.58, 616.080],
    ["met5", 1.00, 588.880], ["met5", 2723.58, 588.880],
    ["met5", 1.00, 561.680], ["met5", 2723.58, 561.680],
    ["met5", 1.00, 534.480], ["met5", 2723.58, 534.480],
    ["met5", 1.00, 507.280], ["met5", 2723.58, 507.280],
    ["met5", 1.00, 480.080], ["met5", 2723.58, 480.080],
    ["met5", 1.00, 452.880], ["met5", 2723.58, 452.880],
    ["met5", 1.00, 425.680], ["met5", 2723.58, 425.680],
    ["met5", 1.00, 398.480], ["met5", 2723.58, 398.480],
    ["met5", 1.00, 371.280], ["met5", 2723.58, 371.280],
    ["met5", 1.00, 344.080], ["met5", 2723.58, 344.080],
    ["met5", 1.00, 316.880], ["met5", 2723.58, 316.880],
    ["met5", 1.00, 289.680], ["met5", 2723.58, 289.680],
    ["met5", 1.00, 262.480], ["met5", 2723.58, 262.480],
    ["met5", 1.00, 235.280], ["met5", 2723.58, 235.280],
    ["met5", 1.00, 208.080], ["met5", 2723.58, 208.080],
    ["met5", 1.00, 180.880], ["met5", 2723.58, 180.880],
    ["met5", 1.00, 153.680], ["met5", 2723.58, 153.680],
    ["met5", 1.00, 126.480], ["met5", 2723.58, 126.480],
    ["met5", 1.00, 99.280], ["met5", 2723.58, 99.280],
    ["met5", 1.00, 72.080], ["met5", 2723.58, 72.080],
    ["met5", 1.00, 44.880], ["met5", 2723.58, 44.880],
    ["met5", 1.00, 17.680], ["met5", 2723.58, 17.680],
]
sources.VSS = [
    ["met5", 1.00, 1935.280], ["met5", 2723.58, 1935.280],
    ["met5", 1.00, 1908.080], ["met5", 2723.58, 1908.080],
    ["met5", 1.00, 1880.880], ["met5", 2723.58, 1880.880],
    ["met5", 1.00, 1853.680], ["met5", 2723.58, 1853.680],
    ["met5", 1.00, 1826.480], ["met5", 2723.58, 1826.480],
    ["met5", 1.00, 1799.280], ["met5", 2723.58, 1799.280],
    ["met5", 1.00, 1772.080], ["met5", 2723.58, 1772.080],
    ["met5", 1.00, 1744.880], ["met5", 2723.58, 1744.880],
    ["met5", 1.00, 1717.680], ["met5", 2723.58, 1717.680],
    ["met5", 1.00, 1690.480], ["met5", 2723.58, 1690.480],
    ["met5", 1.00, 1663.280], ["met5", 2723.58, 1663.280],
    ["met5", 1.00, 1636.080], ["met5", 2723.58, 1636.080],
    ["met5", 1.00, 1608.880], ["met5", 2723.58, 1608.880],
    ["met5", 1.00, 1581.680], ["met5", 2723.58, 1581.680],
    ["met5", 1.00, 1554.480], ["met5", 2723.58, 1554.480],
    ["met5", 1.00, 1527.280], ["met5", 2723.58, 1527.280],
    ["met5", 1.00, 1500.080], ["met5", 2723.58, 1500.080],
    ["met5", 1.00, 1472.880], ["met5", 2723.58, 1472.880],
    ["met5", 1.00, 1445.680], ["met5", 2723.58, 1445.680],
    ["met5", 1.00, 1418.480], ["met5", 2723.58, 1418.480],
    ["met5", 1.00, 1391.280], ["met5", 2723.58, 1391.280],
    ["met5", 1.00, 1364.080], ["met5", 2723.58, 1364.080],
    ["met5", 1.00, 1336.880], ["met5", 2723.58, 1336.880],
    ["met5", 1.00, 1309.680], ["met5", 2723.58, 1309.680],
    ["met5", 1.00, 1282.480], ["met5", 2723.58, 1282.480],
    ["met5", 1.00, 1255.280], ["met5", 2723.58, 1255.280],
    ["met5", 1.00, 1228.080], ["met5", 2723.58, 1228.080],
    ["met5", 1.00, 1200.880], ["met5", 2723.58, 1200.880],
    ["met5", 1.00, 1173.680], ["met5", 2723.58, 1173.680],
    ["met5", 1.00, 1146.480], ["met5", 2723.58, 1146.480],
    ["met5", 1.00, 1119.280], ["met5", 2723.58, 1119.280],
    ["met5", 1.00, 1092.080], ["met5", 2723.58, 1092.080],
    ["met5", 1.00, 1064.880], ["met5", 2723.58, 1064.880],
    ["met5", 1.00, 1037.680], ["met5", 2723.58, 1037.680],
    ["met5", 1.00, 1010.480], ["met5", 2723.58, 1010.480],
    ["met5", 1.00, 983.280], ["met5", 2723.58, 983.280],
    ["met5", 1.00, 956.080], ["met5", 2723.58, 956.080],
    ["met5", 1.00, 928.880], ["met5", 2723.58, 928.880],
    ["met5", 1.00, 901.680], ["met5", 2723.58, 901.680],
    ["met5", 1.00, 874.480], ["met5", 2723.58, 874.480],
    ["met5", 1.00, 847.280], ["met5", 2723.58, 847.280],
    ["met5", 1.00, 820.080], ["met5", 2723.58, 820.080],
    ["met5", 1.00, 792.880], ["met5", 2723.58, 792.880],
    ["met5", 1.00, 765.680], ["met5", 2723.58, 765.680],
    ["met5", 1.00, 738.480], ["met5", 2723.58, 738.480],
    ["met5", 1.00, 711.280], ["met5", 2723.58, 711.280],
    ["met5", 1.00, 684.080], ["met5", 2723.58, 684.080],
    ["met5", 1.00, 656.880], ["met5", 2723.58, 656.880],
    ["met5", 1.00, 629.680], ["met5", 2723.58, 629.680],
    ["met5", 1.00, 602.480], ["met5", 2723.58, 602.480],
    ["met5", 1.00, 575.280], ["met5", 2723.58, 575.280],
    ["met5", 1.00, 548.080], ["met5", 2723.58, 548.080],
    ["met5", 1.00, 520.880], ["met5", 2723.58, 520.880],
    ["met5", 1.00, 493.680], ["met5", 2723.58, 493.680],
    ["met5", 1.00, 466.480], ["met5", 2723.58, 466.480],
    ["met5", 1.00, 439.280], ["met5", 2723.58, 439.280],
    ["met5", 1.00, 412.080], ["met5", 2723.58, 412.080],
    ["met5", 1.00, 384.880], ["met5", 2723.58, 384.880],
    ["met5", 1.00, 357.680], ["met5", 2723.58, 357.680],
    ["met5", 1.00, 330.480], ["met5", 2723.58, 330.480],
    ["met5", 1.00, 303.280], ["met5", 2723.58, 303.280],
    ["met5", 1.00, 276.080], ["met5", 2723.58, 276.080],
    ["met5", 1.00, 248.880], ["met5", 2723.58, 248.880],
    ["met5", 1.00, 221.680], ["met5", 2723.58, 221.680],
    ["met5", 1.00, 194.480], ["met5", 2723.58, 194.480],
    ["met5", 1.00, 167.280], ["met5", 2723.58, 167.280],
    ["met5", 1.00, 140.080], ["met5", 2723.58, 140.080],
    ["met5", 1.00, 112.880], ["met5", 2723.58, 112.880],
    ["met5", 1.00, 85.680], ["met5", 2723.58, 85.680],
    ["met5", 1.00, 58.480], ["met5", 2723.58, 58.480],
    ["met5", 1.00, 31.280], ["met5", 2723.58, 31.280],
]
