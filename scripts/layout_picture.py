# ============================================================================
# layout_picture.py : placement picture of a DEF, coloured by unit
# ============================================================================
#
# klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd png=X.png
#         -rd lefs="tech.lef cells.lef ..." [-rd width=900]

import pya

def_path = globals()["def"]
size = int(globals().get("width", "900"))
palette = [0x4f81bd, 0xc0504d, 0x9bbb59, 0x8064a2, 0xf79646, 0x4bacc6, 0xd99694, 0x7f7f7f,
           0xb3a2c7, 0x93cddd, 0xfac090, 0xc3d69b, 0x1f497d, 0x943634, 0x4f6228, 0x3f3151]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = False
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef

source = pya.Layout()
source.read(def_path, options)
top = source.top_cell()

# One layer a unit, named by the instance's first hierarchy level
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {}
die = top.bbox()
canvas.shapes(picture.layer(0, 0)).insert(pya.Box(die))
for inst in top.each_inst():
    name = str(inst.property("name") or "")
    cell = source.cell(inst.cell_index)
    unit = name.split("/")[0].split(".")[0] if "/" in name or "." in name else "top"
    if cell.name.startswith(("fakeram", "fetch_channel")):
        unit = "macro"
    if cell.name.startswith(("TAP", "FILL", "DECAP")):
        continue
    if unit not in layers:
        layers[unit] = picture.layer(len(layers) + 1, 0)
    canvas.shapes(layers[unit]).insert(inst.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.active_cellview_index = index
view.select_cell(canvas.cell_index(), index)
for unit, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0"
    number = picture.get_info(layer).layer
    colour = 0xa0a0a0 if unit == "macro" else palette[(number - 1) % len(palette)]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
outline = pya.LayerPropertiesNode()
outline.source = "0/0"
outline.frame_color = 0x000000
outline.dither_pattern = 1
outline.transparent = True
view.insert_layer(view.end_layers(), outline)

view.max_hier()
view.zoom_fit()
height = max(1, int(size * die.height() / die.width()))
view.save_image(png, size, height)
print(f"layout_picture: {png} {size} x {height}, units: {' '.join(sorted(layers))}")
