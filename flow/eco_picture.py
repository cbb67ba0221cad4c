# Picture of the idle ECO's area in the routed layout, for the run record.
# Run by klayout (make idle-picture) with gds, report and png given by -rd:
# the view spans the cells that the edit report lists as placed, with 3 um
# around them. Only M2 (blue), M3 (green) and the new cells (red, on a layer
# of their own) are shown, so that the wires that the cells avoid are seen.
import re
import pya

pattern = re.compile(r"^placed \S+ \((\S+)\) at ([0-9.]+) ([0-9.]+) \S+,")
places = []
with open(report) as lines:
    for line in lines:
        match = pattern.match(line)
        if match:
            places.append((match.group(1), float(match.group(2)), float(match.group(3))))
if not places:
    raise RuntimeError("eco_picture: no placed cells in " + report)

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = layout.layer(pya.LayerInfo(999, 0, "eco_cells"))
boxes = []
for master, x, y in places:
    cell = layout.cell(master)
    if cell is None:
        raise RuntimeError("eco_picture: no cell " + master + " in " + gds)
    size = cell.dbbox()
    boxes.append(pya.DBox(x, y, x + size.width(), y + 0.27))
for box in boxes:
    top.shapes(marks).insert(box)
view.add_missing_layers()
shown = {(20, 0): 0x4060ff, (30, 0): 0x40c040, (999, 0): 0xff2020}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in shown
    if key in shown:
        props.fill_color = shown[key]
        props.frame_color = shown[key]
        props.dither_pattern = 0 if key == (999, 0) else 2
    view.set_layer_properties(layers, props)
    layers.next()
view.zoom_box(pya.DBox(min(b.left for b in boxes) - 3.0, min(b.bottom for b in boxes) - 3.0,
                       max(b.right for b in boxes) + 3.0, max(b.top for b in boxes) + 3.0))
view.save_image(png, 1200, 520)
