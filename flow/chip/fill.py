import os
import time

import pya

# INPUTS
source = os.environ["CHIP_FILL_IN"]
output = os.environ["CHIP_FILL_OUT"]
tile_size = float(os.environ.get("CHIP_FILL_TILE", "400"))
kept_out = os.environ.get("CHIP_FILL_KEEP_OUT", "").split()

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# FILL RULES
# Shape, spacing to other fill and spacing to drawn shapes of each layer, in
# um, after the kit's fill rules (AFil, GFil, MFil, TM1Fil, TM2Fil). The
# shapes of the other layers named beside a layer keep the fill away by the
# given spacing, such as the devices' marker from metal fill.
FILL = [
    # layer, width, height, fill spacing, drawn spacing, other layers
    (1, 3.4, 3.4, 1.6, 0.42, []),
    (5, 5.0, 1.4, 1.1, 1.1, []),
    (8, 2.0, 5.0, 1.2, 0.42, [(26, 1.0)]),
    (10, 5.0, 2.0, 1.2, 0.42, [(26, 1.0)]),
    (30, 2.0, 5.0, 1.2, 0.42, [(26, 1.0)]),
    (50, 5.0, 2.0, 1.2, 0.42, [(26, 1.0)]),
    (67, 2.0, 5.0, 1.2, 0.42, [(26, 1.0)]),
    (126, 10.0, 5.0, 3.0, 4.9, []),
    (134, 5.0, 10.0, 3.0, 4.9, []),
]
NO_FILL_DATATYPE = 23
SLIT_DATATYPE = 24
FILL_DATATYPE = 22
EDGE_SEAL = (39, 0)

# FILL AREA
# Fill goes inside the seal ring. Cells that bring their own fill or must
# not be filled over stay out on every layer: the partitions, the SRAMs, the
# pad cells and the bond pads, as the make file names them. Other cells, the
# pad ring's fillers among them, keep Activ and GatPoly fill out by their
# outlines, and metal fill by their shapes.
seal = pya.Region(top.begin_shapes_rec(layer(*EDGE_SEAL)))
if seal.is_empty():
    inside = pya.Region(top.bbox())
else:
    inside = seal.merged().holes().sized(-um(2.0))

# Absent macros, which the stream lists beside the GDS, keep fill out as if
# they were there.
absent = pya.Region()
if os.path.exists(source + ".absent"):
    for line in open(source + ".absent"):
        absent.insert(pya.Box(*[int(value) for value in line.split()]).enlarged(um(1.0), um(1.0)))


def is_seal_ring(cell):
    return not cell.bbox_per_layer(layer(*EDGE_SEAL)).empty()


def blocked(box):
    every_layer = pya.Region()
    front_end = pya.Region()
    for instance in top.each_overlapping_inst(box):
        name = instance.cell.name
        if name.startswith("VIA") or name.startswith("FILL_") or is_seal_ring(instance.cell):
            continue
        if any(name.startswith(prefix) for prefix in kept_out):
            every_layer.insert(instance.bbox().enlarged(um(1.0), um(1.0)))
        else:
            front_end.insert(instance.bbox().enlarged(um(1.1), um(1.1)))
    return every_layer, front_end


die = top.bbox()
tile = um(tile_size)
tiles = [pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
         for x in range(die.left, die.right, tile)
         for y in range(die.bottom, die.top, tile)]

report = []
for number, width, height, fill_space, drawn_space, others in FILL:
    start = time.time()
    fill_cell = layout.create_cell(f"FILL_{number}")
    fill_cell.shapes(layer(number, FILL_DATATYPE)).insert(
        pya.Box(um(fill_space / 2), um(fill_space / 2), um(fill_space / 2 + width), um(fill_space / 2 + height)))
    footprint = pya.Box(0, 0, um(width + fill_space), um(height + fill_space))
    front_end = number in (1, 5)
    for box in tiles:
        margin = box.enlarged(um(10), um(10))
        every_layer, front = blocked(margin)
        free = (pya.Region(box) & inside) - every_layer - absent
        if front_end:
            free -= front
        if free.is_empty():
            continue
        # Front-end shapes lie only inside cells, whose outlines are out
        # already, so only the metal layers look at the shapes themselves.
        keep = pya.Region()
        for datatype in () if front_end else (0, NO_FILL_DATATYPE, SLIT_DATATYPE):
            shapes = pya.Region(top.begin_shapes_rec_touching(layer(number, datatype), margin))
            keep += shapes.sized(um(drawn_space) if datatype == 0 else 0)
        for other, space in [] if front_end else others:
            keep += pya.Region(top.begin_shapes_rec_touching(layer(other), margin)).sized(um(space))
        free -= keep
        if free.is_empty():
            continue
        top.fill_region(free, fill_cell.cell_index(), footprint, pya.Point(0, 0), None, pya.Vector(), None, pya.Box())
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == fill_cell.cell_index())
    report.append(f"fill: layer {number}, {placed} shapes, {time.time() - start:.0f} s")
    print(report[-1], flush=True)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"fill: {output}")
