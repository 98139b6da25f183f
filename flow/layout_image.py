# ============================================================================
# layout_image.py                small PNG of a placed DEF
# ============================================================================

import pya

# Cell outlines only, so that the grid and the reserved-track obstructions
# do not cover the placement.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routes = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_blockages = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = "OUTLINE" in properties.source
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(image, 800, 420)
