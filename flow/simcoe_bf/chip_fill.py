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
parser.add_argument("--partition", action="store_true", help="fill a hardened partition on its own")
parser.add_argument("--keep-out", action="append", default=[], metavar="CELL",
                    help="a hardened partition whose instances keep the fill out of their outlines")
arguments = parser.parse_args()
if arguments.partition and arguments.keep_out:
    sys.exit("chip_fill: FAIL --keep-out applies to a chip, not to --partition")

# FILL PATTERNS
# Spacings in um, each a little above the kit's minimum: MFil.c 0.42, MFil.b 0.42, MFil.d 1.0,
# TM1Fil.c and TM2Fil.c 3.0, TM1Fil.d 4.9, AFil.c 1.1, AFil.d 1.0, GFil.c 0.8, GFil.d 1.1.
# Metal pieces are 1.0 to 5.0 um wide (M1Fil.a1, M1Fil.a2), top metal pieces 5.0 to 10.0 um.
HORIZONTAL, VERTICAL = "horizontal", "vertical"  # routing direction
METALS = [("Metal1", 8, HORIZONTAL), ("Metal2", 10, VERTICAL), ("Metal3", 30, HORIZONTAL),
          ("Metal4", 50, VERTICAL), ("Metal5", 67, HORIZONTAL)]
METAL_PATTERNS = [(4.55, 5.0), (4.0, 5.0), (3.6, 5.0), (3.2, 5.0), (2.8, 5.0)]  # square and pitch
METAL_SPACING, METAL_TRANS_SPACING, METAL_GAP, METAL_NARROWEST = 0.45, 1.05, 0.45, 1.0
# A partition's wires leave Metal2 and Metal3 too little room for squares, so a partition may
# also cut the room itself into pieces. Metal3 wires five tracks apart leave 1.9 um, which holds
# a 1.0 um piece only below 0.45, so a partition's fill clears its metal by 0.44.
PARTITION_METAL_SPACING, ROOM_PIECE = 0.44, 5.0
TOP_METALS = [("TopMetal1", 126, VERTICAL), ("TopMetal2", 134, HORIZONTAL)]
TOP_METAL_PATTERNS = [(9.0, 12.1), (8.0, 12.1), (6.0, 12.1)]
TOP_METAL_SPACING, TOP_METAL_TRANS_SPACING, TOP_METAL_GAP, TOP_METAL_NARROWEST = 3.1, 5.0, 3.1, 5.0
DENSITY_AIM = 0.475  # the middle of the kit's global 35% to 60%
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
die_box = top.dbbox()
seals = [instance for instance in top.each_inst() if has_shapes(instance.cell, [EDGE_SEAL_BOUNDARY])]
if not arguments.partition:
    if len(seals) != 1:
        sys.exit(f"chip_fill: FAIL {len(seals)} seal rings in {top.name}, one expected")
    inside = db.Region(top.begin_shapes_rec(index(*EDGE_SEAL))).merged().holes()

    # The density deck measures over prBoundary where there is one, else over the seal ring's box.
    die_area = db.Region(top.shapes(index(*PR_BOUNDARY))).area()
    die_area = die_area or db.Region(top.begin_shapes_rec(index(*EDGE_SEAL_BOUNDARY))).area()
else:
    # A partition has no seal ring, and the density deck measures it over its whole box. Its fill
    # stays inside the box of its own routing layers, which its abstract obstructs, so the top's
    # wires that pass along its edge or end on its pins keep clear of the fill.
    if seals:
        sys.exit(f"chip_fill: FAIL {top.name} has a seal ring, and a partition has none")
    routing = db.Box()
    for name, number, direction in METALS + TOP_METALS:
        routing += top.bbox(index(number, 0)) + top.bbox(index(number, PIN))
    inside = db.Region(routing).sized(-units(METAL_SPACING))
    die_area = db.Region(top.bbox()).area()
    print(f"chip_fill: partition {top.name}, fill kept within {routing.to_dtype(dbu)}")
if inside.is_empty():
    sys.exit(f"chip_fill: FAIL {top.name} leaves no room for fill")

# OUTLINES
bond_pads, macro_cells = set(), set()
bond_pad_outlines, macro_outlines, cell_outlines = [], [], []
for instance in top.each_inst():
    cell = instance.cell
    if seals and instance.cell_index == seals[0].cell_index:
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

# PARTITIONS
# A partition that brings its own fill on a layer keeps the top's fill out of its outline there,
# by the fill spacing. Where it has none (bf_lane on TopMetal1 and TopMetal2, which the core grid
# crosses), the top fills over it from its drawn shapes.
kept_out = collections.defaultdict(list)
for name in arguments.keep_out:
    cell = layout.cell(name)
    outlines = [instance.bbox() for instance in top.each_inst() if cell and instance.cell_index == cell.cell_index()]
    if not outlines:
        sys.exit(f"chip_fill: FAIL no instance of {name} in {top.name}")
    filled = [(layer, number) for layer, number, direction in METALS + TOP_METALS
              if not cell.bbox(index(number, FILLER)).empty()]
    if not filled:
        sys.exit(f"chip_fill: FAIL {name} has no metal fill of its own")
    for layer, number in filled:
        kept_out[number] += outlines
    print(f"chip_fill: {len(outlines)} instances of {name} keep out the fill on {' '.join(layer for layer, number in filled)}")


def drawn(numbers, skipped=()):
    shapes = db.RecursiveShapeIterator(layout, top, [index(*number) for number in numbers])
    if skipped:
        shapes.unselect_cells(list(skipped))
    return db.Region(shapes)


# Pieces of the cell on a grid from the origin, and what is left of the region at the gap from
# them. fill_region returns the polygons that took no piece apart from the rest, so both count.
def place(region, cell, pitch, x_origin, y_origin, gap):
    left, untouched = db.Region(), db.Region()
    top.fill_region(region, cell.cell_index(), cell.bbox(), db.Vector(units(pitch), 0), db.Vector(0, units(pitch)),
                    db.Point(x_origin, y_origin), left, db.Vector(units(gap), units(gap)), untouched)
    return left + untouched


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
        remaining = place(remaining, cell, pitch, units(shift), units(shift), gap)
        if cell.parent_cells():
            cells.append(cell)
        else:
            layout.delete_cell(cell.cell_index())
    return cells


# Squares go on one grid for the whole die. What they leave gets the narrowest pieces at the
# same gap, on sixteen grids: eight steps across the routing direction, where the room between
# wires is narrow, and two along it. Every origin lies on the 5 nm grid.
def fill_squares(name, number, allowed, size, pitch, narrowest, direction):
    gap = pitch - size
    small_pitch = narrowest + gap
    across, along = [k * small_pitch / 8 for k in range(8)], [0, small_pitch / 2]
    shifts = [(x, y) for x in across for y in along] if direction == VERTICAL else [(x, y) for y in across for x in along]
    cells, remaining = [], allowed
    for step, (piece, step_pitch, origins) in enumerate([(size, pitch, [(0, 0)]), (narrowest, small_pitch, shifts)]):
        cell = layout.create_cell(f"{top.name}_fill_{name}_{step}")
        cell.shapes(index(number, FILLER)).insert(db.DBox(0, 0, piece, piece))
        for x, y in origins:
            x_origin, y_origin = units(x) - units(x) % units(GRID), units(y) - units(y) % units(GRID)
            remaining = place(remaining, cell, step_pitch, x_origin, y_origin, gap)
        if cell.parent_cells():
            cells.append(cell)
        else:
            layout.delete_cell(cell.cell_index())
    return cells


# The room itself, cut on one grid of ROOM_PIECE squares a gap apart and opened to the narrowest
# width. A piece left with a neck or a notch below the rules is dropped.
def fill_room(name, number, allowed, gap, narrowest):
    die, pitch, size = top.bbox(), units(ROOM_PIECE + gap), units(ROOM_PIECE)
    grid = db.Region([db.Box(x, y, x + size, y + size)
                      for x in range(die.left, die.right, pitch) for y in range(die.bottom, die.top, pitch)])
    half = units(narrowest / 2)
    room = (allowed & grid).sized(-half).sized(half)
    faults = room.width_check(units(narrowest)).polygons() + room.space_check(units(gap)).polygons()
    room = room.not_interacting(faults)
    if room.is_empty():
        return []
    cell = layout.create_cell(f"{top.name}_fill_{name}_room")
    cell.shapes(index(number, FILLER)).insert(room)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    return [cell]


def pieces(cells, number):
    found = db.Region()
    for cell in cells:
        shapes = db.RecursiveShapeIterator(layout, top, index(number, FILLER))
        shapes.unselect_all_cells()
        shapes.select_cells([cell.cell_index()])
        found += db.Region(shapes)
    return found


# fill_region keeps its margin only within the polygon that it fills, so a piece in one part of
# the room can end up corner to corner with a piece in a neighbouring part, closer than the gap
# (two Metal4 pieces 0.28 um apart in mask ECO run 11 against MFil.b's 0.42). One piece of every
# such pair is dropped, splitting arrays where needed.
def drop_crowded(cells, number, gap):
    markers = pieces(cells, number).space_check(units(gap))
    wanted = {cell.cell_index() for cell in cells}
    dropped = 0
    for pair in markers.each():
        spots = [edge.bbox().enlarged(1, 1) for edge in (pair.first, pair.second)]
        found = [[instance for instance in top.each_overlapping_inst(spot) if instance.cell_index in wanted]
                 for spot in spots]
        if not all(found):
            continue
        for instance in found[1]:
            if instance.is_regular_array():
                instance.explode()
        for instance in list(top.each_overlapping_inst(spots[1])):
            if instance.cell_index in wanted and instance.bbox().overlaps(spots[1]):
                instance.delete()
                dropped += 1
    left = pieces(cells, number).space_check(units(gap))
    if not left.is_empty():
        first = next(iter(left.each())).bbox().to_dtype(dbu)
        sys.exit(f"chip_fill: FAIL {left.count()} pairs of fill pieces still closer than {gap} um, first at {first}")
    return dropped


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    # The processor reuses the box that it hands over, so it is copied.
    def put(self, column, row, tile, areas, dbu, clip):
        self.tiles[column, row] = (db.Box(tile), list(areas))


# Per tile: the box, the drawn and filled area of the layer, the room for fill and the tile's area.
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
    return [(tile, *areas) for key, (tile, areas) in sorted(receiver.tiles.items())]


# The insides of bond pads and macros are measured once a cell and not flattened.
def layer_area(number):
    area = drawn([(number, 0), (number, FILLER)], hidden).area()
    for cell_index, count in hidden_instances.items():
        area += count * db.Region(layout.cell(cell_index).begin_shapes_rec(index(number, 0))).area()
    return area


# Each tile takes the pattern that brings it nearest to a target, and the target (35% to 60%) is
# the one that brings the die nearest to DENSITY_AIM. The pads hold 83% Metal3 to TopMetal1, so
# there the target falls below the aim. densities[t][k] is tile t's density with pattern k.
def plan_tiles(densities, areas):
    plans = []
    for step in range(26):
        target = 0.35 + 0.01 * step
        plan = [min(range(len(row)), key=lambda k: abs(row[k] - target)) for row in densities]
        guess = sum(row[k] * area for k, row, area in zip(plan, densities, areas)) / die_area
        plans.append((abs(guess - DENSITY_AIM), target, guess, plan))
    return min(plans, key=lambda entry: entry[0])[1:]


def report(name, count, fill_area, density, started):
    print(f"chip_fill: {name:<9} {count:8d} pieces {fill_area * dbu * dbu / 1e6:7.3f} mm2 "
          f"{100.0 * fill_area / die_area:5.1f}%, layer with fill {100.0 * density:5.1f}% of the die, "
          f"{time.time() - started:4.0f} s")


# METAL FILL
# The top metals over a partition belong to the top, so a partition fills Metal1 to Metal5 only.
trans = drawn([TRANS], hidden)
groups = [(METALS, METAL_PATTERNS, METAL_SPACING, METAL_TRANS_SPACING, METAL_GAP, METAL_NARROWEST),
          (TOP_METALS, TOP_METAL_PATTERNS, TOP_METAL_SPACING, TOP_METAL_TRANS_SPACING, TOP_METAL_GAP, TOP_METAL_NARROWEST)]
fill_cells = []
for layers, patterns, spacing, trans_spacing, gap, narrowest in groups[:1] if arguments.partition else groups:
    for name, number, direction in layers:
        layer_started = time.time()
        drawn_area = layer_area(number)

        blocked = drawn([(number, 0), (number, PIN), (number, NO_FILL), (number, SLIT), NO_METAL_FILLER], hidden)
        blocked += db.Region([box for box, cell in bond_pad_outlines])
        blocked += db.Region([box for box, cell in macro_outlines if has_shapes(cell, [(number, 0), (number, PIN)])])
        blocked += db.Region(kept_out[number])
        clearance = PARTITION_METAL_SPACING if arguments.partition else spacing
        blocked = blocked.sized(units(clearance)) + drawn([(number, FILLER)], hidden).sized(units(gap))
        blocked += trans.sized(units(trans_spacing))
        allowed = inside - blocked

        # A trial fill with the densest pattern shows what each tile can take, since the room
        # among wires holds far fewer squares than its area suggests. The sparser patterns are
        # reckoned from the trial by their share of the pitch.
        before = tile_areas(number, allowed)
        trial = fill_squares(f"{name}_trial", number, allowed, *patterns[0], narrowest, direction)
        after = tile_areas(number, allowed)
        for cell in trial:
            layout.delete_cell(cell.cell_index())
        shares = [(size / pitch) ** 2 / (patterns[0][0] / patterns[0][1]) ** 2 for size, pitch in patterns]
        densities = [[(metal + (filled - metal) * share) / area for share in shares]
                     for (tile, metal, room, area), (tile, filled, room, area) in zip(before, after)]
        # A partition may also take the room pieces, the densest choice, reckoned by a trial too.
        if arguments.partition:
            trial = fill_room(f"{name}_trial", number, allowed, gap, narrowest)
            packed = tile_areas(number, allowed)
            for cell in trial:
                layout.delete_cell(cell.cell_index())
            for row, (tile, filled, room, area) in zip(densities, packed):
                row.append(filled / area)
        target, guess, plan = plan_tiles(densities, [area for tile, metal, room, area in before])

        # Tiles give up half a gap on each side, so neighbours keep a full gap whatever their patterns.
        cells = []
        for choice in sorted(set(plan)):
            chosen = db.Region([tile.enlarged(-units(gap / 2), -units(gap / 2))
                                for k, (tile, metal, room, area) in zip(plan, before) if k == choice])
            if choice == len(patterns):
                cells += fill_room(f"{name}_{choice}", number, allowed & chosen, gap, narrowest)
            else:
                size, pitch = patterns[choice]
                cells += fill_squares(f"{name}_{choice}", number, allowed & chosen, size, pitch, narrowest, direction)
        fill_cells += cells
        dropped = drop_crowded(cells, number, gap)
        if dropped:
            print(f"chip_fill: {name:<9} {dropped} pieces dropped, closer than {gap} um to another")
        placed = pieces(cells, number)
        density = (drawn_area + placed.area()) / die_area
        print(f"chip_fill: {name:<9} tile target {100.0 * target:.0f}%, die expected at {100.0 * guess:.1f}%")
        report(name, placed.count(), placed.area(), density, layer_started)

# ACTIV AND GATPOLY FILL
# A partition gets none, because its rows leave no room. The top keeps its own front-end fill a
# cell spacing from every cell outline, a partition's included.
if not arguments.partition:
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

# PARTITION FILL SHAPES
# A partition's fill goes into its own cell as plain shapes, because the chip's merge takes that
# cell by name and the partition's sign-off takes extra shapes there and nowhere else.
if arguments.partition:
    for name, number, direction in METALS:
        top.shapes(index(number, FILLER)).insert(pieces(fill_cells, number))
    for cell in fill_cells:
        layout.delete_cell(cell.cell_index())

# OUTPUT
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments.output, options)
print(f"chip_fill: wrote {arguments.output} in {time.time() - started:.0f} s")
