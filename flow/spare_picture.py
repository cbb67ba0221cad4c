# Picture of the spare cells in the block, for the run record.
# Run by klayout (make spares-picture) with cells and png given by -rd: the
# listing that the spare stage writes (core, macros and spares, in um). The
# core is framed, the macros are green and each spare is a red square of
# 0.8 um around its middle, so that the smallest cells show at 800 pixels.
import pya

core = None
macros = []
spares = []
with open(cells) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "core":
            core = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[2:6]])
        elif fields[0] == "spare":
            spares.append([float(value) for value in fields[2:6]])
        else:
            raise RuntimeError("spare_picture: unread line in " + cells + ": " + line)
if core is None or not macros or not spares:
    raise RuntimeError("spare_picture: " + cells + " lacks the core, the macros or the spares")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
frame = layout.layer(pya.LayerInfo(1, 0, "core"))
blocks = layout.layer(pya.LayerInfo(2, 0, "macros"))
marks = layout.layer(pya.LayerInfo(3, 0, "spares"))
top.shapes(frame).insert(pya.DPath([pya.DPoint(core[0], core[1]), pya.DPoint(core[2], core[1]),
                                    pya.DPoint(core[2], core[3]), pya.DPoint(core[0], core[3]),
                                    pya.DPoint(core[0], core[1])], 0.3))
for box in macros:
    top.shapes(blocks).insert(pya.DBox(*box))
for box in spares:
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    top.shapes(marks).insert(pya.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))

# drawn through a GDS beside the picture, which the view then loads
drawing = png + ".gds"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.max_hier()
view.add_missing_layers()
colours = {1: 0xc0c0c0, 2: 0x40c040, 3: 0xff2020}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    props.fill_color = colours[props.source_layer]
    props.frame_color = colours[props.source_layer]
    props.dither_pattern = 0 if props.source_layer == 3 else 1
    view.set_layer_properties(layers, props)
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(pya.DBox(core[0] - 3, core[1] - 3, core[2] + 3, core[3] + 3))
view.save_image(png, 800, 520)
