import argparse
import collections
import os
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

if not os.path.isfile(args.database):
    sys.exit(f"clock_tree_image: no database at {args.database}")
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
if database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(f"clock_tree_image: {args.database} holds no block")
block = database.getChip().getBlock()

# CLOCK NETS
nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
if not nets:
    sys.exit(f"clock_tree_image: {args.database} has no net of type CLOCK")
ROOTS = ("clk", "cfg_clk")


def location(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return x, y
    outline = iterm.getInst().getBBox()
    return (outline.xMin() + outline.xMax()) // 2, (outline.yMin() + outline.yMax()) // 2


def port_location(bterm):
    outline = bterm.getBBox()
    return (outline.xMin() + outline.xMax()) // 2, (outline.yMin() + outline.yMax()) // 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# DEPTH
# A net's depth is the number of cells between its driver and the clk or
# cfg_clk port, counted through every cell with a clock output.
depth = {}
queue = collections.deque()
for name in ROOTS:
    port = block.findBTerm(name)
    if port is not None and port.getNet() is not None:
        depth[port.getNet().getName()] = 0
        queue.append(port.getNet())
if not queue:
    sys.exit(f"clock_tree_image: {args.database} has no net on the ports {' or '.join(ROOTS)}")
while queue:
    net = queue.popleft()
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm.getInst().getMaster().isBlock():
            continue
        for output in iterm.getInst().getITerms():
            below = output.getNet()
            if output.isOutputSignal() and below is not None and below.getSigType() == "CLOCK" \
                    and below.getName() not in depth:
                depth[below.getName()] = depth[net.getName()] + 1
                queue.append(below)
deepest = max(depth.values())

# LAYERS
layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell(block.getName())
styles = []


def layer(name, fill, frame, pattern, width=1):
    index = layout.layer(kdb.LayerInfo(len(styles) + 1, 0, name))
    styles.append((len(styles) + 1, fill, frame, pattern, width))
    return top.shapes(index)


def blend(start, end, fraction):
    channels = [((start >> shift & 0xFF) * (1 - fraction) + (end >> shift & 0xFF) * fraction) for shift in (16, 8, 0)]
    return (int(channels[0]) << 16) | (int(channels[1]) << 8) | int(channels[2])


# Depth colours run from red at the ports through orange, green and blue
# to violet at the leaves.
RAMP = [0xD7191C, 0xF28E2B, 0x59A14F, 0x2C7FB8, 0x7B3294]


def depth_colour(level):
    position = level / max(deepest, 1) * (len(RAMP) - 1)
    step = min(int(position), len(RAMP) - 2)
    return blend(RAMP[step], RAMP[step + 1], position - step)


UNREACHED = 0xB0B0B0
macro_shapes = layer("macros", 0xE4E4E4, 0x808080, 0, 1)
die_shapes = layer("die", 0xFFFFFF, 0x000000, 1, 2)
unreached_shapes = layer("unreached", UNREACHED, UNREACHED, 0, 1)
# Leaf nets are many and short, so they are drawn first and the trunk
# stays visible over them.
depth_shapes = {}
for level in reversed(range(deepest + 1)):
    depth_shapes[level] = layer(f"depth {level}", depth_colour(level), depth_colour(level), 0, 1)
buffer_shapes = layer("buffers", 0x000000, 0x000000, 0, 1)
pin_shapes = layer("macro clock pins", 0xFFFFFF, 0x000000, 1, 2)
text_shapes = layer("text", 0x000000, 0x000000, 0)


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def disc(x, y, radius):
    return kdb.Polygon.ellipse(kdb.Box(x - radius, y - radius, x + radius, y + radius), 24)


# DIE AND MACROS
die = block.getDieArea()
die_shapes.insert(box(die))
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    outline = box(inst.getBBox())
    macro_shapes.insert(outline)
    label = inst.getName()
    size = int(min(0.09 * min(outline.width(), outline.height()), 1.4 * outline.width() / len(label)))
    text = kdb.Text(label, kdb.Trans(outline.center().x, outline.center().y), size, 0)
    text.halign = kdb.HAlign.HAlignCenter
    text.valign = kdb.VAlign.VAlignCenter
    text_shapes.insert(text)

# NETS
# Each net is drawn as a star from its driver to every sink.
pixel = (die.dx() + die.dx() // 50) // args.width
for net in nets:
    source = driver(net)
    if source is not None:
        start = location(source)
    elif net.getBTermCount() > 0:
        start = port_location(net.getBTerms()[0])
    else:
        continue
    shapes = depth_shapes.get(depth.get(net.getName()), unreached_shapes)
    ends = [location(iterm) for iterm in net.getITerms() if not iterm.isOutputSignal()]
    if source is not None:
        ends += [port_location(bterm) for bterm in net.getBTerms()]
    for end in ends:
        if end != start:
            shapes.insert(kdb.Edge(start[0], start[1], end[0], end[1]))
    if source is not None and not source.getInst().getMaster().isBlock():
        buffer_shapes.insert(disc(start[0], start[1], 1 * pixel))

# MACRO CLOCK PINS
ring = 5 * pixel
clock_pins = 0
for inst in macros:
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK":
            x, y = location(iterm)
            pin_shapes.insert(disc(x, y, ring))
            clock_pins += 1

# LEGEND
# A row of depth swatches fitted to the die width, numbered at a readable
# step, and a row for the marks, under the die
swatch = min(die.dx(), die.dy()) // 30
band = 7 * swatch
row = die.yMin() - 2 * swatch
title = "cells below clk and cfg_clk"
text_shapes.insert(kdb.Text(title, kdb.Trans(die.xMin(), row - swatch // 3), swatch * 2 // 3, 0))
first = die.xMin() + len(title) * swatch // 2 + swatch
pitch = min(3 * swatch, (die.xMax() - first) // (deepest + 1))
step = next(step for step in (1, 2, 5, 10, 20) if step * pitch >= 2 * swatch)
for level in range(deepest + 1):
    x = first + level * pitch
    depth_shapes[level].insert(kdb.Box(x, row - swatch // 2, x + pitch * 3 // 4, row + swatch // 2))
    if level % step == 0 or level == deepest:
        label = kdb.Text(str(level), kdb.Trans(x + pitch * 3 // 8, row - swatch), swatch * 2 // 3, 0)
        label.halign = kdb.HAlign.HAlignCenter
        label.valign = kdb.VAlign.VAlignTop
        text_shapes.insert(label)
row -= 3 * swatch
x = die.xMin() + swatch // 2
buffer_shapes.insert(disc(x, row, swatch // 4))
text_shapes.insert(kdb.Text("clock buffer or gate", kdb.Trans(x + swatch, row - swatch // 3), swatch * 2 // 3, 0))
x += die.dx() // 4
pin_shapes.insert(disc(x, row, swatch // 2))
text_shapes.insert(kdb.Text(f"macro clock pin ({clock_pins})", kdb.Trans(x + swatch, row - swatch // 3), swatch * 2 // 3, 0))
unreached = len([net for net in nets if net.getName() not in depth])
if unreached:
    x += die.dx() // 4
    unreached_shapes.insert(kdb.Box(x - swatch // 2, row - swatch // 2, x + swatch // 2, row + swatch // 2))
    text_shapes.insert(kdb.Text(f"not reached from a port ({unreached} nets)", kdb.Trans(x + swatch, row - swatch // 3),
                                swatch * 2 // 3, 0))

# DRAWING
view = klay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.clear_layers()
for source, fill, frame, pattern, width in styles:
    node = klay.LayerPropertiesNode()
    node.source = f"{source}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = die.dx() // 100
frame = kdb.Box(die.xMin() - margin, die.yMin() - band - margin, die.xMax() + margin, die.yMax() + margin).to_dtype(layout.dbu)
height = int(round(args.width * frame.height() / frame.width()))
view.save_image_with_options(args.image, args.width, height, 0, 1, 0, frame, False)

# The PNG names its generator in a text chunk, as an image has no first line.
with open(args.image, "rb") as handle:
    data = handle.read()
text = b"Comment\0generated by flow/clock_tree_image.py from " + args.database.encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text) & 0xFFFFFFFF)
end_of_header = 8 + 25
with open(args.image, "wb") as handle:
    handle.write(data[:end_of_header] + chunk + data[end_of_header:])
print(f"{len(nets)} clock nets, depth 0 to {deepest}, {unreached} not reached, {clock_pins} macro clock pins")
