import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay


USAGE = """usage:
  spare_cost.py picture OUT DEF_A DEF_B PNG
  spare_cost.py sram SRAM_TSV_A SRAM_TSV_B
  spare_cost.py buffers BUFFER_TSV_A BUFFER_TSV_B"""


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def def_outline(path):
    """Die area and the SRAMs' placements (um) from a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    srams = []
    for x, y in re.findall(r"RM_IHPSG13_1P_256x32_c2_bm_bist \+ FIXED \( (\d+) (\d+) \)", text):
        srams.append((int(x) / units, int(y) / units))
    if not srams:
        raise SystemExit(f"no SRAM in {path}")
    return die, srams


# SRAM size from doc/floorplan.rst (416.64 x 118.78 um).
SRAM_SIZE = (416.64, 118.78)

LAYERS = {
    "die": (1, 0x808080, False),
    "sram": (2, 0xb0b0b0, True),
    "logic": (3, 0x3070d0, True),
    "register": (4, 0x10308a, True),
    "spare": (5, 0xe02020, True),
    "box": (6, 0x20a020, False),
    "label": (7, 0x000000, False),
}


def picture(out_dir, def_a, def_b, png):
    out = Path(out_dir)
    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("spare_cost")
    index = {name: layout.layer(number, 0) for name, (number, _, _) in LAYERS.items()}

    def box(name, x0, y0, x1, y1, dx):
        top.shapes(index[name]).insert(kdb.DBox(x0 + dx, y0, x1 + dx, y1))

    panels = [("r41", def_a, "r41, release 1.3"), ("r44", def_b, "r44, release 1.4 (clusters red)")]
    offset = 0.0
    for run, def_file, title in panels:
        die, srams = def_outline(def_file)
        x0, y0, x1, y1 = die
        for edge in ((x0, y0, x1, y0 + 4), (x0, y1 - 4, x1, y1), (x0, y0, x0 + 4, y1), (x1 - 4, y0, x1, y1)):
            box("die", *edge, offset)
        for sx, sy in srams:
            box("sram", sx, sy, sx + SRAM_SIZE[0], sy + SRAM_SIZE[1], offset)
        cells = read_tsv(out / f"{run}.placed.unit.tsv")
        xs = [float(c["x"]) for c in cells]
        ys = [float(c["y"]) for c in cells]
        for cell in cells:
            x, y = float(cell["x"]), float(cell["y"])
            box("register" if cell["kind"] == "register" else "logic", x - 2.5, y - 2.5, x + 2.5, y + 2.5, offset)
        xs.sort()
        ys.sort()
        low, high = int(0.05 * (len(xs) - 1)), int(0.95 * (len(xs) - 1))
        bx0, bx1, by0, by1 = xs[low], xs[high], ys[low], ys[high]
        for edge in ((bx0, by0, bx1, by0 + 5), (bx0, by1 - 5, bx1, by1), (bx0, by0, bx0 + 5, by1), (bx1 - 5, by0, bx1, by1)):
            box("box", *edge, offset)
        spares = out / f"{run}.placed.spares.tsv"
        for spare in read_tsv(spares):
            sx0, sy0, sx1, sy1 = (float(spare[k]) for k in ("x0", "y0", "x1", "y1"))
            # Each cluster is one row 3.78 um high, drawn 8 times as tall to show.
            middle = (sy0 + sy1) / 2
            box("spare", sx0, middle - 15, sx1, middle + 15, offset)
        text = kdb.DText(title, kdb.DTrans(offset + x0 + 20, y1 + 40))
        top.shapes(index["label"]).insert(text)
        offset += (x1 - x0) + 200

    gds = out / "spare_cost_picture.gds"
    layout.write(str(gds))
    view = klay.LayoutView()
    view.load_layout(str(gds), True)
    for name, (number, colour, filled) in LAYERS.items():
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "60")
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1000, 700)


def sram_table(path_a, path_b):
    for path in (path_a, path_b):
        rows = read_tsv(path)
        classes = defaultdict(list)
        for row in rows:
            classes[row["class"]].append(row)
        print(path)
        print(f"{'class':10} {'pins':>5} {'worst':>7} {'median':>7} {'<0.1':>5} {'check':>6} {'arrival':>7} "
              f"{'capture':>7} {'launch':>7} {'c2q':>6} {'cells':>6} {'wires':>6} {'hold':>6} {'dist':>6} {'to_cl':>6}")
        for name in sorted(classes):
            group = classes[name]

            def median(key):
                return statistics.median(float(r[key]) for r in group)
            slacks = [float(r["slack"]) for r in group]
            near = [float(r["cluster_to_start"]) for r in group if r["cluster_to_start"] not in ("-", "")]
            print(f"{name:10} {len(group):5d} {min(slacks):7.3f} {statistics.median(slacks):7.3f} "
                  f"{sum(s < 0.1 for s in slacks):5d} {median('check'):6.3f} {median('arrival'):7.3f} "
                  f"{median('capture'):7.3f} {median('launch'):7.3f} {median('clock_to_q'):6.3f} "
                  f"{median('cells'):6.3f} {median('wires'):6.3f} {median('hold_cells'):6.3f} "
                  f"{median('distance'):6.1f} {statistics.median(near) if near else float('nan'):6.1f}")


def buffer_table(path_a, path_b):
    for path in (path_a, path_b):
        rows = read_tsv(path)
        counts = Counter(r["classes"] for r in rows)
        print(path, len(rows), dict(sorted(counts.items())))


def main(argv):
    if len(argv) == 5 and argv[0] == "picture":
        picture(*argv[1:])
    elif len(argv) == 3 and argv[0] == "sram":
        sram_table(*argv[1:])
    elif len(argv) == 3 and argv[0] == "buffers":
        buffer_table(*argv[1:])
    else:
        raise SystemExit(USAGE)


if __name__ == "__main__":
    main(sys.argv[1:])
