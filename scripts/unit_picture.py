# Picture of a placed or routed DEF: the registers coloured by unit, the
# macros, and the M6 and M7 straps
# klayout -zz -r scripts/unit_picture.py -rd layout=X.def -rd lyt=build/kit/asap7.lyt -rd out=X.png

import pya

# Units by the name prefix that their registers keep after flat synthesis,
# grouped by the band of the floorplan that they belong in
UNITS = (
    ("north", 0x2f6fbf, ("instruction_port.", "data_port.", "arbiter.", "instruction_queue.", "data_queue.")),
    ("flags", 0x7fb2e5, ("tlb_flags.",)),
    ("south", 0xc0392b, ("outstanding.", "purge_engine.")),
    ("west", 0x8e44ad, ("bridge.", "registers.", "core_reset.", "reg_reset.")),
    ("ways", 0x27ae60, ("g_tlb_way", "g_gpc_way")),
    ("centre", 0xe67e22, ("merge.", "check.")),
)

technology = pya.Technology.create_technology("smiltene_units")
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.dbu = 0.001
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"

source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("units")
other = picture.layer(1, 0)
macros = picture.layer(2, 0)
straps = picture.layer(3, 0)
outline = picture.layer(4, 0)
unit_layers = [picture.layer(10 + index, 0) for index in range(len(UNITS))]
macro_area = 100.0 / (source.dbu * source.dbu)
counts = [0] * len(UNITS)
for instance in top.each_inst():
    if instance.cell.name.upper().startswith("VIA"):
        continue
    box = instance.bbox()
    if box.area() > macro_area:
        canvas.shapes(macros).insert(box)
        continue
    name = str(instance.property("name") or "").replace("\\", "")
    target = other
    for index, (label, color, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            target = unit_layers[index]
            counts[index] += 1
            break
    canvas.shapes(target).insert(box)
# Straps are the M6 and M7 shapes at least 0.25 um wide; signal wires there
# are far narrower.
for info in (pya.LayerInfo(60, 0), pya.LayerInfo(70, 0)):
    index = source.find_layer(info)
    if index is not None:
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if min(box.width(), box.height()) >= 250:
                canvas.shapes(straps).insert(box)
canvas.shapes(outline).insert(top.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
styles = [("4/0", 0x000000, 0xffffff, 0), ("1/0", 0xc8c8c8, 0xe4e4e4, 0), ("2/0", 0x7a4a00, 0xe8b060, 0)]
styles += [("%d/0" % (10 + index), color, color, 0) for index, (label, color, prefixes) in enumerate(UNITS)]
styles.append(("3/0", 0x606060, 0x606060, 1))
for name, frame, fill, dither in styles:
    props = pya.LayerPropertiesNode()
    props.source = name + "@1"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, 1800, 400)
for (label, color, prefixes), count in zip(UNITS, counts):
    print("%-7s #%06x %6d registers" % (label, color, count))
if not any(counts):
    raise SystemExit("no instance matched a unit: instance names were not read")
print("wrote " + out)
