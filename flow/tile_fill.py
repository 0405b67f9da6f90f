import re
import sys

import klayout.db as db

# LAYERS
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
TILED_METALS = (("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))
DENSITY_LAYERS = {
    "Activ": [ACTIV, ACTIV_FILL],
    "GatPoly": [GATPOLY, GATPOLY_FILL],
    **{name: [(number, 0), (number, 22)] for name, number in TILED_METALS},
}

# TILE
# Each tile is an Activ square crossed by two GatPoly bars, which end 0.18 um
# beyond it (GFil.j), as in the kit's own fill. Widths stay within AFil.a and
# GFil.a, and the step leaves AFil.b and GFil.c between neighbouring tiles.
ACTIV_BOX = (0.18, 0.0, 4.78, 4.8)
GATPOLY_BOXES = [(0.0, 0.4, 4.96, 2.0), (0.0, 2.8, 4.96, 4.4)]
FRONT_STEP = (5.8, 5.4)
FRONT_SPACE = (0.84, 0.6)

# METAL TILES
# The kit's metal fill leaves Metal2 short of its global density and Metal3
# to Metal5 short in the 800 um windows over the core, because the routing
# leaves gaps too narrow for its squares. These layers are tiled before the
# kit's pass. Open areas take 3 um squares at a wide step, which keeps the
# windows over the pad ring under their maximum, and the gaps between wires
# take 1 um squares (MnFil.a1) 0.45 um apart (MnFil.b asks 0.42). Every
# square keeps 0.45 um from drawn metal (MnFil.c asks 0.42) and 1.2 um from
# TRANS (MnFil.d asks 1). The SRAMs and the kit's no-fill areas stay clear.
METAL_TILES = {
    name: {"drawn": [(number, 0), (number, 2)], "fill": (number, 22), "keep_out": [(number, 23), (number, 24), (160, 0)]}
    for name, number in TILED_METALS
}
METAL_BIG = (3.0, 4.5)
METAL_SMALL = (1.0, 1.45)
METAL_SPACE = 0.45
TRANS = (26, 0)
TRANS_SPACE = 1.2

# Cells that the seal ring and fill steps add are no design cells.
ADDED_CELLS = re.compile(r"^(sealring|rsd_fill_)|_FILL_CELL$")

# Cells keep their own layout: the fill keeps this far from their outlines,
# which covers the fill rules' spaces to Activ, GatPoly, Cont and NWell.
KEEP_OUT = 1.2
DRAWING_GRID = 0.005

# The seal ring's own Activ and GatPoly reach past its EdgeSeal boundary.
SEAL_SPACE = 3.0


# KLayout ends with status 0 on SystemExit with a message, so every failure
# prints its message and exits with status 1.
def fail(message):
    print(f"tile fill: {message}", file=sys.stderr)
    sys.exit(1)


def layer(layout, pair):
    return layout.layer(pair[0], pair[1])


def region(layout, top, pair):
    index = layout.find_layer(pair[0], pair[1])
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def micron_box(layout, box):
    return db.Box(*[round(value / layout.dbu) for value in box])


def tile_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for pair, box in shapes:
        cell.shapes(layer(layout, pair)).insert(micron_box(layout, box))
    return cell


# Free area: inside the seal ring and outside every cell, clear of both.
def free_area(layout, top):
    seal = region(layout, top, EDGE_SEAL)
    if seal.is_empty():
        fail("no seal ring (39/0) in the layout")
    keep = round(KEEP_OUT / layout.dbu)
    inside = seal.holes().merged().sized(-round(SEAL_SPACE / layout.dbu))
    outlines = db.Region()
    for instance in top.each_inst():
        if not ADDED_CELLS.search(instance.cell.name):
            outlines.insert(instance.bbox())
    return (inside - outlines.sized(keep)).merged()


# Each tile claims a footprint of half the given space around it, so that
# tiles which the fill places from different origins, in separate parts of
# the free area or in a second pass, still keep that space. Each part of the
# free area gets its own origin, so that narrow strips still take tiles.
# What the tiles leave is returned.
def fill(layout, top, free, tile, step, space):
    area = free.area() * layout.dbu * layout.dbu
    die = top.dbbox()
    print(f"tile fill: {tile.name} in {area / 1e6:.3f} mm2, {100.0 * area / (die.width() * die.height()):.1f}% of the die")
    half_x, half_y = (round(value / 2 / layout.dbu) for value in space)
    footprint = tile.bbox().enlarged(db.Vector(half_x, half_y))
    step_x, step_y = (round(value / layout.dbu) for value in step)
    left = db.Region()
    top.fill_region(free.sized(half_x, half_y), tile.cell_index(), footprint, db.Vector(step_x, 0), db.Vector(0, step_y),
                    None, left, db.Vector(), None)
    snap(layout, top, tile)
    return left.sized(-half_x, -half_y)


# The fill places each part's tiles from an origin of its own, which need not
# lie on the 5 nm drawing grid. Each tile moves to the nearest grid point, by
# at most 2.5 nm, which the spaces above leave room for.
def snap(layout, top, tile):
    grid = round(DRAWING_GRID / layout.dbu)
    for instance in top.each_inst():
        if instance.cell_index != tile.cell_index():
            continue
        offset = instance.trans.disp
        move = db.Vector(grid * round(offset.x / grid) - offset.x, grid * round(offset.y / grid) - offset.y)
        if move != db.Vector():
            instance.transform(db.Trans(move))


def square(size):
    return (0.0, 0.0, size, size)


def metal_tiles(layout, top, name, layers):
    drawn = db.Region()
    for pair in layers["drawn"] + [layers["fill"]]:
        drawn += region(layout, top, pair)
    free = region(layout, top, EDGE_SEAL).holes().merged()
    free -= drawn.sized(round(METAL_SPACE / layout.dbu))
    free -= region(layout, top, TRANS).sized(round(TRANS_SPACE / layout.dbu))
    for pair in layers["keep_out"]:
        free -= region(layout, top, pair)
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            free -= db.Region(instance.bbox())
    big = tile_cell(layout, f"rsd_fill_{name.lower()}_big", [(layers["fill"], square(METAL_BIG[0]))])
    left = fill(layout, top, free, big, (METAL_BIG[1], METAL_BIG[1]), (METAL_SPACE, METAL_SPACE))
    small = tile_cell(layout, f"rsd_fill_{name.lower()}_small", [(layers["fill"], square(METAL_SMALL[0]))])
    fill(layout, top, left, small, (METAL_SMALL[1], METAL_SMALL[1]), (METAL_SPACE, METAL_SPACE))


# The seal ring's boundary must be the die outline.
def check_seal(layout, top, size):
    ring = region(layout, top, EDGE_SEAL_BOUNDARY).bbox()
    width, height = (round(float(value) / layout.dbu) for value in size.split())
    if ring != db.Box(0, 0, width, height):
        fail(f"the seal ring's boundary is {ring.to_dtype(layout.dbu)}, the die (0,0;{width * layout.dbu:g},{height * layout.dbu:g})")


def densities(layout, top, names):
    die = top.bbox()
    die_area = die.width() * die.height()
    found = {}
    for name in names:
        shapes = db.Region()
        for pair in DENSITY_LAYERS[name]:
            shapes += region(layout, top, pair)
        found[name] = 100.0 * shapes.merged().area() / die_area
    return found


def main(step_name):
    layout = db.Layout()
    layout.read(input_gds)  # noqa: F821 (set by -rd)
    top = layout.top_cell()
    check_seal(layout, top, die)  # noqa: F821 (set by -rd)
    if step_name == "front":
        free = free_area(layout, top)
        shapes = [(ACTIV_FILL, ACTIV_BOX)] + [(GATPOLY_FILL, box) for box in GATPOLY_BOXES]
        fill(layout, top, free, tile_cell(layout, "rsd_fill_front", shapes), FRONT_STEP, FRONT_SPACE)
        names = ["Activ", "GatPoly"]
    elif step_name == "metal":
        for name, layers in METAL_TILES.items():
            metal_tiles(layout, top, name, layers)
        names = list(METAL_TILES)
    else:
        fail(f"no step {step_name}")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(output_gds, options)  # noqa: F821 (set by -rd)
    for name, density in densities(layout, top, names).items():
        print(f"tile fill: {name} {density:.1f}% of the die")


if not all(name in globals() for name in ("input_gds", "output_gds", "step", "die")):
    fail("give -rd input_gds=... -rd output_gds=... -rd step=front|metal -rd die='WIDTH HEIGHT'")
main(step)  # noqa: F821 (set by -rd)
