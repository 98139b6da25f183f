# ============================================================================
# layout_image.py                small PNG of a placed DEF
# ============================================================================

import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routes = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_blockages = False

placed = pya.Layout()
placed.read(layout, options)
top = placed.top_cell()
dbu = placed.dbu

# The DEF reader gives cells no shapes here, so sizes come from the LEFs.
sizes = {}
for path in lefs.split(","):
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (round(float(width) / dbu), round(float(height) / dbu))

# cell density in bins, macros as outlines
bin_um = 2.0
die = top.bbox()
columns = int(die.width() * dbu / bin_um) + 1
rows = int(die.height() * dbu / bin_um) + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = instance.trans * pya.Box(0, 0, width, height)
    if name.startswith("fake"):
        macros.append(box)
        continue
    if name.startswith(("TAPCELL", "FILLER")):
        continue
    column = min(columns - 1, max(0, int((box.center().x - die.left) * dbu / bin_um)))
    row = min(rows - 1, max(0, int((box.center().y - die.bottom) * dbu / bin_um)))
    area[row][column] += box.width() * box.height() * dbu * dbu

# Shades by bin utilization, four steps up to full.
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
shades = [picture.layer(10 + step, 0) for step in range(4)]
outline = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
full = bin_um * bin_um
step_um = int(bin_um / dbu)
for row in range(rows):
    for column in range(columns):
        fraction = area[row][column] / full
        if fraction <= 0.02:
            continue
        level = min(3, int(fraction * 4))
        left = die.left + column * step_um
        bottom = die.bottom + row * step_um
        canvas.shapes(shades[level]).insert(pya.Box(left, bottom, left + step_um, bottom + step_um))
canvas.shapes(outline).insert(die)
for box in macros:
    canvas.shapes(macro_layer).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "picture"
colours = {(1, 0): 0x000000, (2, 0): 0xc0392b,
           (10, 0): 0xd6eaf8, (11, 0): 0x85c1e9, (12, 0): 0x3498db, (13, 0): 0x1b4f72}
for (number, datatype), colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if number >= 10 else (1 if number == 1 else 0)
    if number == 2:
        properties.fill_color = 0xf5b7b1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 420)
