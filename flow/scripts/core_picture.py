import argparse
import os
import struct
import sys
import zlib

import numpy as np
import odb

# COLOURS
TOP_BACKGROUND = (18, 20, 26)
PARTITION_BACKGROUND = (30, 36, 48)
PARTITION_CELLS = (96, 140, 200)
TOP_CELLS = (104, 190, 120)
PARTITION_SRAM = (232, 160, 56)
TOP_SRAM = (196, 120, 232)
SRAM_EDGE = (60, 40, 20)
OUTLINE = (150, 160, 176)
CLOCK = (255, 56, 56)

# Cells are drawn at four times the picture's resolution and averaged, so that each pixel shows
# the share of its area under cells
OVERSAMPLE = 4
CLOCK_WIDTH = 3
CLOCK_CELL = 5

# Fill, decap, taps and antenna diodes
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")

# The kit's flops and latches drive Q or QN, its clock gate GCLK
REGISTER_OUTPUTS = ("Q", "QN")

parser = argparse.ArgumentParser()
parser.add_argument("top_odb")
parser.add_argument("partition_odb")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--clock-port", default="clk")
args = parser.parse_args()


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"No database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"Cannot read {path}")
    return db.getChip().getBlock()


def is_physical(master):
    return master.getType().startswith(PHYSICAL_TYPES)


def is_register(master):
    return any(mterm.getName() in REGISTER_OUTPUTS for mterm in master.getMTerms()
               if mterm.getIoType() == "OUTPUT")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def wire_segments(wire):
    segments = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                         odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if operation == odb.dbWireDecoder.POINT:
                point = tuple(decoder.getPoint())
            else:
                point = tuple(decoder.getPoint_ext()[:2])
            if previous is not None:
                segments.append((previous, point))
            previous = point
        operation = decoder.next()
    return segments


top = read_block(args.top_odb)
partition = read_block(args.partition_odb)

die = top.getDieArea()
width = args.width
height = round(width * die.dy() / die.dx())
scale = width / die.dx()


# Pixel box of a box in the top's database units, at the given oversampling
def pixels(x0, y0, x1, y1, sample=1):
    factor = scale * sample
    column0 = int(round((x0 - die.xMin()) * factor))
    column1 = max(int(round((x1 - die.xMin()) * factor)), column0 + 1)
    row0 = int(round((die.yMax() - y1) * factor))
    row1 = max(int(round((die.yMax() - y0) * factor)), row0 + 1)
    return row0, row1, column0, column1


# LABELS
# One label per oversampled pixel, since placed cells do not overlap
BACKGROUND, PARTITION_AREA, PARTITION_CELL, TOP_CELL, PARTITION_MACRO, TOP_MACRO = range(6)
colours = {
    BACKGROUND: TOP_BACKGROUND,
    PARTITION_AREA: PARTITION_BACKGROUND,
    PARTITION_CELL: PARTITION_CELLS,
    TOP_CELL: TOP_CELLS,
    PARTITION_MACRO: PARTITION_SRAM,
    TOP_MACRO: TOP_SRAM,
}
labels = np.zeros((height * OVERSAMPLE, width * OVERSAMPLE), np.uint8)
macro_boxes = []


def paint(box, label):
    row0, row1, column0, column1 = pixels(*box, OVERSAMPLE)
    labels[max(row0, 0):row1, max(column0, 0):column1] = label
    if label in (PARTITION_MACRO, TOP_MACRO):
        macro_boxes.append(box)


# PARTITION CONTENTS
# Cells and SRAMs in the partition's own frame, relative to its die corner
partition_die = partition.getDieArea()
partition_boxes = []
for inst in partition.getInsts():
    master = inst.getMaster()
    if is_physical(master):
        continue
    box = inst.getBBox()
    partition_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                            PARTITION_MACRO if master.isBlock() else PARTITION_CELL))
partition_boxes = np.array(partition_boxes, dtype=float)
partition_boxes[:, [0, 2]] -= partition_die.xMin()
partition_boxes[:, [1, 3]] -= partition_die.yMin()
top_units = top.getDbUnitsPerMicron()
partition_units = partition.getDbUnitsPerMicron()
partition_boxes[:, :4] *= top_units / partition_units
partition_size = (partition_die.dx() / partition_units, partition_die.dy() / partition_units)

partition_insts = [inst for inst in top.getInsts()
                   if inst.getMaster().getName() == partition.getName()]
if not partition_insts:
    sys.exit(f"{args.top_odb} has no instance of {partition.getName()}")

# The top's abstract and the partition database must be of one size
master = partition_insts[0].getMaster()
abstract_size = (master.getWidth() / top_units, master.getHeight() / top_units)
if max(abs(a - b) for a, b in zip(abstract_size, partition_size)) > 0.001:
    sys.exit(f"{master.getName()} is {abstract_size[0]:.3f} x {abstract_size[1]:.3f} um in "
             f"{args.top_odb}, {partition_size[0]:.3f} x {partition_size[1]:.3f} um in "
             f"{args.partition_odb}")

for inst in partition_insts:
    box = inst.getBBox()
    paint((box.xMin(), box.yMin(), box.xMax(), box.yMax()), PARTITION_AREA)

    # Orientation and place from the instance's own transform
    transform = inst.getTransform()
    corners = []
    for x, y in ((0, 0), (1000, 0), (0, 1000)):
        point = odb.Point(x, y)
        transform.apply(point)
        corners.append(np.array([point.x(), point.y()], dtype=float))
    origin = corners[0]
    x_axis = (corners[1] - origin) / 1000
    y_axis = (corners[2] - origin) / 1000

    first = origin + np.outer(partition_boxes[:, 0], x_axis) + np.outer(partition_boxes[:, 1], y_axis)
    second = origin + np.outer(partition_boxes[:, 2], x_axis) + np.outer(partition_boxes[:, 3], y_axis)
    low = np.minimum(first, second)
    high = np.maximum(first, second)
    for (x0, y0), (x1, y1), label in zip(low, high, partition_boxes[:, 4].astype(int)):
        paint((x0, y0, x1, y1), label)
    print(f"{inst.getName()} {inst.getOrient()} at {box.xMin() / top_units:.3f} {box.yMin() / top_units:.3f} um")

# TOP CELLS AND SRAMS
for inst in top.getInsts():
    master = inst.getMaster()
    if is_physical(master) or master.getName() == partition.getName():
        continue
    box = inst.getBBox()
    paint((box.xMin(), box.yMin(), box.xMax(), box.yMax()),
          TOP_MACRO if master.isBlock() else TOP_CELL)

# Each pixel takes the colours of its oversampled pixels in proportion
image = np.zeros((height, width, 3))
for label, colour in colours.items():
    share = (labels == label).reshape(height, OVERSAMPLE, width, OVERSAMPLE).mean(axis=(1, 3))
    image += share[:, :, None] * np.array(colour, dtype=float)
del labels


def outline(box, colour):
    row0, row1, column0, column1 = pixels(*box)
    row0, column0 = max(row0, 0), max(column0, 0)
    row1, column1 = min(row1, height), min(column1, width)
    image[row0, column0:column1] = colour
    image[row1 - 1, column0:column1] = colour
    image[row0:row1, column0] = colour
    image[row0:row1, column1 - 1] = colour


# An edge on every SRAM, so that abutted macros read as separate blocks
for box in macro_boxes:
    outline(box, SRAM_EDGE)
for inst in partition_insts:
    box = inst.getBBox()
    outline((box.xMin(), box.yMin(), box.xMax(), box.yMax()), OUTLINE)
outline((die.xMin(), die.yMin(), die.xMax(), die.yMax()), OUTLINE)

# CLOCK TREE
# From the clock port through every cell that is neither a register nor a macro: buffers,
# inverters, the clock mux and the clock gates. A net is drawn when it drives one of these or a
# macro clock pin. A routed net is drawn as its wires, any other from its driver to those pins.
clock_bterm = top.findBTerm(args.clock_port)
if clock_bterm is None or clock_bterm.getNet() is None:
    sys.exit(f"{args.top_odb} has no connected port {args.clock_port}")

clock_nets = []
clock_cells = []
pending = [clock_bterm.getNet()]
visited = set()
while pending:
    net = pending.pop()
    if net.getId() in visited:
        continue
    visited.add(net.getId())
    tree_pins = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            tree_pins.append(iterm)
        elif not is_register(master):
            tree_pins.append(iterm)
            clock_cells.append(inst)
            pending += [output.getNet() for output in inst.getITerms()
                        if output.isOutputSignal() and output.getNet() is not None]
    if tree_pins:
        clock_nets.append((net, tree_pins))

segments = []
for net, tree_pins in clock_nets:
    if net.getWire() is not None:
        segments += wire_segments(net.getWire())
        continue
    drivers = [centre(iterm.getBBox()) for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [centre(bterm.getBBox()) for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if drivers:
        segments += [(drivers[0], centre(iterm.getBBox())) for iterm in tree_pins]

clock = np.zeros((height, width), bool)
for (x0, y0), (x1, y1) in segments:
    steps = int(np.hypot(x1 - x0, y1 - y0) * scale) + 2
    columns = np.round((np.linspace(x0, x1, steps) - die.xMin()) * scale).astype(int)
    rows = np.round((die.yMax() - np.linspace(y0, y1, steps)) * scale).astype(int)
    for row_offset in range(CLOCK_WIDTH):
        for column_offset in range(CLOCK_WIDTH):
            clock[np.clip(rows + row_offset - CLOCK_WIDTH // 2, 0, height - 1),
                  np.clip(columns + column_offset - CLOCK_WIDTH // 2, 0, width - 1)] = True
for inst in clock_cells:
    x, y = centre(inst.getBBox())
    row, column = int(round((die.yMax() - y) * scale)), int(round((x - die.xMin()) * scale))
    clock[max(row - CLOCK_CELL // 2, 0):row + CLOCK_CELL - CLOCK_CELL // 2,
          max(column - CLOCK_CELL // 2, 0):column + CLOCK_CELL - CLOCK_CELL // 2] = True
image[clock] = CLOCK
print(f"Clock tree from {args.clock_port}: {len(clock_nets)} nets, {len(clock_cells)} cells, "
      f"{len(segments)} segments")

# PNG
# Eight-bit RGB, each row behind a filter byte of 0
colour_bytes = np.clip(np.round(image), 0, 255).astype(np.uint8)
rows = np.hstack([np.zeros((height, 1), np.uint8), colour_bytes.reshape(height, width * 3)])


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(args.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
    png.write(chunk(b"IEND", b""))
print(f"Wrote {args.png}: {width} x {height} px, {len(partition_insts)} partitions of "
      f"{len(partition_boxes)} cells and macros each")
