# DEF to GDS stream

import re
import sys

import pya

# Take the variables from klayout -rd
settings = {
    "tech_file": tech_file,
    "lef_files": lef_files.split(),
    "cell_gds": cell_gds.split(),
    "def_file": def_file,
    "top": top,
    "out_file": out_file,
}
print(f"stream: {settings['def_file']} to {settings['out_file']}")

# Read the DEF with the platform's layer map
# The LEF paths of a .lyt count from the DEF's folder, and a via whose LEF is not found is dropped with
# only a warning. Absolute paths are set here instead.
technology = pya.Technology()
technology.load(settings["tech_file"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lef_files"]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(settings["def_file"], options)
top_index = layout.cell(settings["top"]).cell_index()

# Replace every cell abstract with the kit's layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# A hardened block's GDS carries its own copies of the kit's cells, which overwrite the same
# cells rather than add a second set of shapes to them.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in settings["cell_gds"]:
    layout.read(gds, gds_options)

# Keep the design's tree alone
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(settings["top"]).copy_tree(layout.cell(top_index))

# Check for empty cells, stray top cells and lost vias
errors = []
for cell in output.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != settings["top"] and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed in {settings['top']}")
for name, layer, datatype in [("via", 68, 44), ("via2", 69, 44), ("via3", 70, 44)]:
    index = output.find_layer(layer, datatype)
    count = 0
    if index is not None:
        shapes = output.top_cell().begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"stream: {count} {name} cuts")
    if count == 0:
        errors.append(f"no {name} cut in the stream")

# Count the router's vias, which come from the technology LEF
# The grid's vias are defined in the DEF itself, so they survive a LEF that was not found.
router_vias = 0
for instance in output.top_cell().each_inst():
    if re.match(r"VIA_(L1M1|M1M2|M2M3|M3M4)_PR", instance.cell.name):
        router_vias += 1
print(f"stream: {router_vias} router vias")
if router_vias == 0:
    errors.append("no via of the technology LEF in the stream, so the router's vias were lost")
for error in errors[:20]:
    print(f"stream: ERROR {error}")
if errors:
    print(f"stream: {len(errors)} errors, no GDS written")
    sys.exit(1)

output.write(settings["out_file"])
print(f"stream: wrote {settings['out_file']} with {output.cells()} cells")
