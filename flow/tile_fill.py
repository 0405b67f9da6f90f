import re
import sys

import klayout.db as db

# LAYERS
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
METAL2 = (10, 0)
METAL2_PIN = (10, 2)
METAL2_FILL = (10, 22)
METAL2_NOFILL = (10, 23)
EDGE_SEAL = (39, 0)
DENSITY_LAYERS = {
    "Activ": [ACTIV, ACTIV_FILL],
    "GatPoly": [GATPOLY, GATPOLY_FILL],
    "Metal2": [METAL2, METAL2_FILL],
}

# TILE
# Each tile is an Activ square crossed by two GatPoly bars, which end 0.18 um
# beyond it (GFil.j), as in the kit's own fill. Widths stay within AFil.a and
# GFil.a, and the step leaves AFil.b and GFil.c between neighbouring tiles.
ACTIV_BOX = (0.18, 0.0, 4.78, 4.8)
GATPOLY_BOXES = [(0.0, 0.4, 4.96, 2.0), (0.0, 2.8, 4.96, 4.4)]
FRONT_STEP = (5.8, 5.4)

# The kit's metal fill leaves Metal2 short of its density, so a second pass,
# after it, puts small Metal2 squares over the whole die, cells included,
# where no Metal2 lies within 0.6 um (M2Fil.b and M2Fil.c ask 0.42) and no
# TRANS within 1.2 um (M2Fil.d asks 1). The SRAMs and the kit's no-fill
# areas stay clear.
METAL2_BOX = (0.0, 0.0, 1.2, 1.2)
METAL2_STEP = (1.7, 1.7)
METAL2_SPACE = 0.6
TRANS = (26, 0)
TRANS_SPACE = 1.2

# Cells that the seal ring and fill steps add are no design cells.
ADDED_CELLS = re.compile(r"^(sealring|rsd_fill_)|_FILL_CELL$")

# Cells keep their own layout: the fill keeps this far from their outlines,
# which covers the fill rules' spaces to Activ, GatPoly, Cont and NWell.
KEEP_OUT = 1.2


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


# Free area: inside the seal ring and outside every cell.
def free_area(layout, top):
    seal = region(layout, top, EDGE_SEAL)
    if seal.is_empty():
        raise SystemExit("tile fill: no seal ring (39/0) in the layout")
    inside = seal.holes().merged()
    outlines = db.Region()
    for instance in top.each_inst():
        if not ADDED_CELLS.search(instance.cell.name):
            outlines.insert(instance.bbox())
    keep = round(KEEP_OUT / layout.dbu)
    return (inside - outlines.sized(keep)).merged()


# Tiles may stand as close as the step allows, and each part of the free
# area gets its own origin, so that narrow strips still take tiles.
def fill(layout, top, free, tile, step):
    area = free.area() * layout.dbu * layout.dbu
    die = top.dbbox()
    print(f"tile fill: {tile.name} in {area / 1e6:.3f} mm2, {100.0 * area / (die.width() * die.height()):.1f}% of the die")
    step_x = db.Vector(round(step[0] / layout.dbu), 0)
    step_y = db.Vector(0, round(step[1] / layout.dbu))
    top.fill_region(free, tile.cell_index(), tile.bbox(), step_x, step_y, None, None, db.Vector(), None)


def densities(layout, top):
    die = top.bbox()
    die_area = die.width() * die.height()
    found = {}
    for name, pairs in DENSITY_LAYERS.items():
        shapes = db.Region()
        for pair in pairs:
            shapes += region(layout, top, pair)
        found[name] = 100.0 * shapes.merged().area() / die_area
    return found


def main(step_name):
    layout = db.Layout()
    layout.read(input_gds)  # noqa: F821 (set by -rd)
    top = layout.top_cell()
    if step_name == "front":
        free = free_area(layout, top)
        shapes = [(ACTIV_FILL, ACTIV_BOX)] + [(GATPOLY_FILL, box) for box in GATPOLY_BOXES]
        fill(layout, top, free, tile_cell(layout, "rsd_fill_front", shapes), FRONT_STEP)
    elif step_name == "metal2":
        metal2 = db.Region()
        for pair in (METAL2, METAL2_PIN, METAL2_FILL):
            metal2 += region(layout, top, pair)
        inside = region(layout, top, EDGE_SEAL).holes().merged()
        free = inside - metal2.sized(round(METAL2_SPACE / layout.dbu))
        free -= region(layout, top, TRANS).sized(round(TRANS_SPACE / layout.dbu))
        free -= region(layout, top, METAL2_NOFILL)
        for instance in top.each_inst():
            if instance.cell.name.startswith("RM_IHPSG13"):
                free -= db.Region(instance.bbox())
        fill(layout, top, free, tile_cell(layout, "rsd_fill_metal2", [(METAL2_FILL, METAL2_BOX)]), METAL2_STEP)
    else:
        sys.exit(f"tile fill: no step {step_name}")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(output_gds, options)  # noqa: F821 (set by -rd)
    for name, density in densities(layout, top).items():
        print(f"tile fill: {name} {density:.1f}% of the die")


if not all(name in globals() for name in ("input_gds", "output_gds", "step")):
    sys.exit("tile fill: give -rd input_gds=... -rd output_gds=... -rd step=front|metal2")
main(step)  # noqa: F821 (set by -rd)
