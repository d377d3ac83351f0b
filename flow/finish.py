# =============================================================================
# finish.py : routed DEF and cell layouts merged into GDS
# =============================================================================

import os
import sys

import klayout.db as db

flow_home = os.environ["FLOW_HOME"]
platform_dir = os.path.join(flow_home, "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")

def_file, gds_out = sys.argv[1], sys.argv[2]
top_name = "tenaya_npu"

sram_masters = ["fakeram_256x128", "fakeram7_256x256", "fakeram7_256x32", "fakeram7_64x256"]

# Absolute LEF paths: the kit's .lyt gives them relative to the DEF's
# folder, and a DEF read from elsewhere then loses its vias with only a
# warning.
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
             os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
             os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef")]
lef_files += [os.path.join(lef_dir, master + ".lef") for master in sram_masters]

cell_gds = [os.path.join(gds_dir, "asap7sc7p5t_28_L_220121a.gds"),
            os.path.join(gds_dir, "asap7sc7p5t_28_SL_220121a.gds")]
sram_gds = [os.path.join(gds_dir, master + ".gds") for master in sram_masters]

# =============================================================================
# DEF
# =============================================================================

# The kit's technology gives the layer map.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Cells of the LEF stay empty here and take their layout from GDS below.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"finish: no cell {top_name} in {def_file}")

# =============================================================================
# Cell layouts
# =============================================================================

# Reading a GDS into the layout fills the cells of the same name.
for path in cell_gds:
    layout.read(path)

# The kit ships no layout of its SRAMs; their cells stay empty, as in the
# stock flow.
missing_sram_gds = [path for path in sram_gds if not os.path.exists(path)]
for path in sram_gds:
    if os.path.exists(path):
        layout.read(path)

# =============================================================================
# Checks and output
# =============================================================================

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not any(cell.name.startswith(master) for master in sram_masters):
        empty.append(cell.name)
if empty:
    sys.exit(f"finish: {len(empty)} cells have no layout, such as {empty[:5]}")

# Cells that the top does not use go.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_out)
print(f"finish: wrote {gds_out}, {layout.cells()} cells")
for path in missing_sram_gds:
    print(f"finish: no SRAM layout {os.path.basename(path)}; its cell is empty")
