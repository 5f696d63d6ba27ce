import argparse
import collections
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

# FILL PATTERNS
# Spacings in um, each a little above the kit's minimum: MFil.c 0.42, MFil.b 0.42, MFil.d 1.0,
# TM1Fil.c and TM2Fil.c 3.0, TM1Fil.d 4.9, AFil.c 1.1, AFil.d 1.0, GFil.c 0.8, GFil.d 1.1.
# Metal pieces are 1.0 to 5.0 um wide (M1Fil.a1, M1Fil.a2), top metal pieces 5.0 to 10.0 um.
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
METAL_PATTERNS = [(4.4, 5.0), (4.0, 5.0), (3.6, 5.0), (3.2, 5.0), (2.8, 5.0)]  # square and pitch
METAL_SPACING, METAL_TRANS_SPACING, METAL_GAP, METAL_NARROWEST = 0.45, 1.05, 0.6, 1.0
TOP_METALS = [("TopMetal1", 126), ("TopMetal2", 134)]
TOP_METAL_PATTERNS = [(9.0, 12.1), (8.0, 12.1), (6.0, 12.1)]
TOP_METAL_SPACING, TOP_METAL_TRANS_SPACING, TOP_METAL_GAP, TOP_METAL_NARROWEST = 3.1, 5.0, 3.1, 5.0
DENSITY_AIM, DENSITY_TOLERANCE = 0.475, 0.02  # the middle of the kit's global 35% to 60%
TILE = 150.0

# Each GatPoly piece covers its Activ piece with 0.3 to spare (GFil.j wants 0.18), so the two
# share the little room that the cells leave. Units are (pitch, [(layer, box)]).
FRONT_END_UNITS = [(5.5, [(1, 0.3, 0.3, 4.3, 4.3), (5, 0, 0, 4.6, 4.6)]),
                   (2.7, [(1, 0.3, 0.3, 1.5, 1.5), (5, 0, 0, 1.8, 1.8)])]
FRONT_END_GAP = 0.9
FRONT_END_CELL_SPACING = 1.2
FRONT_END_SHAPE_SPACING = 1.6
FRONT_END_SEAL_SPACING = 5.0
BOND_PAD_ACTIV_SPACING = 11.3  # Pad.d1R asks 11.2 from the pad opening to Activ
FRONT_END_LAYERS = [(1, 0), (1, 22), (1, 23), (5, 0), (5, 22), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0),
                    (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]
FILLER, NO_FILL, SLIT, PIN = 22, 23, 24, 2
GRID = 0.005  # the kit's manufacturing grid
TRANS, NO_METAL_FILLER, BOND_PAD = (26, 0), (160, 0), (41, 0)
EDGE_SEAL, EDGE_SEAL_BOUNDARY, PR_BOUNDARY = (39, 0), (39, 4), (189, 0)

# A bond pad (a cell with dfpad) keeps every fill out of its outline. A memory keeps out the
# layers it draws, and is filled over above them. The I/O cells are metal-filled at the kit's
# spacing from their own shapes, because they carry little Metal2 and the die would fall short
# of M2.j without it.
MACRO_CELL = re.compile(r"^RM_IHPSG13_")

# LAYOUT
started = time.time()
layout = db.Layout()
layout.read(arguments.input)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"chip_fill: FAIL {arguments.input} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu


def units(value):
    return round(value / dbu)


def index(number, datatype):
    return layout.layer(number, datatype)


def has_shapes(cell, numbers):
    return any(not cell.bbox(index(*number)).empty() for number in numbers)


print(f"chip_fill: read {arguments.input} in {time.time() - started:.0f} s, top cell {top.name}")

# A cell that the stream left empty would be filled over, and clash with its layout added later.
empty = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.bbox().empty()})
if empty:
    sys.exit(f"chip_fill: FAIL {len(empty)} cells have no layout, first {empty[:3]}")

# SEAL RING
seals = [instance for instance in top.each_inst() if has_shapes(instance.cell, [EDGE_SEAL_BOUNDARY])]
if len(seals) != 1:
    sys.exit(f"chip_fill: FAIL {len(seals)} seal rings in {top.name}, one expected")
inside = db.Region(top.begin_shapes_rec(index(*EDGE_SEAL))).merged().holes()
if inside.is_empty():
    sys.exit("chip_fill: FAIL the seal ring encloses nothing")

# The density deck measures over prBoundary where there is one, else over the seal ring's box.
die_area = db.Region(top.shapes(index(*PR_BOUNDARY))).area()
die_area = die_area or db.Region(top.begin_shapes_rec(index(*EDGE_SEAL_BOUNDARY))).area()
die_box = top.dbbox()

# OUTLINES
bond_pads, macro_cells = set(), set()
bond_pad_outlines, macro_outlines, cell_outlines = [], [], []
for instance in top.each_inst():
    cell = instance.cell
    if instance.cell_index == seals[0].cell_index:
        continue
    if has_shapes(cell, [BOND_PAD]):
        bond_pads.add(instance.cell_index)
        bond_pad_outlines.append((instance.bbox(), cell))
    elif MACRO_CELL.match(cell.name):
        macro_cells.add(instance.cell_index)
        macro_outlines.append((instance.bbox(), cell))
    if has_shapes(cell, FRONT_END_LAYERS):
        cell_outlines.append(instance.bbox())
hidden = bond_pads | macro_cells
hidden_instances = collections.Counter(instance.cell_index for instance in top.each_inst() if instance.cell_index in hidden)
print(f"chip_fill: {len(bond_pad_outlines)} bond pads, {len(macro_outlines)} macros, "
      f"{len(cell_outlines)} cells with front-end layers")


def drawn(numbers, skipped=()):
    shapes = db.RecursiveShapeIterator(layout, top, [index(*number) for number in numbers])
    if skipped:
        shapes.unselect_cells(list(skipped))
    return db.Region(shapes)


# The small unit goes in twice, the second time shifted by half its pitch. Every pass keeps one
# grid for the whole die, so each piece stays on the 5 nm grid and a full gap from its row.
def fill(name, allowed, pattern, gap):
    large, small = pattern
    passes = [(*large, 0.0), (*small, 0.0), (*small, small[0] / 2)]
    cells, remaining = [], allowed
    for step, (pitch, boxes, shift) in enumerate(passes):
        cell = layout.create_cell(f"{top.name}_fill_{name}_{step}")
        for number, *corners in boxes:
            cell.shapes(index(number, FILLER)).insert(db.DBox(*corners))
        row, column = db.Vector(units(pitch), 0), db.Vector(0, units(pitch))
        origin = db.Point(units(shift), units(shift))
        left = db.Region()
        top.fill_region(remaining, cell.cell_index(), cell.bbox(), row, column, origin, left, db.Vector(units(gap), units(gap)), None)
        remaining = left
        if cell.parent_cells():
            cells.append(cell)
        else:
            layout.delete_cell(cell.cell_index())
    return cells


# Squares go on one grid for the whole die. What they leave gets the narrowest pieces at the
# same gap, on sixteen grids a quarter pitch apart, so that pieces find the room between wires
# and each still lies on the 5 nm grid.
def fill_squares(name, number, allowed, size, pitch, narrowest):
    gap = pitch - size
    margin = db.Vector(units(gap), units(gap))
    cells, remaining = [], allowed
    for step, (piece, step_pitch, shifts) in enumerate(
            [(size, pitch, [0]), (narrowest, narrowest + gap, [k * (narrowest + gap) / 4 for k in range(4)])]):
        cell = layout.create_cell(f"{top.name}_fill_{name}_{step}")
        cell.shapes(index(number, FILLER)).insert(db.DBox(0, 0, piece, piece))
        row, column = db.Vector(units(step_pitch), 0), db.Vector(0, units(step_pitch))
        for x in shifts:
            for y in shifts:
                left = db.Region()
                origin = db.Point(units(x) - units(x) % units(GRID), units(y) - units(y) % units(GRID))
                top.fill_region(remaining, cell.cell_index(), cell.bbox(), row, column, origin, left, margin, None)
                remaining = left
        if cell.parent_cells():
            cells.append(cell)
        else:
            layout.delete_cell(cell.cell_index())
    return cells


def pieces(cells, number):
    found = db.Region()
    for cell in cells:
        shapes = db.RecursiveShapeIterator(layout, top, index(number, FILLER))
        shapes.unselect_all_cells()
        shapes.select_cells([cell.cell_index()])
        found += db.Region(shapes)
    return found


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    # The processor reuses the box that it hands over, so it is copied.
    def put(self, column, row, tile, areas, dbu, clip):
        self.tiles[column, row] = (db.Box(tile), list(areas))


# Per tile: the drawn and filled area of the layer, the room for fill, and the tile's area.
def tile_areas(number, allowed):
    processor = db.TilingProcessor()
    processor.frame = die_box
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die_box.left, die_box.bottom)
    processor.threads = arguments.threads
    processor.input("metal", layout, top.cell_index(), index(number, 0))
    processor.input("filled", layout, top.cell_index(), index(number, FILLER))
    processor.input("room", allowed)
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, [((metal + filled) & _tile).area, (room & _tile).area, (_tile & _frame).area])")
    processor.execute("tile densities")
    return receiver.tiles


# The insides of pads and macros are measured once a cell and not flattened.
def layer_area(number):
    area = drawn([(number, 0), (number, FILLER)], hidden).area()
    for cell_index, count in hidden_instances.items():
        area += count * db.Region(layout.cell(cell_index).begin_shapes_rec(index(number, 0))).area()
    return area


# Each tile takes the pattern that brings it nearest to a target, reckoning the large square's
# share of the room, and the target is the one that brings the die nearest to the aim. The pads
# hold 83% Metal3 to TopMetal1, so there the target falls below the aim, and its floor of 35%
# keeps the core's 800 um windows above their 25%.
def plan_tiles(tiles, shares, aim):
    plans = []
    for step in range(26):
        target = 0.35 + 0.01 * step
        plan = [min(range(len(shares)), key=lambda k: abs((metal + room * shares[k]) / area - target))
                for tile, (metal, room, area) in tiles]
        guess = sum(metal + room * shares[k] for k, (tile, (metal, room, area)) in zip(plan, tiles)) / die_area
        plans.append((abs(guess - aim), target, guess, plan))
    return min(plans, key=lambda entry: entry[0])[1:]


def report(name, count, fill_area, density, started):
    print(f"chip_fill: {name:<9} {count:8d} pieces {fill_area * dbu * dbu / 1e6:7.3f} mm2 "
          f"{100.0 * fill_area / die_area:5.1f}%, layer with fill {100.0 * density:5.1f}% of the die, "
          f"{time.time() - started:4.0f} s")


# METAL FILL
trans = drawn([TRANS], hidden)
for layers, patterns, spacing, trans_spacing, gap, narrowest in (
        (METALS, METAL_PATTERNS, METAL_SPACING, METAL_TRANS_SPACING, METAL_GAP, METAL_NARROWEST),
        (TOP_METALS, TOP_METAL_PATTERNS, TOP_METAL_SPACING, TOP_METAL_TRANS_SPACING, TOP_METAL_GAP, TOP_METAL_NARROWEST)):
    for name, number in layers:
        layer_started = time.time()
        drawn_area = layer_area(number)

        blocked = drawn([(number, 0), (number, PIN), (number, NO_FILL), (number, SLIT), NO_METAL_FILLER], hidden)
        blocked += db.Region([box for box, cell in bond_pad_outlines])
        blocked += db.Region([box for box, cell in macro_outlines if has_shapes(cell, [(number, 0), (number, PIN)])])
        blocked = blocked.sized(units(spacing)) + drawn([(number, FILLER)], hidden).sized(units(gap))
        blocked += trans.sized(units(trans_spacing))
        allowed = inside - blocked

        tiles = [areas for key, areas in sorted(tile_areas(number, allowed).items())]
        shares = [(size / pitch) ** 2 for size, pitch in patterns]
        # The large squares fit less often among cells than reckoned, so a layer that misses the
        # aim is filled once more with the aim moved by the miss.
        aim, plan, cells = DENSITY_AIM, None, []
        while True:
            target, guess, new_plan = plan_tiles(tiles, shares, aim)
            if new_plan == plan:
                break
            for cell in cells:
                layout.delete_cell(cell.cell_index())
            plan, cells = new_plan, []
            # Tiles give up half a gap on each side, so neighbours keep a full gap whatever their patterns.
            for choice in sorted(set(plan)):
                chosen = db.Region([tile.enlarged(-units(gap / 2), -units(gap / 2))
                                    for k, (tile, areas) in zip(plan, tiles) if k == choice])
                size, pitch = patterns[choice]
                cells += fill_squares(f"{name}_{choice}", number, allowed & chosen, size, pitch, narrowest)
            placed = pieces(cells, number)
            density = (drawn_area + placed.area()) / die_area
            print(f"chip_fill: {name:<9} tile target {100.0 * target:.0f}%, die expected at {100.0 * guess:.1f}%, "
                  f"found {100.0 * density:.1f}%")
            if aim != DENSITY_AIM or abs(density - DENSITY_AIM) <= DENSITY_TOLERANCE:
                break
            aim += DENSITY_AIM - density
        report(name, placed.count(), placed.area(), density, layer_started)

# ACTIV AND GATPOLY FILL
layer_started = time.time()
blocked = db.Region(cell_outlines).sized(units(FRONT_END_CELL_SPACING))
blocked += db.Region([box for box, cell in bond_pad_outlines]).sized(units(BOND_PAD_ACTIV_SPACING))
for number in FRONT_END_LAYERS:
    blocked += db.Region(top.shapes(index(*number))).sized(units(FRONT_END_SHAPE_SPACING))
allowed = inside.sized(-units(FRONT_END_SEAL_SPACING)) - blocked
cells = fill("ActivGatPoly", allowed, FRONT_END_UNITS, FRONT_END_GAP)
for name, number in (("Activ", 1), ("GatPoly", 5)):
    placed = pieces(cells, number)
    density = layer_area(number) / die_area
    report(name, placed.count(), placed.area(), density, layer_started)

# OUTPUT
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments.output, options)
print(f"chip_fill: wrote {arguments.output} in {time.time() - started:.0f} s")
