# GDS of the routed block: klayout -zz -r gds.py -rd build=BUILD -rd platform=DIR -rd pdk=DIR
import os
import pya

build = os.path.abspath(build)
tech = pya.Technology()
tech.load(os.path.join(platform, "sky130hd.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config

# The views are named by absolute paths, since a relative one would count
# from the DEF's folder and vias would be lost with only a warning.
srams = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
lefdef.lef_files = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")] + \
                   [os.path.join(build, "views", name + ".lef") for name in srams]
lefdef.macro_layout_files = [os.path.join(platform, "gds", "sky130_fd_sc_hd.gds")] + \
                            [os.path.join(pdk, "sky130A", "libs.ref", "sky130_sram_macros", "gds", name + ".gds") for name in srams]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.join(build, "ddmc.def"), options)
top = layout.top_cell()
if top.name != "ddmc":
    raise RuntimeError("top cell is %s" % top.name)

# Every cell must have come from a GDS: one drawn from its LEF alone
# would stand in the stream as an abstract.
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    raise RuntimeError("no layout for %s" % ", ".join(sorted(missing)[:10]))

# No time stamps in the stream, so that the same layout gives the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(os.path.join(build, "ddmc.gds"), save)
print("gds: %s, %d cells" % (os.path.join(build, "ddmc.gds"), layout.cells()))
