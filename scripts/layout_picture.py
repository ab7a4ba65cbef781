import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_regions = True

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# placement picture: outlines, macros and supply straps, no signal routing
# LAYOUT_HIDE names layers to leave out, such as a top's M8 and M9 mesh that
# would cover everything else
hidden = [name for name in os.environ.get("LAYOUT_HIDE", "").split(",") if name]
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(key in name for key in ("OUTLINE", "M4", "M5", "M6", "M7", "M8", "M9", "BLK", "PLACEMENT")) \
        and not any(name.startswith(hide) for hide in hidden)

view.zoom_fit()
view.save_image(png_path, 900, 900)
