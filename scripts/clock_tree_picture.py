# Picture of the clk tree from its edge list, one colour a level
# klayout -zz -r scripts/clock_tree_picture.py -rd edges=X.txt -rd die="x0 y0 x1 y1" -rd out=X.png

import pya

LEVELS = (
    ("root", 0x000000, 400), ("trunk", 0x000000, 400), ("centre", 0x000000, 400), ("arm", 0x8e44ad, 300),
    ("region", 0xc0392b, 250), ("sub", 0xe67e22, 200), ("branch", 0x2f6fbf, 120), ("delay", 0xd4ac0d, 120),
    ("leaf", 0x27ae60, 40), ("gate", 0x16a085, 40), ("macro", 0x7a4a00, 120), ("reg", 0x7f8c8d, 40),
)

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("clock_tree")
layers = {}
for index, (name, color, width) in enumerate(LEVELS):
    layers[name] = (picture.layer(10 + index, 0), width)
outline = picture.layer(1, 0)
x0, y0, x1, y1 = (float(value) for value in die.split())
corners = [pya.Point(int(x * 1000), int(y * 1000)) for x, y in ((x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0))]
canvas.shapes(outline).insert(pya.Path(corners, 200))

counts = {}
with open(edges) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit("unreadable edge line: " + line.strip())
        level = fields[0]
        if level not in layers:
            raise SystemExit("unknown tree level " + level)
        layer, width = layers[level]
        fx, fy, tx, ty = (int(value) for value in fields[2:])
        path = pya.Path([pya.Point(fx, fy), pya.Point(tx, fy), pya.Point(tx, ty)], width)
        canvas.shapes(layer).insert(path)
        counts[level] = counts.get(level, 0) + 1

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
props = pya.LayerPropertiesNode()
props.source = "1/0@1"
props.frame_color = 0x000000
props.fill_color = 0x000000
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)
for index, (name, color, width) in reversed(list(enumerate(LEVELS))):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % (10 + index)
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, 1800, 400)
for name, color, width in LEVELS:
    print("%-7s #%06x %6d edges" % (name, color, counts.get(name, 0)))
print("wrote " + out)
