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
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1000/0)"
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef

# Macro sizes from the LEFs, for abstracts that the reader leaves empty
sizes = {}
for lef in lefs.split():
    macro = None
    for line in open(lef, errors="replace"):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

source = pya.Layout()
source.read(def_path, options)
top = source.top_cell()

# One layer a unit, named by the instance's first hierarchy level
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {}
die = top.bbox()
for inst in top.each_inst():
    name = inst.property("name")
    if name is None:
        continue
    name = str(name)
    cell = source.cell(inst.cell_index)
    unit = name.split("/")[0].split(".")[0] if "/" in name or "." in name else "top"
    if cell.name.startswith(("fakeram", "fetch_channel")):
        unit = "macro"
    if cell.name.startswith(("TAP", "FILL", "DECAP")) or name.startswith(("TAP_", "PHY_", "FILLER")):
        continue
    if unit not in layers:
        layers[unit] = picture.layer(len(layers) + 1, 0)
    box = inst.bbox()
    if box.empty() and cell.name in sizes:
        width, height = sizes[cell.name]
        box = pya.Box(0, 0, int(width / source.dbu), int(height / source.dbu)).transformed(inst.trans)
    canvas.shapes(layers[unit]).insert(box)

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
view.max_hier()
view.zoom_box(pya.DBox(die.left * source.dbu, die.bottom * source.dbu, die.right * source.dbu, die.top * source.dbu))
height = max(1, int(size * die.height() / die.width()))
view.save_image(png, size, height)
print(f"layout_picture: {png} {size} x {height}")
for unit, layer in layers.items():
    print(f"  {unit}: layer {picture.get_info(layer).layer}, {canvas.shapes(layer).size()} cells")
