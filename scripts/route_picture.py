# Picture of a routed DEF: macros, signal and clock wiring by layer, M7 straps
# klayout -zz -r scripts/route_picture.py -rd layout=X.def -rd lyt=build/kit/asap7.lyt -rd out=X.png
#
# Standard cells are left out, since fill covers every row. Each routing layer
# from M2 to M6 gets its own colour, M7 carries the straps and the rest of the
# wiring, and macros are drawn as filled boxes.

import sys
import pya

technology = pya.Technology.create_technology("smiltene_route")
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.dbu = 0.001
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.macro_resolution_mode = 1

source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("routed")
macros = picture.layer(2, 0)
outline = picture.layer(5, 0)
macro_area = 100.0 / (source.dbu * source.dbu)
for instance in top.each_inst():
    if instance.cell.name.upper().startswith("VIA"):
        continue
    box = instance.bbox()
    if box.area() > macro_area:
        canvas.shapes(macros).insert(box)
canvas.shapes(outline).insert(top.bbox())

# Routing layers as the reduced layer map numbers them (M2 = 20 ... M7 = 70)
wires = 0
layers = []
for metal in range(2, 8):
    target = picture.layer(10 + metal, 0)
    layers.append((f"{10 + metal}/0", target))
    for datatype in (0,):
        index = source.find_layer(pya.LayerInfo(10 * metal, datatype))
        if index is not None:
            shapes = top.shapes(index)
            wires += shapes.size()
            canvas.shapes(target).insert(shapes)
if wires == 0:
    print(f"ERROR: {layout} has no wiring on M2 to M7")
    sys.exit(1)

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
styles = [("5/0", 0x000000, 0xffffff, 0)]
colours = {12: 0x3060c0, 13: 0x30a040, 14: 0xc07020, 15: 0x9040b0, 16: 0x20a0a0, 17: 0xc03030}
for name, _ in layers:
    number = int(name.split("/")[0])
    styles.append((name, colours[number], colours[number], 0))
styles.append(("2/0", 0x7a4a00, 0xe8b060, 0))
for name, frame, fill, dither in styles:
    props = pya.LayerPropertiesNode()
    props.source = name + "@1"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    props.transparent = name not in ("5/0", "2/0")
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, 1600, 360)
print(f"wrote {out} with {wires} wire shapes")
