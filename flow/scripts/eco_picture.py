import re

import pya

# the routed layout faint, with each cell that the ECO added marked by a ring and its name
faint = {(20, 0): 0xb8cce4, (30, 0): 0xc4e0c8, (40, 0): 0xf2d3b5, (50, 0): 0xe2c6e6, (60, 0): 0xeee3b0,
         (70, 0): 0xf4c1c1}
marker_layer = (1000, 0)
ring_um = 3.0

text = open(defin).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
added = re.findall(r"- (" + prefix + r"\S*) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components)
if not added:
    raise SystemExit(f"no instance named {prefix}* in {defin}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = layout.layer(*marker_layer)
for name, master, x, y in added:
    centre = pya.DPoint(int(x) / units, int(y) / units)
    ring = pya.DBox(centre.x - ring_um, centre.y - ring_um, centre.x + ring_um, centre.y + ring_um)
    top.shapes(marks).insert(pya.DPath([ring.p1, pya.DPoint(ring.p1.x, ring.p2.y), ring.p2, pya.DPoint(ring.p2.x, ring.p1.y), ring.p1], 0.6))

view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key not in faint and key != marker_layer:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    color = faint.get(key, 0xd00000)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.transparent = key != marker_layer
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 1600, 1150)
print(f"{len(added)} cells marked in {picture}")
