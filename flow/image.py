import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
lefs = [os.path.abspath(lef) for lef in sys.argv[3:]]
klayout_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(klayout_tech, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_regions = True

view = lay.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(definition, options, True)
view.load_layer_props(os.path.join(klayout_tech, "sg13g2.lyp"))
# instance and pin names only clutter a floorplan picture
layout = view.cellview(0).layout()
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        for text in list(shapes.each(db.Shapes.STexts)):
            shapes.erase(text)
# the TopMetal2 straps run over the whole die and would hide the placement below
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    if properties.source_layer == 134:
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()

width = 1200
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(picture, width, height)
