import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp")

# VIEW
view = lay.LayoutView()
view.load_layout(gds)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# PICTURE
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"picture {png} {width} x {height}")
