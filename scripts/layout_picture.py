# Layout picture from GDS

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: layout_picture.py GDS TOP_CELL PNG")
gds, top_cell, png = sys.argv[1:]

# Load the merged layout with every level's cells
print(f"layout_picture: reading {gds}")
view = lay.LayoutView()
view.load_layout(gds, 0)
layout = view.cellview(0).layout()
cell = layout.cell(top_cell)
if cell is None:
    sys.exit(f"layout_picture: no cell {top_cell} in {gds}")
view.select_cell(cell.cell_index(), 0)
view.max_hier()

# Show the signal metals M2 to M6 only, on a black background. The top's M7
# straps would cover the whole outline.
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.add_missing_layers()
shown = 0
layer_iterator = view.begin_layers()
while not layer_iterator.at_end():
    properties = layer_iterator.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    visible = info is not None and info.layer in (20, 30, 40, 50, 60) and info.datatype == 0
    properties.visible = visible
    shown += visible
    layer_iterator.next()
view.zoom_fit()

# Write a small picture
view.save_image(png, 560, 640)
print(f"layout_picture: wrote {png} with {shown} layers shown")
