import argparse
import collections
import math
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import Box, component_box, read_def, read_lef_sizes, read_settings  # noqa: E402

HEADER = "cluster\tinstance\tmaster\tx\ty\tplace"
Row = collections.namedtuple("Row", "x0 x1 y orient step")


def stop(message):
    sys.exit(f"spares_rules: {message}")


def overlaps(a, b):
    return min(a.x1, b.x1) > max(a.x0, b.x0) and min(a.y1, b.y1) > max(a.y0, b.y0)


def gap(a, b):
    return max(0.0, max(a.x0, b.x0) - min(a.x1, b.x1), max(a.y0, b.y0) - min(a.y1, b.y1))


class Floor:
    """The good layout in um: rows, core, SRAM column, channels, fixed
    cells and the clusters of the plan."""

    def __init__(self, def_path, plan_path, settings):
        self.settings = settings
        self.value = lambda name: float(settings[name])
        self.design = read_def(def_path)
        self.dbu = dbu = self.design["dbu"]
        lefs = [settings["tech_lef"]] + list(settings["cell_lefs"])
        self.sizes, classes = read_lef_sizes(lefs)
        self.row_height = self.sizes[settings["core_site"]][1]

        self.rows = []
        for line in open(def_path):
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                break
            if words[:1] == ["ROW"]:
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                self.rows.append(Row(x / dbu, (x + count * step) / dbu, y / dbu, words[5], step / dbu))
        if not self.rows:
            stop(f"{def_path} has no rows")
        self.core = Box(min(r.x0 for r in self.rows), min(r.y for r in self.rows),
                        max(r.x1 for r in self.rows), max(r.y for r in self.rows) + self.row_height)

        components = self.design["components"]
        srams = [component_box(c, self.sizes, dbu) for c in components.values() if c["master"] == settings["sram_master"]]
        if not srams:
            stop(f"{def_path} has no {settings['sram_master']}")
        self.column = Box(min(b.x0 for b in srams), min(b.y0 for b in srams), max(b.x1 for b in srams), max(b.y1 for b in srams))
        halo = self.value("macro_halo")
        self.halos = [Box(b.x0 - halo, b.y0 - halo, b.x1 + halo, b.y1 + halo) for b in srams]
        self.blockages = [Box(*(v / dbu for v in b)) for b in self.design["blockages"]]
        self.fences = {int(name.split("_")[1]): Box(*(v / dbu for v in region["box"]))
                       for name, region in self.design["regions"].items() if re.fullmatch(r"channel_\d+", name)}
        if len(self.fences) != 3:
            stop(f"{def_path} has {len(self.fences)} channel regions")
        margin, reach = self.value("spare_bus_margin"), self.value("spare_bus_reach")
        self.bands = {k: Box(self.column.x0 - reach, f.y0 - margin, self.column.x1 + reach, f.y1 + margin)
                      for k, f in self.fences.items()}

        self.plan = [line.rstrip("\n").split("\t") for line in open(plan_path)]
        if not self.plan or "\t".join(self.plan[0]) != HEADER:
            stop(f"{plan_path} has no plan header")
        self.members = collections.OrderedDict()
        for cluster, instance, *_ in self.plan[1:]:
            if instance != "-":
                if instance not in components:
                    stop(f"{instance} of the plan is not in {def_path}")
                self.members.setdefault(cluster, []).append(instance)
        self.boxes = {name: self.span(cells) for name, cells in self.members.items()}
        spares = {instance for cells in self.members.values() for instance in cells}
        self.fixed = [component_box(c, self.sizes, dbu) for name, c in components.items()
                      if name not in spares and c["x"] is not None and c["master"] in self.sizes
                      and (c["status"] in ("FIXED", "FIRM", "COVER") or classes.get(c["master"]) != "CORE")]

    def span(self, cells, x0=None, y0=None):
        boxes = [component_box(self.design["components"][cell], self.sizes, self.dbu) for cell in cells]
        box = Box(min(b.x0 for b in boxes), min(b.y0 for b in boxes), max(b.x1 for b in boxes), max(b.y1 for b in boxes))
        if x0 is None:
            return box
        return Box(x0, y0, x0 + box.x1 - box.x0, y0 + box.y1 - box.y0)

    def grid_point(self, name):
        columns, grid_rows = (int(v) for v in self.settings["spare_grid"])
        i, j = (int(v) for v in name.split("_")[1:])
        core = self.core
        reach = min((core.x1 - core.x0) / columns, (core.y1 - core.y0) / grid_rows) / 2
        return core.x0 + (i + 0.5) / columns * (core.x1 - core.x0), core.y0 + (j + 0.5) / grid_rows * (core.y1 - core.y0), reach

    def point(self, name):
        if name.startswith("grid_"):
            return self.grid_point(name)
        search = self.value("spare_search")
        match = re.fullmatch(r"column_(\d+)_(west|east)", name)
        if match:
            fence = self.fences[int(match.group(1))]
            x = fence.x0 - search / 2 if match.group(2) == "west" else fence.x1 + search / 2
            return x, math.floor((fence.y0 + fence.y1) * self.dbu / 2) / self.dbu, search
        sites = shlex.split(self.settings["spare_sites"].text)
        for site, x, y in zip(sites[0::4], sites[1::4], sites[2::4]):
            if site == name:
                return self.core.x0 + float(x), self.core.y0 + float(y), self.value("spare_site_search")
        return None

    def row_at(self, box):
        for row in self.rows:
            if abs(row.y - box.y0) < 0.001 and row.x0 - 0.001 <= box.x0 and box.x1 <= row.x1 + 0.001:
                return row
        return None

    def clean(self, name, box, keep=()):
        """The rules that box breaks as cluster name, less those in keep."""
        broken = set()
        if not self.row_at(box):
            broken.add("row")
        core, keepout = self.core, self.value("spare_edge_keepout")
        if min(box.x0 - core.x0, core.x1 - box.x1, box.y0 - core.y0, core.y1 - box.y1) < keepout:
            broken.add("edge")
        if any(overlaps(box, f) for f in self.fences.values()):
            broken.add("fence")
        if any(overlaps(box, b) for b in self.bands.values()):
            broken.add("band")
        if any(overlaps(box, h) for h in self.halos):
            broken.add("halo")
        if any(overlaps(box, b) for b in self.blockages):
            broken.add("blockage")
        if any(overlaps(box, f) for f in self.fixed):
            broken.add("fixed")
        if any(gap(box, other) < self.value("spare_spacing") for other_name, other in self.boxes.items() if other_name != name):
            broken.add("spacing")
        point = self.point(name)
        if point:
            x, y, reach = point
            if abs((box.x0 + box.x1) / 2 - x) > reach or abs((box.y0 + box.y1) / 2 - y) > reach:
                broken.add("reach")
        return broken - set(keep)

    def positions(self, name, x_range, y_range):
        """Site-aligned lower left corners for the cluster on the rows in
        the ranges, nearest the cluster's own place first."""
        width = self.boxes[name].x1 - self.boxes[name].x0
        here = self.boxes[name]
        found = []
        for row in self.rows:
            if not y_range[0] <= row.y <= y_range[1]:
                continue
            start = max(row.x0, x_range[0])
            first = row.x0 + math.ceil((start - row.x0) / row.step - 1e-9) * row.step
            x = first
            while x + width <= min(row.x1, x_range[1]) + 1e-9:
                found.append((abs(x - here.x0) + abs(row.y - here.y0), round(x, 3), row.y))
                x += row.step
        return [(x, y) for _, x, y in sorted(found)]


# CHANGES
# The DEF and the plan change together, so that the plan's own comparison
# still passes and only the rules can tell.
def moved(floor, def_path, name, x0, y0):
    old = floor.boxes[name]
    dx, dy = x0 - old.x0, y0 - old.y0
    orient = floor.row_at(Box(x0, y0, x0 + old.x1 - old.x0, y0 + old.y1 - old.y0))
    cells = set(floor.members[name])
    dbu = floor.dbu
    lines = []
    for line in open(def_path):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1] in cells:
            component = floor.design["components"][words[1]]
            x = round(component["x"] + dx * dbu)
            y = round(component["y"] + dy * dbu)
            line = re.sub(r"\( -?\d+ -?\d+ \) \w+", f"( {x} {y} ) {orient.orient if orient else component['orient']}", line, count=1)
        lines.append(line)
    plan = [row if row[0] != name or row[1] == "-" else
            row[:3] + [repr(round(float(row[3]) + dx, 3)), repr(round(float(row[4]) + dy, 3))] + row[5:]
            for row in floor.plan]
    return "".join(lines), plan


def left_out(floor, def_path, name):
    cells = set(floor.members[name])
    lines, skipping, dropped = [], False, collections.Counter()
    for line in open(def_path):
        words = line.split()
        if not skipping and len(words) > 2 and words[0] == "-" and (
                words[1] in cells or words[1].startswith(f"spare_{name}_tie_net_")):
            dropped["COMPONENTS" if words[1] in cells else "NETS"] += 1
            skipping = not line.rstrip().endswith(";")
            continue
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        lines.append(line)
    for section, count in dropped.items():
        for index, line in enumerate(lines):
            match = re.fullmatch(rf"{section} (\d+) ;\n", line)
            if match:
                lines[index] = f"{section} {int(match.group(1)) - count} ;\n"
                break
    x, y, _ = floor.grid_point(name)
    plan, written = [], False
    for row in floor.plan:
        if row[0] != name:
            plan.append(row)
        elif not written:
            plan.append([name, "-", "-", f"{x:.2f}", f"{y:.2f}", "in the SRAM column"])
            written = True
    return "".join(lines), plan


def first_clean(floor, name, candidates, wanted):
    """The first corner at which the cluster breaks exactly the wanted rule."""
    width = floor.boxes[name].x1 - floor.boxes[name].x0
    height = floor.boxes[name].y1 - floor.boxes[name].y0
    for x, y in candidates:
        box = Box(x, y, x + width, y + height)
        if floor.clean(name, box) == {wanted}:
            return x, y
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    floor = Floor(args.def_file, args.plan, read_settings(args.settings))
    spacing = floor.value("spare_spacing")
    results = []

    # Into the bus band: a column cluster moved to its channel's own height,
    # west of the column and clear of the halo.
    for k in sorted(floor.fences):
        name = f"column_{k}_west"
        if name not in floor.boxes:
            continue
        band = floor.bands[k]
        spot = first_clean(floor, name, floor.positions(name, (floor.core.x0, floor.column.x0), (band.y0, band.y1)), "band")
        if spot:
            results.append(("spares_rule_band", moved(floor, args.def_file, name, *spot),
                            f"cluster {name} stands in channel {k}'s bus band"))
            break
    else:
        stop("no place in a bus band is clear of every other rule")

    # Left out: a placed grid cluster whose point lies outside the column,
    # the nearest to it first.
    grid = [name for name in floor.boxes if name.startswith("grid_")]
    grid.sort(key=lambda n: abs(floor.grid_point(n)[0] - (floor.column.x0 + floor.column.x1) / 2))
    name = grid[0]
    x, y, _ = floor.grid_point(name)
    halo = floor.value("macro_halo")
    if floor.column.x0 - halo < x < floor.column.x1 + halo and floor.column.y0 - halo < y < floor.column.y1 + halo:
        stop(f"the point of {name} lies in the column, but the cluster is placed")
    results.append(("spares_rule_left_out", left_out(floor, args.def_file, name),
                    f"cluster {name} is left out, but its point"))

    # Too close: a cluster moved to within half the spacing of its nearest
    # neighbour, on the same row or one above or below.
    found = None
    for name in floor.boxes:
        box = floor.boxes[name]
        neighbour = min((other for other in floor.boxes if other != name), key=lambda o: gap(box, floor.boxes[o]))
        near = floor.boxes[neighbour]
        width = box.x1 - box.x0
        candidates = floor.positions(name, (near.x0 - width - spacing, near.x1 + spacing),
                                     (near.y0 - spacing, near.y1 + spacing))
        candidates = [(x, y) for x, y in candidates
                      if spacing / 4 <= gap(Box(x, y, x + width, y + box.y1 - box.y0), near) <= spacing / 2]
        spot = first_clean(floor, name, candidates, "spacing")
        if spot:
            found = (name, neighbour, spot)
            break
    if not found:
        stop("no cluster can stand near another without breaking a further rule")
    name, neighbour, spot = found
    results.append(("spares_rule_spacing", moved(floor, args.def_file, name, *spot),
                    f"cluster {name} is .* from cluster {neighbour}, closer than"))

    # Out of reach: a cluster moved 5 to 40 um beyond its square.
    for name in sorted(floor.boxes, key=lambda n: (not n.startswith("regs"), n)):
        point = floor.point(name)
        if not point:
            continue
        x, y, reach = point
        width = floor.boxes[name].x1 - floor.boxes[name].x0
        candidates = floor.positions(name, (x + reach + 5 - width / 2, x + reach + 40 + width / 2), (y - reach, y + reach))
        candidates += floor.positions(name, (x - reach - 40 - width / 2, x - reach - 5 + width / 2), (y - reach, y + reach))
        spot = first_clean(floor, name, candidates, "reach")
        if spot:
            results.append(("spares_rule_reach", moved(floor, args.def_file, name, *spot),
                            f"cluster {name} is beyond its reach"))
            break
    else:
        stop("no cluster can leave its reach without breaking a further rule")

    os.makedirs(args.out, exist_ok=True)
    for name, (text, plan), expect in results:
        with open(os.path.join(args.out, f"{name}.def"), "w") as handle:
            handle.write(text)
        with open(os.path.join(args.out, f"{name}.tsv"), "w") as handle:
            handle.write("".join("\t".join(row) + "\n" for row in plan))
        with open(os.path.join(args.out, f"{name}.expect"), "w") as handle:
            handle.write(expect + "\n")
        print(f"spares_rules: {name}: {expect}")


if __name__ == "__main__":
    main()
