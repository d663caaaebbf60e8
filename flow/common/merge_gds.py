# GDS of a routed block from its DEF, with the kit's cell layouts merged in
#
# Arguments: platform folder, DEF, GDS to write, then LEF files and the GDS files of hardened blocks (by suffix).

import sys

import klayout.db as db

platform_dir = sys.argv[1]
def_file = sys.argv[2]
gds_file = sys.argv[3]
lef_files = [name for name in sys.argv[4:] if not name.endswith(".gds")]
block_layouts = [name for name in sys.argv[4:] if name.endswith(".gds")]

technology = db.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Cell layouts
cell_layouts = []
for vt in ("R", "L", "SL"):
    cells = db.Layout()
    cells.read(f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds")
    cell_layouts.append(cells)
# Hardened blocks come first, so that their own copies of the kit cells stand in for them.
for name in block_layouts:
    block = db.Layout()
    block.read(name)
    cell_layouts.insert(0, block)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

# The register files have no layout in the kit, so they stay empty cells that only place the instances.
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if cell.name.startswith("fakeregfile_"):
            cell.clear()
        elif cell.name != layout.top_cell().name:
            missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(gds_file, save_options)
print(f"gds: top cell {layout.top_cell().name}, {layout.cells()} cells")
