# ============================================================================
# gds.py    Routed DEF streamed and merged with the cell layouts
# ============================================================================

# Run as: klayout -zz -r flow/gds.py -rd def_file=... -rd out_file=...
#   -rd top=... -rd tech_file=... -rd map_file=... -rd lef_files="..."
#   -rd gds_files="..." [-rd seal_file=...]

import sys

import klayout.db as db

for name in ("def_file", "out_file", "top", "tech_file", "map_file", "lef_files", "gds_files"):
    if name not in globals():
        sys.exit(f"gds: -rd {name}=... is missing")

# ----------------------------------------------------------------------------
# DEF with the layout platform's layers
# ----------------------------------------------------------------------------

# The LEF files are named by full path. The technology file would otherwise
# look for them beside the DEF, and a DEF streamed from another folder would
# lose its vias with only a warning.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = map_file

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

via_cells = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not via_cells:
    sys.exit("gds: the DEF gave no via cells")

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF views
# ----------------------------------------------------------------------------

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files.split():
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

# Every master that the DEF places needs a layout. Cells below them may be
# empty, as some SRAM cells of the kit are.
errors = 0
for index in merged_top.each_child_cell():
    cell = merged.cell(index)
    if cell.is_empty():
        print(f"gds: error: {cell.name} has no layout")
        errors += 1
for cell in merged.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is placed nowhere")
        errors += 1

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

# Its shapes go into the top cell itself, since sign-off reads a wrapper or
# an extra cell around the design as a departure from the database
if "seal_file" in globals() and seal_file:
    seal = db.Layout()
    seal.read(seal_file)
    if abs(seal.dbu - merged.dbu) > 1e-9:
        sys.exit("gds: the seal ring has another database unit")
    seal_top = seal.top_cell()
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        region = db.Region(seal_top.begin_shapes_rec(index))
        if not region.is_empty():
            merged_top.shapes(merged.layer(info)).insert(region)
    print(f"gds: seal ring from {seal_file}, {seal_top.dbbox()}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.write_context_info = False
# No dates in the file, so that a layout built again gives the same bytes
save.gds2_write_timestamps = False
merged.write(out_file, save)
print(f"gds: {out_file}, {merged.cells()} cells, {len(via_cells)} via cells, {errors} errors")
sys.exit(1 if errors else 0)
