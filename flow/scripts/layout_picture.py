import pya

# signal metals M2 to M7 of the streamed layout
shown = {(20, 0): 0x4f7fbf, (30, 0): 0x3fa34d, (40, 0): 0xd9822b, (50, 0): 0xb04fbf, (60, 0): 0xc9b22e,
         (70, 0): 0xd62728}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    color = shown.get((info.layer, info.datatype))
    if color is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 1600, 1150)
