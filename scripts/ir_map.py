#!/usr/bin/env python3
# usage: python3 scripts/ir_map.py [--supply 0.7] [--limit-mv 14] OUT.png VDD.voltage.csv VSS.voltage.csv ...
# Draws the static drop at each cell's supply pin from the voltage files of the sign-off's ir check, one panel a net.
import argparse
import csv
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit-mv", type=float, default=14.0)
parser.add_argument("--bin-um", type=float, default=1.0)
parser.add_argument("picture")
parser.add_argument("voltages", nargs="+")
arguments = parser.parse_args()


def read_drop(path):
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0][3:6] != ["X location", "Y location", "Voltage"]:
        sys.exit(f"{path}: not a voltage file")
    try:
        points = numpy.array([[float(row[3]), float(row[4]), float(row[5])] for row in rows[1:]])
    except (ValueError, IndexError) as error:
        sys.exit(f"{path}: {error}")
    if len(points) == 0:
        sys.exit(f"{path}: no pins")
    # a ground net drops upwards
    ground = numpy.median(points[:, 2]) < arguments.supply / 2
    drop = points[:, 2] if ground else arguments.supply - points[:, 2]
    return points[:, 0], points[:, 1], drop * 1000


# colour scale from green through yellow to red at the limit, magenta above it
def colours(values):
    scale = numpy.clip(values / arguments.limit_mv, 0, 1)
    red = numpy.clip(2 * scale, 0, 1)
    green = numpy.clip(2 - 2 * scale, 0, 1)
    image = numpy.stack([red, green, numpy.zeros_like(scale)], axis=-1)
    image[values > arguments.limit_mv] = [1.0, 0.0, 1.0]
    image[numpy.isnan(values)] = [1.0, 1.0, 1.0]
    return (image * 255).astype(numpy.uint8)


panels = []
for path in arguments.voltages:
    x, y, drop = read_drop(path)
    columns = int(numpy.ceil(x.max() / arguments.bin_um)) + 1
    rows = int(numpy.ceil(y.max() / arguments.bin_um)) + 1
    worst = numpy.full((rows, columns), numpy.nan)
    index_x = (x / arguments.bin_um).astype(int)
    index_y = (y / arguments.bin_um).astype(int)
    order = numpy.argsort(drop)
    worst[index_y[order], index_x[order]] = drop[order]
    panel = colours(worst[::-1])
    # worst pin marked by a black cross
    peak = numpy.argmax(drop)
    row, column = rows - 1 - index_y[peak], index_x[peak]
    panel[max(row - 3, 0):row + 4, column] = 0
    panel[row, max(column - 3, 0):column + 4] = 0
    panels.append(panel)
    print(f"{path}: worst {drop.max():.2f} mV at ({x[peak]:.1f}, {y[peak]:.1f}), mean {drop.mean():.2f} mV")

height = max(panel.shape[0] for panel in panels)
gap = numpy.full((height, 4, 3), 255, numpy.uint8)
strips = []
for panel in panels:
    padded = numpy.full((height, panel.shape[1], 3), 255, numpy.uint8)
    padded[:panel.shape[0]] = panel
    strips += [padded, gap]
legend = colours(numpy.linspace(arguments.limit_mv * 1.2, 0, height)[:, None].repeat(8, axis=1))
image = numpy.concatenate(strips + [legend], axis=1)

# scaled up so that a bin is a few pixels
image = image.repeat(3, axis=0).repeat(3, axis=1)
raw = b"".join(b"\x00" + line.tobytes() for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.picture, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
