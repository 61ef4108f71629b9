# usage: klayout -zz -r tests/masks/make_change.py -rd input=A.gds -rd output=B.gds -rd change=NAME
# Copies a stream through KLayout with one change in the top cell, for the mask list faults.
# changes: copy, m2_add, m2_remove, gate_add, unknown_layer, label_add, second_top, renamed_top
import sys

import pya

settings = globals()


# sys.exit with a message leaves KLayout with status 0
def fail(message):
    print(f"make_change: {message}", flush=True)
    sys.exit(1)


change = settings.get("change", "copy")

layout = pya.Layout(True)
layout.read(settings["input"])
top = layout.top_cell()
um = 1 / layout.dbu


# first spot on a 1 um raster, from the lower left, that touches nothing on the layer
def free_box(index, size_um=0.2):
    size = int(size_um * um)
    area = top.bbox()
    step = int(um)
    for y in range(area.bottom + step, area.top - step, step):
        for x in range(area.left + step, area.right - step, step):
            box = pya.Box(x, y, x + size, y + size)
            if top.begin_shapes_rec_touching(index, box.enlarged(size, size)).at_end():
                return box
    fail(f"no free spot on layer {layout.get_info(index)}")


def add_box(layer, datatype):
    index = layout.layer(layer, datatype)
    box = free_box(index)
    top.shapes(index).insert(box)
    return f"box {box.to_dtype(layout.dbu)} on {layer}/{datatype}"


# a top-level shape whose removal changes the merged layer, not one hidden under its neighbours
def remove_shape(layer, datatype):
    index = layout.layer(layer, datatype)
    for shape in top.shapes(index).each():
        polygon = shape.polygon
        everything = pya.Region()
        others = pya.Region()
        found = top.begin_shapes_rec_touching(index, shape.bbox())
        while not found.at_end():
            piece = found.shape().polygon.transformed(found.trans())
            everything.insert(piece)
            if not (found.cell().cell_index() == top.cell_index() and found.shape() == shape):
                others.insert(piece)
            found.next()
        if not (everything ^ others).is_empty():
            top.shapes(index).erase(shape)
            return f"removed {polygon.to_dtype(layout.dbu)} from {layer}/{datatype}"
    fail(f"no removable shape on {layer}/{datatype}")


if change == "copy":
    done = "no change"
elif change == "m2_add":
    done = add_box(20, 0)
elif change == "m2_remove":
    done = remove_shape(20, 0)
elif change == "gate_add":
    done = add_box(7, 0)
elif change == "unknown_layer":
    done = add_box(255, 0)
elif change == "label_add":
    index = layout.layer(40, 2)
    spot = free_box(index).center()
    top.shapes(index).insert(pya.Text("mask_probe", pya.Trans(spot.x, spot.y)))
    done = f"text mask_probe at {spot.to_dtype(layout.dbu)} on 40/2"
elif change == "second_top":
    extra = layout.create_cell(f"{top.name}_extra")
    extra.shapes(layout.layer(20, 0)).insert(pya.Box(0, 0, 100, 100))
    done = f"second top cell {extra.name}"
elif change == "renamed_top":
    old = top.name
    top.name = f"{old}_renamed"
    done = f"top cell {old} renamed {top.name}"
else:
    fail(f"unknown change {change}")

layout.write(settings["output"])
print(f"make_change: {change}, {done}, written to {settings['output']}")
