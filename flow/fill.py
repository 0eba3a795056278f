import multiprocessing
import sys
import time

import klayout.db as db

in_file, def_file, top, out_file = sys.argv[1:5]
workers = int(sys.argv[5]) if len(sys.argv) > 5 else 4

layout = db.Layout()
layout.read(in_file)
design = layout.cell(top)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def box(x0, y0, x1, y1):
    return db.Box(um(x0), um(y0), um(x1), um(y1))


grid = um(0.005)


# FILL AREA
# Fill stays inside the seal ring, 5 um clear of it (Seal.b asks 4.9 um).
seal = None
for instance in design.each_inst():
    if instance.cell.name.startswith("sealring"):
        seal = instance
if seal is None:
    sys.exit("ERROR: the layout has no seal ring")
ring = db.Region(seal.cell.begin_shapes_rec(layer(39, 0))).transformed(seal.cplx_trans).merged()
if ring.is_empty():
    sys.exit("ERROR: the seal ring has no EdgeSeal shape")
inside = db.Region()
for polygon in ring.each():
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
inside = inside.sized(-um(5.0))
die = inside.bbox()

# KEEP-OUTS
# Pads take no fill at all. Macros take none on the layers they use
# themselves. Activ and GatPoly fill stay off every cell and every row, since
# no device shape may be added over a cell.
pads = db.Region()
macros = db.Region()
cells = db.Region()
for instance in design.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.startswith("sealring"):
        continue
    outline = instance.bbox()
    cells.insert(outline)
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "bondpad", "bond_bridge")) or name == "sg13g2_Corner":
        pads.insert(outline)
    elif name.startswith("RM_IHPSG13_"):
        macros.insert(outline)
pads.merge()
macros.merge()
cells.merge()

# The search for drawn shapes skips pads, bond pads, their bridges and macros, so the pad
# keep-out grows by the widest fill space (3.1 um on the top metals) and the
# macro keep-outs below by the space of their layer.
pads.size(um(3.1))
kept_out_cells = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Filler*", "sg13g2_Corner", "bondpad*", "bond_bridge*"]

# ROWS
# Rows count as cells, so that a gap that the filler cells leave open never
# takes device fill. The row height is that of CoreSite.
rows = db.Region()
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            def_units = int(words[3])
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            scale = 1.0 / def_units / dbu
            rows.insert(db.Box(int(x * scale), int(y * scale), int((x + count * step) * scale),
                               int(y * scale) + um(3.78)))
        elif words[0] == "COMPONENTS":
            break
rows.merge()
if rows.is_empty():
    sys.exit("ERROR: the DEF has no rows")

# PATTERNS
# Each pattern is one fill cell placed on a lattice. The lattice pitch is the
# shape plus the fill-to-fill space, and the shapes sit in the middle of the
# pitch, so a cell needs half the space around it inside the fill area.
# Activ and GatPoly share one cell: the poly bar crosses the Activ square with
# an end cap of 0.2 um (GFil.j asks 0.18), and the 1.24 um between squares
# leaves 0.84 um between bar ends (GFil.c asks 0.8).
patterns = [
    # name, shapes (layer, box in the pitch), pitch x and y, space to drawn shapes
    ("Activ", [((1, 22), (0.62, 0.62, 4.62, 4.62)), ((5, 22), (1.92, 0.42, 3.32, 4.82))], 5.24, 5.24, 1.2),
    ("Metal1", [((8, 22), (0.25, 0.25, 3.25, 3.25))], 3.5, 3.5, 0.6),
    ("Metal2", [((10, 22), (0.35, 0.35, 3.65, 3.65))], 4.0, 4.0, 0.7),
    ("Metal3", [((30, 22), (0.75, 0.75, 3.25, 3.25))], 4.0, 4.0, 0.95),
    ("Metal4", [((50, 22), (0.75, 0.75, 3.25, 3.25))], 4.0, 4.0, 0.95),
    ("Metal5", [((67, 22), (0.75, 0.75, 3.25, 3.25))], 4.0, 4.0, 0.95),
    ("TopMetal1", [((126, 22), (1.55, 1.55, 6.55, 11.55))], 8.1, 13.1, 3.1),
    ("TopMetal2", [((134, 22), (1.55, 1.55, 6.55, 11.55))], 8.1, 13.1, 3.1),
]

# Metal1 fill finds little room in the rows, so its lattice outside them is
# dense (73%) to reach the 35% global minimum (M1.j), and so is Metal2's
# (68%), since the logic strips' wiring leaves little room for Metal2 fill.
# Metal3 to Metal5 take a sparser lattice (39%), so that their wiring still
# fits under the 60% global limit (Mn.k). Between the wires, where the main lattice
# does not fit, bars of the smallest fill width along the layer's routing
# direction and then squares fill down to 0.5 um from drawn metal (MFil.c
# asks 0.42), which the 800 um windows of the logic strips need (MnFil.h).
small_patterns = {
    # name: width, bar length, margin in the footprint, space to drawn shapes, bars upright
    "Metal1": (1.0, 4.0, 0.3, 0.5, False),
    "Metal2": (1.0, 4.0, 0.3, 0.5, True),
    "Metal3": (1.0, 4.0, 0.3, 0.5, False),
    "Metal4": (1.0, 4.0, 0.3, 0.5, True),
    "Metal5": (1.0, 4.0, 0.3, 0.5, False),
}
fill_to_metal = 0.42

# Gaps that neither the lattice nor the bars take are filled with their own
# outline on the layers named here: each gap piece is drawn in by the fill
# space, opened to the smallest fill width and kept only where it holds the
# fill space to every other piece. In r44 the east strip's 800 um windows
# held Metal2 at 23.3 to 23.6% (16.1% wiring, 7.2% fill; M2Fil.h asks 25%),
# while 18.5% of a window lay free in pieces at least 1 um wide.
gap_layers = {"Metal2"}
fill_space = 0.42
fill_width = 1.0
# A gap piece drawn to its gap's outline can be wider than the kit allows
# fill to be (M2Fil.a2, 5.0 um): sign-off's drc found 30,715 such pieces in
# r52's GDS. The free area is cut by a lattice of lines of the fill space at
# this pitch, fixed to the die, before the pieces are opened to the fill
# width, so that no piece spans more than the pitch less that space
# (4.98 um). Cut after the opening at a 4.5 um pitch, the east strip's
# 800 um windows fell to 24.3 to 25.3% of Metal2 (M2Fil.h asks 25%); cut
# before it, they hold 27.9 to 30.7% (29.2 to 33.0% uncut), on r52's stream.
gap_cut_pitch = 5.4

# Drawn layers that each fill must keep its space from. Every drawn device
# shape lies in a cell or in the seal ring, so the keep-outs alone space the
# Activ and GatPoly fill.
drawn = {
    "Activ": [],
    "Metal1": [(8, 0), (8, 2)],
    "Metal2": [(10, 0), (10, 2)],
    "Metal3": [(30, 0), (30, 2)],
    "Metal4": [(50, 0), (50, 2)],
    "Metal5": [(67, 0), (67, 2)],
    "TopMetal1": [(126, 0), (126, 2)],
    "TopMetal2": [(134, 0), (134, 2)],
}
nofill = {
    "Activ": [(1, 23), (5, 23)],
    "Metal1": [(8, 23), (160, 0)],
    "Metal2": [(10, 23), (160, 0)],
    "Metal3": [(30, 23), (160, 0)],
    "Metal4": [(50, 23), (160, 0)],
    "Metal5": [(67, 23), (160, 0)],
    "TopMetal1": [(126, 23), (160, 0)],
    "TopMetal2": [(134, 23), (160, 0)],
}
keepout = {
    "Activ": cells.sized(um(1.2)) + rows + pads,
    "Metal1": macros.sized(um(0.6)) + pads,
    "Metal2": macros.sized(um(1.0)) + pads,
    "Metal3": macros.sized(um(1.0)) + pads,
    "Metal4": macros.sized(um(1.0)) + pads,
    "Metal5": pads,
    "TopMetal1": pads,
    "TopMetal2": pads,
}

# TILES
# Tiles are whole multiples of the pitch from one origin, so that every
# lattice site falls into exactly one tile. Workers fill a scratch cell each
# and hand back the placed arrays.
tile_size = 400.0


def fill_tile(job):
    name, tile = job
    _, shapes, pitch_x, pitch_y, space = pattern_of[name]
    area = allowed[name] & db.Region(tile)
    if area.is_empty():
        return [], []

    # Slivers narrower than the smallest fill are dropped before the search.
    cell, footprint, small_cells = fill_cells[name]
    smallest = small_cells[-1][1] if small_cells else footprint
    opening = min(smallest.width(), smallest.height()) // 2 - 1
    if name in gap_layers:
        opening = um(fill_width / 2 + small_patterns[name][2]) - 1
    area = area.sized(-opening).sized(opening) & area
    if area.is_empty():
        return [], []

    # Shapes are searched only around the free area, and sized one by one
    # without merging, which is much faster among the cells' Metal1. The
    # search skips macros and pads, whose keep-outs hold the space already.
    near = db.Region()
    near.merged_semantics = False
    searches = [area.bbox()] if area.count() > 50 else [polygon.bbox() for polygon in area.each()]
    for search in searches:
        search = search.enlarged(um(space + 1.0), um(space + 1.0))
        for index in near_layers[name]:
            shapes = design.begin_shapes_rec_overlapping(index, search)
            for pattern in kept_out_cells:
                shapes.unselect_cells(pattern)
            near.insert(shapes)
    if name in small_patterns:
        small_area = area - near.sized(um(small_patterns[name][3] - small_patterns[name][2]))
    else:
        small_area = db.Region()
    area -= near.sized(um(space) - half_space[name])
    if area.is_empty() and small_area.is_empty():
        return [], []

    # The area is cut into bands one lattice row high. A polygon with many
    # holes fills very slowly, and each band holds only simple pieces.
    scratch = layout.create_cell("SCRATCH")
    band_height = um(pitch_y)
    left = db.Region()
    y = tile.bottom
    while y < tile.top:
        band = area & db.Region(db.Box(tile.left, y, tile.right, y + band_height))
        y += band_height
        if band.is_empty():
            continue
        scratch.fill_region(band, cell, footprint, db.Vector(um(pitch_x), 0), db.Vector(0, band_height), origin,
                            left, db.Vector(0, 0), left)

    # Bars and then squares go into what the lattice left, pieces that took
    # no lattice cell at all included, and into the margin between the
    # lattice's space and their own. The pieces are merged again across the
    # band edges, which would otherwise cut the gaps between wires short.
    # Each piece gets a lattice of its own from its lower left corner, which
    # fits far more fill into narrow gaps than one lattice for all. The pieces
    # are first drawn in to the manufacturing grid, so that all fill lands on
    # it.
    left = (left + (small_area - area)).merged()
    for small_cell, small_footprint in small_cells:
        if left.is_empty():
            break
        pieces = left.sized(-grid).snapped(grid, grid)
        left = db.Region()
        scratch.fill_region(pieces, small_cell, small_footprint, db.Vector(small_footprint.width(), 0),
                            db.Vector(0, small_footprint.height()), None, left, db.Vector(0, 0), left)
        left.merge()
    # Gap pieces: what is left ends the small fill's margin from every placed
    # fill shape, and its space less that margin from drawn metal. Drawn in by
    # the margin once more, a piece keeps twice the margin from fill (0.6 um
    # against 0.42) and the small fill's space from metal (0.5 um), and half
    # the fill space from the tile's edge, where the next tile's pieces may
    # stand.
    gaps = []
    if name in gap_layers and not left.is_empty():
        margin = small_patterns[name][2]
        inner = db.Region(tile.enlarged(-um(fill_space / 2), -um(fill_space / 2)))
        pieces = (left.sized(-um(margin)) & inner).merged()
        pitch = um(gap_cut_pitch)
        cut = um(fill_space)
        lines = db.Region()
        frame = pieces.bbox()
        x = frame.left // pitch * pitch
        while x <= frame.right:
            lines.insert(db.Box(x, frame.bottom - pitch, x + cut, frame.top + pitch))
            x += pitch
        y = frame.bottom // pitch * pitch
        while y <= frame.top:
            lines.insert(db.Box(frame.left - pitch, y, frame.right + pitch, y + cut))
            y += pitch
        pieces = (pieces - lines).merged()
        half_width = um(fill_width / 2)
        pieces = (pieces.sized(-half_width).sized(half_width) & pieces).merged()
        pieces = pieces.snapped(grid, grid)
        narrow = pieces.width_check(um(fill_width)).polygons()
        close = pieces.space_check(um(fill_space)).polygons()
        pieces -= pieces.interacting(narrow + close)
        gaps = [str(polygon) for polygon in pieces.each()]
    placed = []
    for instance in scratch.each_inst():
        array = instance.cell_inst
        displacement = array.trans.disp
        if array.is_regular_array():
            placed.append((array.cell_index, displacement.x, displacement.y, array.a.x, array.a.y,
                           array.b.x, array.b.y, array.na, array.nb))
        else:
            placed.append((array.cell_index, displacement.x, displacement.y, 0, 0, 0, 0, 1, 1))
    layout.delete_cell(scratch.cell_index())
    return placed, gaps


pattern_of = {pattern[0]: pattern for pattern in patterns}
origin = db.Point(die.left, die.bottom)
fill_cells = {}
half_space = {}
allowed = {}
near_layers = {}
jobs = []
for name, shapes, pitch_x, pitch_y, space in patterns:
    cell = layout.create_cell(f"FILL_{name}")
    for (number, datatype), (x0, y0, x1, y1) in shapes:
        cell.shapes(layer(number, datatype)).insert(box(x0, y0, x1, y1))
    small_cells = []
    if name in small_patterns:
        width, length, margin, small_space, upright = small_patterns[name]
    if name in small_patterns and name not in gap_layers:
        number, datatype = shapes[0][0]
        for kind, (size_x, size_y) in (("bar", (width, length) if upright else (length, width)),
                                       ("small", (width, width))):
            small = layout.create_cell(f"FILL_{name}_{kind}")
            small.shapes(layer(number, datatype)).insert(box(margin, margin, margin + size_x, margin + size_y))
            small_cells.append((small.cell_index(), box(0, 0, size_x + 2 * margin, size_y + 2 * margin)))
    fill_cells[name] = (cell.cell_index(), box(0, 0, pitch_x, pitch_y), small_cells)
    half_space[name] = um(min(min(x0, y0, pitch_x - x1, pitch_y - y1) for _, (x0, y0, x1, y1) in shapes))
    if small_cells and (small_space < fill_to_metal or 2 * margin < fill_to_metal
                        or margin + half_space[name] * dbu < fill_to_metal):
        sys.exit(f"ERROR: {name} bars and squares would come closer than {fill_to_metal} um to metal")
    allowed[name] = inside - keepout[name]
    indexes = [layout.find_layer(*pair) for pair in drawn[name] + nofill[name]]
    near_layers[name] = [index for index in indexes if index is not None]

    step_x = um(pitch_x * max(1, round(tile_size / pitch_x)))
    step_y = um(pitch_y * max(1, round(tile_size / pitch_y)))
    y = die.bottom
    while y < die.top:
        x = die.left
        while x < die.right:
            jobs.append((name, db.Box(x, y, x + step_x, y + step_y)))
            x += step_x
        y += step_y

gap_cells = {}
for name in gap_layers:
    gap_cells[name] = layout.create_cell(f"FILL_{name}_gaps")
    design.insert(db.CellInstArray(gap_cells[name].cell_index(), db.Trans()))

started = time.time()
counts = {}
current = None
with multiprocessing.get_context("fork").Pool(workers) as pool:
    for (name, _), (placed, gaps) in zip(jobs, pool.imap(fill_tile, jobs, chunksize=4)):
        if gaps:
            number, datatype = pattern_of[name][1][0][0]
            shapes = gap_cells[name].shapes(layer(number, datatype))
            for text in gaps:
                shapes.insert(db.Polygon.from_s(text))
            counts[name + " gaps"] = counts.get(name + " gaps", 0) + len(gaps)
        if name != current:
            print(f"{time.time() - started:6.1f} s: {name}", flush=True)
            current = name
        for cell_index, x, y, ax, ay, bx, by, na, nb in placed:
            if na * nb == 1:
                design.insert(db.CellInstArray(cell_index, db.Trans(db.Vector(x, y))))
            else:
                design.insert(db.CellInstArray(cell_index, db.Trans(db.Vector(x, y)), db.Vector(ax, ay),
                                               db.Vector(bx, by), na, nb))
            counts[name] = counts.get(name, 0) + na * nb
for name, count in counts.items():
    print(f"fill {name}: {count} cells")
print(f"fill took {time.time() - started:.1f} s")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)
print(f"wrote {out_file}")
