# Layout picture
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

# Read the placed DEF with the technology, cell and macro abstracts
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(def_path, options)
print(f"layout_picture: read {def_path} with {len(lefs)} LEF files")

# Draw every layer and write the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = 700
width = max(200, int(height * box.width() / box.height()))
view.save_image(png_path, width, height)
print(f"layout_picture: wrote {png_path} ({width} x {height})")
