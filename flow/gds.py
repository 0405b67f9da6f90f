import sys

import klayout.db as db

# IHP layers: drawing on datatype 0, pins on datatype 2.
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
PIN = 2

# The SRAMs' own bit cells carry no shapes of their own.
EMPTY_ALLOWED = ("RM_IHPSG13_1P_BITKIT_",)


def stream(design_path, lefs, cells, map_path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = map_path
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Every macro is left empty here and filled from the cells' own GDS,
    # never from its LEF view. Library cells that the design does not use
    # are dropped again.
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(design_path, options)
    design = layout.top_cell()
    for path in cells:
        layout.read(path)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != design.cell_index():
            cell.prune_cell()
    return layout


def empty_cells(layout, top):
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED):
            empty.append(cell.name)
    return sorted(empty)


# The top cell's pin shapes are copied onto the drawing layer of their
# metal, so that the decks see metal under every pin. The kit's cells stay
# as they are.
def copy_pins(layout, top):
    copied = 0
    for number in METALS.values():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        shapes = top.shapes(pin)
        top.shapes(layout.layer(number, DRAWING)).insert(shapes)
        copied += shapes.size()
    return copied


def main():
    layout = stream(design, lefs.split(), cells.split(), layer_map)  # noqa: F821 (set by -rd)
    top = layout.top_cell()
    empty = empty_cells(layout, top)
    if empty:
        print(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")
        sys.exit(1)
    copied = copy_pins(layout, top)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(out, options)  # noqa: F821 (set by -rd)
    print(f"gds: {top.name}, {len(list(top.each_inst()))} instances, {copied} pin shapes copied, written to {out}")  # noqa: F821


main()
