import re
import pya

# every placed instance is drawn as a filled box coloured by its unit, the keep-out hatched
sizes = {}
for lef in lefs.split():
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

text = open(layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components)
blockages = []
if "\nBLOCKAGES" in text:
    section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    blockages = re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section)

groups = [
    ("u_unpack", 0x1f77b4), ("u_seq", 0xff7f0e), ("u_lane0", 0x2ca02c), ("u_lane1", 0x98df8a),
    ("u_lane2", 0xd62728), ("u_lane3", 0xff9896), ("u_row", 0x9467bd), ("u_score", 0x8c564b),
    ("u_apb", 0xe377c2), ("other", 0x7f7f7f), ("tap", 0xdddddd), ("memory", 0x17becf),
    ("keepout", 0x000000), ("die", 0x000000),
]
picture_layout = pya.Layout()
picture_layout.dbu = 1.0 / units
canvas = picture_layout.create_cell("placement")
layers = {name: picture_layout.layer(index + 1, 0) for index, (name, color) in enumerate(groups)}

for name, master, x, y, orient in placed:
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fake"):
        group = "memory"
    elif master.startswith("TAPCELL"):
        group = "tap"
    else:
        name = name.replace("\\", "")
        group = next((unit for unit, color in groups[:9] if name.startswith(unit + ".")), "other")
    canvas.shapes(layers[group]).insert(pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
for box in blockages:
    canvas.shapes(layers["keepout"]).insert(pya.Box(*[int(value) for value in box]))
canvas.shapes(layers["die"]).insert(pya.Box(*die))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.clear_layers()
for index, (name, color) in enumerate(groups):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name in ("die", "keepout") else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1800, 1300)
