"""Layout picture of a GDS: picture.py GDS PNG"""
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1000)
