import re

import pya

# the routed layout faint, each taken spare in a ring and each rerouted net's wires drawn over it. A failure raises an
# error, because KLayout ends a script that calls SystemExit with status 0.
faint = {(20, 0): 0xb8cce4, (30, 0): 0xc4e0c8, (40, 0): 0xf2d3b5, (50, 0): 0xe2c6e6, (60, 0): 0xeee3b0,
         (70, 0): 0xf4c1c1}
ring_layer = (1000, 0)
wire_layer = (1001, 0)
ring_um = 2.0

text = open(defin).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
taken = [line.split("#")[0].strip() for line in open(takenlist)]
taken = [name for name in taken if name]
nets = [line.strip() for line in open(netlist) if line.strip()]

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = dict((name, (int(x), int(y))) for name, x, y in
              re.findall(r"- (\S+) \S+[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components))
missing = [name for name in taken if name not in places]
if missing:
    raise RuntimeError(f"taken spares not in {defin}: {' '.join(missing)}")

# each routed segment of the listed nets, from the DEF's wiring
section = text[text.index("\nNETS"):text.index("END NETS")]
entries = {}
for entry in re.split(r"\n\s*- ", section)[1:]:
    name = entry.split(None, 1)[0].replace("\\", "")
    if name in nets:
        entries[name] = entry
missing = [name for name in nets if name not in entries]
if missing:
    raise RuntimeError(f"rerouted nets not in {defin}: {' '.join(missing)}")
segments = []
for entry in entries.values():
    for run in re.split(r"\+ ROUTED|NEW", entry)[1:]:
        points = []
        x = y = None
        for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", run):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append(pya.DPoint(x / units, y / units))
        if len(points) > 1:
            segments.append(points)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
rings = layout.layer(*ring_layer)
wires = layout.layer(*wire_layer)
for name in taken:
    x, y = places[name]
    centre = pya.DPoint(x / units, y / units)
    corners = [pya.DPoint(centre.x - ring_um, centre.y - ring_um), pya.DPoint(centre.x - ring_um, centre.y + ring_um),
               pya.DPoint(centre.x + ring_um, centre.y + ring_um), pya.DPoint(centre.x + ring_um, centre.y - ring_um)]
    top.shapes(rings).insert(pya.DPath(corners + [corners[0]], 0.5))
for points in segments:
    top.shapes(wires).insert(pya.DPath(points, 0.4))

view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key not in faint and key not in (ring_layer, wire_layer):
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    color = faint.get(key, 0xd00000 if key == ring_layer else 0x0040ff)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.transparent = key not in (ring_layer, wire_layer)
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 1600, 1150)
print(f"{len(taken)} taken spares and {len(nets)} rerouted nets ({len(segments)} wire runs) marked in {picture}")
