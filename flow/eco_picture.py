# Picture of the ECO slice with the change's cells marked
# Reads the outlines that eco_picture.tcl writes (boxes) and the location rule's reach (reach, in
# microns), and draws frozen cells grey, the change's cells red, the banks blue, the ECO area yellow
# and the zone of the location rule green.

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fmt_slice_eco")
styles = {
    "frozen": (1, "#505050", True),
    "new": (2, "#ff3030", True),
    "bank": (3, "#4060ff", False),
    "eco_area": (4, "#ffd000", False),
    "zone": (5, "#30d030", False),
    "die": (6, "#c0c0c0", False),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}

banks = []
die = None
with open(boxes) as file:
    for line in file:
        kind, x1, y1, x2, y2 = line.split()
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        top.shapes(layers[kind]).insert(box)
        if kind == "bank":
            banks.append(box)
        if kind == "die":
            die = box
if not banks or die is None:
    raise SystemExit("eco_picture: no banks or die in " + boxes)

# The zone: the macro row's outline grown by the reach, within the die
row = banks[0]
for box in banks[1:]:
    row = row + box
zone = row.enlarged(float(reach), float(reach)) & die
top.shapes(layers["zone"]).insert(zone)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.select_cell(view.active_cellview().layout().cell_by_name("fmt_slice_eco"), 0)
view.clear_layers()
for kind, (number, colour, filled) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = 0 if filled else 1
    node.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"wrote {png}")
