# ============================================================================
# merge_gds.py
# Final GDS from the routed DEF and the cell layouts
# ============================================================================

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]

lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram, "lef", name + ".lef") for name in srams]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(sram, "gds", name + ".gds") for name in srams]

# LEF files by full path: the technology file's own list counts from the
# DEF's folder, and a via missed there is dropped with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
for path in gds_files:
    layout.read(path)


def fail(text):
    # KLayout ends with 0 on sys.exit with a message, so print and exit 1
    print(f"merge_gds: {text}", flush=True)
    sys.exit(1)


# Library cells that the design does not use
design = layout.cell("darling_oxi")
if design is None:
    fail("the DEF holds no darling_oxi")
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if empty:
    fail(f"no layout for {len(empty)} cells, such as {empty[:5]}")

layout.write(gds)
print(f"wrote {gds}: {layout.cells()} cells under {design.name}")
