#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# ROUTING LAYERS
# Metal and via layers by GDS number, from the kit's stream map: their names
# start with Metal, Via, TopMetal or TopVia. Every other layer is a base
# layer.
ROUTING_NAME = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)$")


def routing_layers(map_path):
    numbers = {}
    for line in open(map_path):
        words = line.split()
        if len(words) >= 4 and not line.startswith("#") and ROUTING_NAME.match(words[0]):
            numbers[int(words[2])] = words[0]
    if not numbers:
        raise SystemExit(f"{map_path}: no metal or via layer found")
    return numbers


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


# SIGNATURES
# A cell's signature on a layer covers its own shapes and, for every
# instance, the child's signature and the placement. Equal signatures of the
# top cells mean equal geometry on that layer; the two layouts come from one
# flow, so equal geometry also has equal hierarchy. Flat booleans of the whole
# die took 13 minutes for one pair.
# A placement without the child's cell index, which differs between two
# files that hold their cells in another order.
def placement(inst):
    array = inst.cell_inst
    return f"{array.cplx_trans} {array.na} {array.nb} {array.a} {array.b}"


class Signatures:
    def __init__(self, layout):
        self.layout = layout
        self.memo = {}
        self.instances = {}

    def children(self, cell):
        if cell.cell_index() not in self.instances:
            self.instances[cell.cell_index()] = [(inst.cell_index, placement(inst)) for inst in cell.each_inst()]
        return self.instances[cell.cell_index()]

    def own(self, cell, index):
        return sorted(str(shape) for shape in cell.shapes(index).each())

    def of(self, cell, index):
        key = (cell.cell_index(), index)
        if key not in self.memo:
            parts = [hash(tuple(self.own(cell, index)))]
            kids = []
            for child, placement in self.children(cell):
                signature = self.of(self.layout.cell(child), index)
                if signature is not None:
                    kids.append((signature, placement))
            if not kids and not cell.shapes(index).size():
                self.memo[key] = None
            else:
                self.memo[key] = hash((parts[0], tuple(sorted(kids))))
        return self.memo[key]


# Where two top cells differ on a layer: the first own shape or placement
# found in one and not the other.
def first_difference(base, base_top, changed, changed_top, info, base_signatures, changed_signatures):
    entries = []
    for layout, top, signatures in ((base, base_top, base_signatures), (changed, changed_top, changed_signatures)):
        index = layout.find_layer(info)
        found = set()
        if index is not None:
            found.update(signatures.own(top, index))
            for child, placement in signatures.children(top):
                if signatures.of(layout.cell(child), index) is not None:
                    found.add(f"{layout.cell(child).name} {placement}")
        entries.append(found)
    only = sorted(entries[0] ^ entries[1])
    return only[0] if only else "below the top cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("changed", help="GDS of the metal-only release")
    parser.add_argument("--map", required=True, help="the kit's GDS stream map")
    parser.add_argument("--report")
    args = parser.parse_args()

    routing = routing_layers(args.map)
    base, base_top = read(args.base)
    changed, changed_top = read(args.changed)
    if base_top.name != changed_top.name:
        raise SystemExit(f"top cells differ: {base_top.name} and {changed_top.name}")
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise SystemExit(f"database units differ: {base.dbu} and {changed.dbu}")

    infos = {(info.layer, info.datatype) for layout in (base, changed) for info in layout.layer_infos()}
    base_signatures = Signatures(base)
    changed_signatures = Signatures(changed)
    lines = [f"{'layer':>9s} {'kind':9s} result"]
    base_faults = []
    routing_changes = 0
    for number, datatype in sorted(infos):
        info = db.LayerInfo(number, datatype)
        old_index = base.find_layer(info)
        new_index = changed.find_layer(info)
        old = base_signatures.of(base_top, old_index) if old_index is not None else None
        new = changed_signatures.of(changed_top, new_index) if new_index is not None else None
        kind = routing.get(number, "base")
        if old == new:
            lines.append(f"{number:>5d}/{datatype:<3d} {kind:9s} same")
            continue
        where = first_difference(base, base_top, changed, changed_top, info, base_signatures, changed_signatures)
        lines.append(f"{number:>5d}/{datatype:<3d} {kind:9s} differs, first at {where[:100]}")
        if kind == "base":
            base_faults.append(f"base layer {number}/{datatype} differs, first at {where[:100]}")
        else:
            routing_changes += 1
    lines.append(f"{len(infos)} layers compared, {routing_changes} metal or via layers differ, "
                 f"{len(base_faults)} base layers differ")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text + "\n")
    for fault in base_faults:
        print(f"FAIL {fault}")
    if base_faults:
        return 1
    if routing_changes == 0:
        print("FAIL the two layouts are the same: no metal or via layer differs")
        return 1
    print("layers: only metal and via layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
