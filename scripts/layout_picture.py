# Small picture of a placed DEF: cells, macros, M7 straps and pins
# klayout -zz -r scripts/layout_picture.py -rd layout=X.def -rd lyt=build/kit/asap7.lyt -rd out=X.png

import pya

technology = pya.Technology.create_technology("smiltene")
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.dbu = 0.001
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.macro_resolution_mode = 1

source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

# Instances become filled boxes on two layers of a fresh layout, by size.
# Vias of the supply wiring come in as instances too and are left out.
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placed")
cells = picture.layer(1, 0)
macros = picture.layer(2, 0)
straps = picture.layer(3, 0)
pins = picture.layer(4, 0)
outline = picture.layer(5, 0)
macro_area = 100.0 / (source.dbu * source.dbu)
for instance in top.each_inst():
    if instance.cell.name.upper().startswith("VIA"):
        continue
    box = instance.bbox()
    canvas.shapes(macros if box.area() > macro_area else cells).insert(box)
for info, target in ((pya.LayerInfo(70, 0), straps), (pya.LayerInfo(50, 251), pins),
                     (pya.LayerInfo(40, 251), pins)):
    index = source.find_layer(info)
    if index is not None:
        canvas.shapes(target).insert(top.shapes(index))
canvas.shapes(outline).insert(top.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
styles = (("5/0", 0x000000, 0xffffff), ("3/0", 0xe6b0b0, 0xf2d4d4), ("1/0", 0x4f7fb0, 0x9dbbd8),
          ("2/0", 0x7a4a00, 0xe8b060), ("4/0", 0x000000, 0x000000))
for name, frame, fill in styles:
    props = pya.LayerPropertiesNode()
    props.source = name + "@1"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, 1600, 360)
print("wrote " + out)
