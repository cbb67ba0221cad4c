# Picture of the metal-only ECO's area in the routed layout, for the run
# record. Run by klayout (make metal-picture) with gds, report and png given
# by -rd: the view spans the spares that the edit report lists as taken,
# with 3 um around them. Only M2 (blue), M3 (green), the taken spares (red)
# and the cells retired as spares (orange) are shown, each mark on a layer
# of its own.
import re
import pya

taken = re.compile(r"^(?:register|gate) \S+ \((\S+)\) takes \S+ at ([0-9.]+) ([0-9.]+),")
retired = re.compile(r"^retired \S+ \((\S+)\) at ([0-9.]+) ([0-9.]+),")
places = []
with open(report) as lines:
    for line in lines:
        for kind, pattern in ((999, taken), (998, retired)):
            match = pattern.match(line)
            if match:
                places.append((kind, match.group(1), float(match.group(2)), float(match.group(3))))
if not places:
    raise RuntimeError("eco_picture: no taken spares in " + report)

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
boxes = []
for kind, master, x, y in places:
    cell = layout.cell(master)
    if cell is None:
        raise RuntimeError("eco_picture: no cell " + master + " in " + gds)
    width = cell.dbbox().width()
    box = pya.DBox(x - width / 2, y - 0.135, x + width / 2, y + 0.135)
    top.shapes(layout.layer(pya.LayerInfo(kind, 0))).insert(box)
    boxes.append(box)
view.add_missing_layers()
shown = {(20, 0): 0x4060ff, (30, 0): 0x40c040, (998, 0): 0xff9020, (999, 0): 0xff2020}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in shown
    if key in shown:
        props.fill_color = shown[key]
        props.frame_color = shown[key]
        props.dither_pattern = 0 if key[0] >= 998 else 2
    view.set_layer_properties(layers, props)
    layers.next()
view.zoom_box(pya.DBox(min(b.left for b in boxes) - 3.0, min(b.bottom for b in boxes) - 3.0,
                       max(b.right for b in boxes) + 3.0, max(b.top for b in boxes) + 3.0))
view.save_image(png, 1200, 520)
