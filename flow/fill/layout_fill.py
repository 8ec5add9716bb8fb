import math
import sys

import klayout.db as db

FILL_DATATYPE = 22
BOUNDARY = (189, 0)
DIE_MARKER = (189, 4)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0)]
TRANS = (26, 0)
TOP_METAL1 = 126

# sizes and spaces in um, from the kit's rules for fillers (SG13G2 layout rules, sections 5.6, 5.9
# and 5.23); the space to the cells' own front end is the largest of AFil.c, AFil.d, GFil.d and GFil.e
ACTIV = {"layer": 1, "smallest": 1.0, "largest": 5.0, "space": 1.0}
GATPOLY = {"layer": 5, "smallest": 0.7, "largest": 5.0, "space": 0.8}
TOPMETAL1 = {"layer": TOP_METAL1, "smallest": 5.0, "largest": 10.0, "space": 3.0}
FRONT_END_SPACE = 1.1
GATPOLY_TO_ACTIV = 1.1
TOPMETAL1_TO_METAL = 3.0
TOPMETAL1_TO_TRANS = 4.9
GRID = 0.005


def fail(message):
    print(f"layout fill: {message}")
    sys.exit(2)


def parameter(name):
    value = globals().get(name)
    if value is None:
        fail(f"no -rd {name}=...")
    return value


layout = db.Layout()
layout.read(parameter("input"))
dbu = layout.dbu
grid = round(GRID / dbu)


def units(value):
    return round(value / dbu)


def snap_up(value):
    return -(-value // grid) * grid


def snap_down(value):
    return value // grid * grid


tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell, found {len(tops)}")
top = tops[0]


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# the outline: the die box that the flow marks in the top cell, less the north-east quarter
marker = layout.find_layer(*DIE_MARKER)
boxes = [shape.bbox() for shape in top.shapes(marker).each()] if marker is not None else []
if len(boxes) != 1:
    fail(f"expected one die box on {DIE_MARKER[0]}/{DIE_MARKER[1]} in {top.name}, found {len(boxes)}")
die = boxes[0]
notch = db.Box(die.center().x, die.center().y, die.right, die.top)
outline = db.Region(die) - db.Region(notch)
inner = outline.sized(-units(float(parameter("edge"))))

# macro footprints with their keep-out, and every cell that carries front-end layers
macro_name = parameter("macro")
front_end_indexes = [index for index in (layout.find_layer(*spec) for spec in FRONT_END) if index is not None]
with_front_end = {}
macros = db.Region()
cells = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name == macro_name:
        macros.insert(instance.bbox())
        continue
    if cell.cell_index() not in with_front_end:
        with_front_end[cell.cell_index()] = any(not cell.bbox(index).empty() for index in front_end_indexes)
    if with_front_end[cell.cell_index()]:
        cells.insert(instance.bbox())
if macros.is_empty():
    fail(f"no instance of {macro_name} in {top.name}")
macro_zone = macros.sized(units(float(parameter("keepout"))))
print(f"layout fill: die {die.to_dtype(dbu)}, {macros.count()} macros, {cells.count()} cells with front-end layers")


def spread(start, extent, smallest, largest, space):
    """Positions and size of as many tiles as fit along one side, the largest size first."""
    first = snap_up(start)
    extent = snap_down(extent - (first - start))
    start = first
    count = math.ceil((extent + space) / (largest + space))
    while count > 0:
        size = snap_down((extent - (count - 1) * space) // count)
        if size >= smallest:
            return [start + step * (size + space) for step in range(count)], min(size, largest)
        count -= 1
    return [], 0


def tile(free, rule, slabs):
    """Tiles of the rule's sizes in the free region, each piece filled on its own."""
    smallest, largest, space = units(rule["smallest"]), units(rule["largest"]), units(rule["space"])
    placed = db.Region()
    for _ in range(2):
        # pieces meet along the slab cuts; a band of one space along each cut keeps their tiles apart
        pieces = free.decompose_trapezoids_to_region(slabs)
        pieces.merged_semantics = False
        cuts = pieces.edges().inside_part(free)
        half = -(-space // 2)
        free_cut = free - cuts.extended(0, 0, half, half, False)
        tiles = db.Region()
        for piece in free_cut.each():
            box = piece.bbox()
            xs, width = spread(box.left, box.width(), smallest, largest, space)
            ys, height = spread(box.bottom, box.height(), smallest, largest, space)
            candidates = db.Region()
            for x in xs:
                for y in ys:
                    candidates.insert(db.Box(x, y, x + width, y + height))
            if not piece.is_box():
                candidates = candidates.inside(db.Region(piece))
            tiles += candidates
        if tiles.is_empty():
            break
        placed += tiles
        free = free - tiles.sized(space)
    return placed


# front end: off every cell by its spacing; Activ takes the room that holds its largest tile, since
# the block needs it for density, and GatPoly what is left
front_end = db.Region()
for spec in FRONT_END:
    index = layout.find_layer(*spec)
    if index is not None:
        front_end += db.Region(top.shapes(index))
blocked = (cells + front_end).sized(units(FRONT_END_SPACE))
free_front_end = inner - macro_zone - blocked
half_tile = units(ACTIV["largest"]) // 2 - 1
wide = free_front_end.sized(-half_tile).sized(half_tile) & free_front_end
activ_fill = tile(wide, ACTIV, db.Polygon.TD_htrapezoids)
free_gatpoly = free_front_end - activ_fill.sized(units(GATPOLY_TO_ACTIV))
gatpoly_fill = tile(free_gatpoly, GATPOLY, db.Polygon.TD_htrapezoids)

# TopMetal1: clear of the straps, pins and any other TopMetal1 shape; the straps run north-south
top_metal = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == TOP_METAL1:
        top_metal += db.Region(top.begin_shapes_rec(index))
free_top_metal = (inner - macro_zone - top_metal.sized(units(TOPMETAL1_TO_METAL))
                  - flat(*TRANS).sized(units(TOPMETAL1_TO_TRANS)))
top_metal_fill = tile(free_top_metal, TOPMETAL1, db.Polygon.TD_vtrapezoids)

# into the top cell, with the L on the boundary layer
area = outline.area() * dbu * dbu
print(f"layout fill: L {area:.0f} um2, edge {parameter('edge')} um, macro keep-out {parameter('keepout')} um")
print(f"{'layer':10s} {'shapes':>8s} {'area_um2':>11s} {'of_L_pct':>8s}")
for name, rule, fill in (("Activ", ACTIV, activ_fill), ("GatPoly", GATPOLY, gatpoly_fill),
                         ("TopMetal1", TOPMETAL1, top_metal_fill)):
    target = top.shapes(layer(rule["layer"], FILL_DATATYPE))
    for polygon in fill.each():
        target.insert(polygon.bbox() if polygon.is_box() else polygon)
    fill_area = fill.area() * dbu * dbu
    print(f"{name:10s} {fill.count():8d} {fill_area:11.1f} {100 * fill_area / area:8.2f}")
boundary = top.shapes(layer(*BOUNDARY))
boundary.clear()
for polygon in outline.each():
    boundary.insert(polygon)

options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(parameter("output"), options)
print(f"layout fill: wrote {parameter('output')}")
