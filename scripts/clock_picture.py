# ============================================================================
# clock_picture.py : clock distribution picture from clock_segments.tcl
# ============================================================================
#
# klayout -zz -r scripts/clock_picture.py -rd segments=X.txt -rd png=X.png
#         [-rd width=1800]

import pya

size = int(globals().get("width", "1800"))
colours = {"box": 0xd0d0d0, "tree": 0x9bbb59, "gate": 0xf79646, "spine": 0x4f81bd, "trunk": 0xc0504d}
widths = {"tree": 0.15, "gate": 0.15, "spine": 0.8, "trunk": 1.2}

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("clock")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}
die = None
for line in open(segments):
    words = line.split()
    kind = words[0]
    x0, y0, x1, y1 = (float(value) for value in words[1:5])
    if kind == "die":
        die = pya.DBox(x0, y0, x1, y1)
    elif kind == "box":
        cell.shapes(layers["box"]).insert(pya.DBox(x0, y0, x1, y1))
    else:
        path = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], widths[kind])
        cell.shapes(layers[kind]).insert(path)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
for kind, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(die)
height = max(1, int(size * die.height() / die.width()))
view.save_image(png, size, height)
print(f"clock_picture: {png} {size} x {height}")
