# usage: klayout -zz -r scripts/congestion_picture.py -rd folder=DIR -rd picture=OUT.png [-rd tile=2.0] [-rd adjustment=0.25]
# Draws the global route's demand over its capacity in square tiles, from the guides and layers that
# scripts/congestion_map.tcl writes: the worse of the horizontal and vertical layers, M2 to M7, in five bands.
# A guide is counted as one track in each gcell it covers, so the figure is an estimate of the router's own.
import collections
import pya

tile_um = float(globals().get("tile", "2.0"))
reserve = float(globals().get("adjustment", "0.25"))
layers = {}
die = None
outlines = []
for line in open(folder + "/layers.txt"):
    words = line.split()
    if words[0] == "die":
        die = (int(words[1]), int(words[2]))
    elif words[0] == "layer":
        layers[words[1]] = (words[2], int(words[3]))
    elif words[0] in ("macro", "keepout"):
        outlines.append([int(value) for value in words[-4:]])
signal = ["M2", "M3", "M4", "M5", "M6", "M7"]

# demand and capacity per tile and direction
tile = int(tile_um * 1000)
demand = collections.defaultdict(float)
gcell = None
with open(folder + "/route.guide") as guides:
    for line in guides:
        words = line.split()
        if len(words) != 5 or words[4] not in signal:
            continue
        x1, y1, x2, y2 = (int(value) for value in words[:4])
        size = min(x2 - x1, y2 - y1)
        gcell = size if gcell is None else min(gcell, size)
        direction = layers[words[4]][0]
        for x in range(x1, x2, size):
            for y in range(y1, y2, size):
                demand[(x // tile, y // tile, direction)] += 1
if gcell is None:
    raise SystemExit("no guides on M2 to M7")
capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
for name in signal:
    direction, pitch = layers[name]
    capacity[direction] += gcell / pitch * (1 - reserve)
per_tile = (tile / gcell) ** 2
usage = {}
for (x, y, direction), count in demand.items():
    value = count / (per_tile * capacity[direction])
    usage[(x, y)] = max(usage.get((x, y), 0.0), value)

bands = [(0.25, 0xd0e8ff), (0.5, 0x80c080), (0.75, 0xffe060), (1.0, 0xff9030), (1e9, 0xd02020)]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
band_layers = [layout.layer(index + 1, 0) for index in range(len(bands))]
frame = layout.layer(20, 0)
for (x, y), value in usage.items():
    index = next(position for position, (limit, _) in enumerate(bands) if value < limit)
    top.shapes(band_layers[index]).insert(pya.Box(x * tile, y * tile, (x + 1) * tile, (y + 1) * tile))
top.shapes(frame).insert(pya.Box(0, 0, die[0], die[1]))
for x1, y1, x2, y2 in outlines:
    top.shapes(frame).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for position, (limit, color) in enumerate(bands):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (position + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "20/0"
properties.frame_color = 0x000000
properties.fill_color = 0x000000
properties.dither_pattern = 1
properties.width = 2
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, int(1400 * die[1] / die[0]))
counts = collections.Counter(next(position for position, (limit, _) in enumerate(bands) if value < limit) for value in usage.values())
print("tiles by band (under 25%, 50%, 75%, 100%, over):", [counts.get(position, 0) for position in range(len(bands))])
print("worst tile %.2f at %s um" % max((value, (x * tile_um, y * tile_um)) for (x, y), value in usage.items()))
