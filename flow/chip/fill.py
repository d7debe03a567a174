import os
import time

import pya

# INPUTS
source = os.environ["CHIP_FILL_IN"]
output = os.environ["CHIP_FILL_OUT"]
kept_out = os.environ.get("CHIP_FILL_KEEP_OUT", "").split()
filled_over = os.environ.get("CHIP_FILL_OVER", "").split()
threads = int(os.environ.get("CHIP_FILL_THREADS", "4"))

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
SLIT_DATATYPE = 24
PIN_DATATYPE = 2
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)

# FILL AREA
# Fill goes inside the seal ring. The kit's macros that the make file names
# (the SRAMs, also those inside the partitions, the pad cells and the bond
# pads) keep out the front-end fill and each metal's fill where they draw
# that metal, so that Metal5 and the top metals are filled over the SRAMs.
# The partitions carry no fill of their own: the top fills their Metal2 to
# Metal5 around their shapes and keeps its front-end fill out of them. Every
# other cell, the pad ring's fillers among them, keeps Activ and GatPoly fill
# out by its outline and metal fill by its shapes.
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

FILLED = (1, 5, 8, 10, 30, 50, 67, 126, 134)
blocks = {number: absent.dup() for number in FILLED}
partitions = pya.Region()
outlines = pya.Region()
DFPAD = (41, 0)
FRONT_END = (1, 5, 6, 7, 14, 31, 44, 46)
pads = pya.Region()


def keep_out(cell, box):
    for number in FILLED:
        if number in (1, 5) or not cell.bbox_per_layer(layer(number)).empty():
            blocks[number].insert(box.enlarged(um(1.0), um(1.0)))


for instance in top.each_inst():
    cell = instance.cell
    name = cell.name
    if name.startswith("VIA") or not cell.bbox_per_layer(layer(*EDGE_SEAL)).empty():
        continue
    if any(name.startswith(prefix) for prefix in kept_out):
        keep_out(cell, instance.bbox())
        if not cell.bbox_per_layer(layer(*DFPAD)).empty() and \
                all(cell.bbox_per_layer(layer(number)).empty() for number in FRONT_END):
            pads.insert(instance.bbox())
    elif any(name.startswith(prefix) for prefix in filled_over):
        partitions.insert(instance.bbox())
        for child in cell.each_inst():
            if any(child.cell.name.startswith(prefix) for prefix in kept_out):
                keep_out(child.cell, child.bbox().transformed(instance.trans))
    else:
        outlines.insert(instance.bbox())
for region in blocks.values():
    region.merge()
front_end_blocks = blocks[1] + (partitions + outlines).sized(um(1.1))
front_end_blocks.merge()
die = top.bbox()


def free_area(name, pitch_x, pitch_y, program, inputs, variables):
    """Free area of each tile, the tiles being whole multiples of the first pattern's pitch."""
    processor = pya.TilingProcessor()
    for input_name, source_layer in inputs.items():
        if isinstance(source_layer, pya.Region):
            processor.input(input_name, source_layer)
        else:
            processor.input(input_name, layout, top.cell_index(), layer(*source_layer))
    processor.input("inside", inside)
    for variable, value in variables.items():
        processor.var(variable, value)
    processor.dbu = dbu
    processor.tile_size(max(1, round(400 / pitch_x)) * pitch_x, max(1, round(400 / pitch_y)) * pitch_y)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(6.0, 6.0)
    processor.threads = threads

    class Pieces(pya.TileOutputReceiver):
        def __init__(self):
            self.pieces = []

        def put(self, ix, iy, tile, region, dbu, clip):
            if not region.is_empty():
                self.pieces.append((tile.dup(), region.dup()))

    pieces = Pieces()
    processor.output("out", pieces)
    processor.queue(program)
    processor.execute(f"fill {name}")
    return pieces.pieces


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layer(number, FILL_DATATYPE)).insert(pya.DBox(*box))
    return cell


class Pattern:
    """A fill cell on one grid across the die, with its footprint and pitch in um.

    The grid starts half a spacing in from the die's corner, so that no shape
    touches a tile's edge, where the next tile's gaps are filled up to half
    the least spacing.
    """

    def __init__(self, cell, width, height, pitch_x, pitch_y):
        self.cell = cell
        self.footprint = pya.Box(0, 0, um(width), um(height))
        self.rows = pya.Vector(um(pitch_x), 0)
        self.columns = pya.Vector(0, um(pitch_y))
        self.margin = pya.Vector(um(pitch_x - width), um(pitch_y - height))
        self.origin = die.p1 + pya.Vector(self.margin.x // 2, self.margin.y // 2)


def count(cells):
    placed = {cell.cell_index(): 0 for cell in cells}
    for instance in top.each_inst():
        if instance.cell_index in placed:
            placed[instance.cell_index] += instance.size()
    return list(placed.values())


def place(pieces, patterns):
    """Fill each piece with the first pattern, and what it leaves with the next."""
    left_over = []
    for tile, piece in pieces:
        left = piece
        for pattern in patterns:
            if left.is_empty():
                break
            remaining = pya.Region()
            top.fill_region(left, pattern.cell.cell_index(), pattern.footprint, pattern.rows, pattern.columns,
                            pattern.origin, remaining, pattern.margin, None, pya.Box())
            left = remaining
        left_over.append((tile, left))
    return left_over


def gap_fill(cell, number, left_over, space, width, length):
    """Fill what the grid leaves with the left-over area itself, opened to the least width.

    Areas longer than the greatest length are cut on a grid, first across the
    routing direction. Pieces that still break the width or spacing, where
    two corners meet, are dropped.
    """
    shapes = cell.shapes(layer(number, FILL_DATATYPE))
    half = um(width) // 2
    pitch = um(length + space)
    largest = um(length) + 1

    def cut(area, across):
        box = area.bbox()
        cuts = pya.Region()
        if across:
            for y in range(die.bottom + (box.bottom - die.bottom) // pitch * pitch, box.top + pitch, pitch):
                cuts.insert(pya.Box(box.left, y - um(space), box.right, y))
        else:
            for x in range(die.left + (box.left - die.left) // pitch * pitch, box.right + pitch, pitch):
                cuts.insert(pya.Box(x - um(space), box.bottom, x, box.top))
        return (area - cuts).sized(-half).sized(half)

    vertical = number in VERTICAL
    for tile, left in left_over:
        area = left & pya.Region(tile.enlarged(-um(space) // 2, -um(space) // 2))
        area = area.sized(-half).sized(half)
        if area.is_empty():
            continue
        pieces = area.with_bbox_max(0, largest, False)
        large = area.with_bbox_max(largest, None, False)
        if not large.is_empty():
            large = cut(large, vertical)
            pieces += large.with_bbox_max(0, largest, False)
            large = large.with_bbox_max(largest, None, False)
        if not large.is_empty():
            pieces += cut(large, not vertical)
        faults = pieces.width_check(um(width)).polygons(1) + pieces.space_check(um(space)).polygons(1)
        shapes.insert(pieces.not_interacting(faults).with_bbox_max(0, largest, False))
    return shapes.size()


report = []

# ACTIV AND GATPOLY
# Each Activ square carries two GatPoly bars across it, which overhang it by
# 0.4 um on every side, so that no poly fill ends over Activ fill (GFil.j).
# Strips too narrow for that pattern take GatPoly squares alone, because the
# cells bring too little poly for the global density (GFil.g).
start = time.time()
active_cell = fill_cell("FILL_ACTIV", [(1, (0.8, 0.8, 4.2, 4.2)),
                                       (5, (0.4, 0.4, 4.6, 2.1)),
                                       (5, (0.4, 2.9, 4.6, 4.6))])
poly_cell = fill_cell("FILL_GATPOLY", [(5, (0.4, 0.4, 1.8, 1.8))])
patterns = [Pattern(active_cell, 5.0, 5.0, 5.0, 5.0), Pattern(poly_cell, 2.2, 2.2, 2.2, 2.2)]
pieces = free_area("Activ", 5.0, 5.0, "_output(out, (_tile & inside) - blocks)", {"blocks": front_end_blocks}, {})
place(pieces, patterns)
counts = count([active_cell, poly_cell])
report.append(f"fill: Activ and GatPoly, {counts[0]} squares with bars and {counts[1]} poly squares, "
              f"{time.time() - start:.0f} s")
print(report[-1], flush=True)

# GATPOLY UNDER THE BOND PADS
# The bond pads draw no front-end layer. The deck recommends no device under
# a pad (Pad.jR) and no Activ within 11.2 um of its opening (Pad.d1R), so they
# take GatPoly squares alone, 1 um inside their edges, where the fill around
# them stays 1 um outside. The squares take the largest width the fill rules
# allow short of GFil.a (5 um) at the least spacing (GFil.c, 0.8 um), which
# brings the merged die over the global poly density (GFil.g) that the
# partitions' full rows leave short.
start = time.time()
pad_cell = fill_cell("FILL_GATPOLY_PAD", [(5, (0.4, 0.4, 4.6, 4.6))])
pad_pattern = Pattern(pad_cell, 5.0, 5.0, 5.0, 5.0)
under_pads = (pads.sized(-um(1.0)) & inside) - absent
under_pads.merge()
top.fill_region(under_pads, pad_cell.cell_index(), pad_pattern.footprint, pad_pattern.rows, pad_pattern.columns,
                pad_pattern.origin, None, pad_pattern.margin, None, pya.Box())
report.append(f"fill: GatPoly under {pads.count()} bond pads, {count([pad_cell])[0]} squares, "
              f"{time.time() - start:.0f} s")
print(report[-1], flush=True)

# METALS
# Shape, spacing to other fill and spacing to drawn shapes of each layer, in
# um, after the kit's fill rules (MFil, TM1Fil, TM2Fil). The shapes fill open
# areas on one grid, and from Metal2 up run along the layer's routing
# direction. The partitions' wires leave mostly narrow gaps, too narrow for
# any grid, which take fill of their own shape at the least fill width and
# spacing. Their Metal2 and Metal3 are filled so throughout, without the grid,
# because the partitions' own Metal2 covers only a fifth of their area and the
# chip's global density must reach 35%.
METALS = [
    # layer, width, height, fill spacing, drawn spacing, partitions
    (8, 2.0, 5.0, 1.2, 0.42, "kept out"),
    (10, 2.0, 5.0, 0.6, 0.42, "gaps"),
    (30, 5.0, 2.0, 0.8, 0.42, "gaps"),
    (50, 2.0, 5.0, 1.2, 0.42, "grid and gaps"),
    (67, 5.0, 2.0, 1.2, 0.42, "grid and gaps"),
    (126, 10.0, 5.0, 3.0, 4.9, "kept out"),
    (134, 5.0, 10.0, 3.0, 4.9, "kept out"),
]
VERTICAL = (10, 50)
near_partitions = partitions.sized(um(0.42))
for number, width, height, fill_space, drawn_space, over in METALS:
    start = time.time()
    trans_space = 4.9 if number > 100 else 1.0
    cell = fill_cell(f"FILL_{number}", [(number, (0, 0, width, height))])
    pattern = Pattern(cell, width, height, width + fill_space, height + fill_space)
    program = ("var keep = (drawn + pin).sized(drawn_space) + nofill + slit + trans.sized(trans_space) + nometal;"
               "_output(out, (_tile & inside) - blocks - keep)")
    inputs = {"drawn": (number, 0), "pin": (number, PIN_DATATYPE), "nofill": (number, NO_FILL_DATATYPE),
              "slit": (number, SLIT_DATATYPE), "trans": TRANS, "nometal": NO_METAL_FILL,
              "blocks": blocks[number] + partitions if over == "kept out" else blocks[number]}
    pieces = free_area(f"layer {number}", width + fill_space, height + fill_space, program, inputs,
                       {"drawn_space": um(drawn_space), "trans_space": um(trans_space)})
    pieces_in_gaps = 0
    if over == "kept out":
        place(pieces, [pattern])
    else:
        # The grid keeps the least fill spacing off the partitions, whose
        # gap fill may reach their edges.
        if over == "gaps":
            left_over = place([(tile, piece - near_partitions) for tile, piece in pieces], [pattern])
            left_over = [(tile, left + (piece & partitions)) for (tile, left), (_, piece) in zip(left_over, pieces)]
        else:
            left_over = place(pieces, [pattern])
        gap_cell = layout.create_cell(f"FILL_{number}_GAPS")
        top.insert(pya.CellInstArray(gap_cell.cell_index(), pya.Trans()))
        pieces_in_gaps = gap_fill(gap_cell, number, left_over, 0.42, 1.0, 5.0)
    placed = count([cell])[0]
    report.append(f"fill: layer {number}, {placed} shapes and {pieces_in_gaps} in gaps, {time.time() - start:.0f} s")
    print(report[-1], flush=True)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"fill: {output}")
