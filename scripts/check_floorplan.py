#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

Box = collections.namedtuple("Box", "x0 y0 x1 y1")


def overlap(a, b):
    width = min(a.x1, b.x1) - max(a.x0, b.x0)
    height = min(a.y1, b.y1) - max(a.y0, b.y0)
    return width * height if width > 0 and height > 0 else 0.0


def middle_of(box):
    x = (box.x0 + box.x1) / 2
    y = (box.y0 + box.y1) / 2
    return Box(x, y, x, y)


def inside(a, b):
    return a.x0 >= b.x0 and a.y0 >= b.y0 and a.x1 <= b.x1 and a.y1 <= b.y1


class Words(list):
    def __init__(self, text):
        super().__init__(text.split())
        self.text = text.strip()


# SETTINGS
# The settings are Tcl; this reads their 'set' lines, with lists, $name,
# $::env(NAME) and [list ...].
def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    values = {}

    def substitute(word):
        word = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), word)
        return re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), m.group(0)) if isinstance(values.get(m.group(1)), str) else m.group(0), word)

    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        match = re.match(r"set\s+([\w()]+)\s+(.*)", line)
        if not match:
            continue
        name, rest = match.groups()
        rest = rest.split(";#")[0].strip()
        if rest.startswith("{"):
            while rest.count("{") > rest.count("}"):
                rest += " " + lines[index].strip()
                index += 1
            values[name] = Words(rest[1:rest.rindex("}")])
        elif rest.startswith("[list"):
            values[name] = [substitute(word) for word in rest[5:rest.rindex("]")].split()]
        else:
            values[name] = substitute(rest)
    return values


def number(settings, name):
    return float(settings[name])


# LEF AND DEF
def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"] and macro not in classes:
                classes[macro] = words[1]
    return sizes, classes


def read_def(path):
    design = {"components": {}, "regions": {}, "groups": {}, "blockages": [], "nets": {},
              "pins": {}, "routed_layers": collections.Counter()}
    section = None
    statement = ""
    for raw in open(path):
        line = raw.strip()
        if not section:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design.setdefault("rows", []).append(Box(x, y, x + count * step, y))
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = Box(*numbers[:4])
            elif re.match(r"(COMPONENTS|REGIONS|GROUPS|BLOCKAGES|NETS|SPECIALNETS|PINS)\b", line):
                section = line.split()[0]
            continue
        if line.startswith("END " + section):
            section = None
            continue
        statement += " " + line
        if not line.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            region = re.search(r"\+ REGION (\S+)", " ".join(words))
            design["components"][name] = {
                "master": master,
                "status": placed.group(1) if placed else "UNPLACED",
                "x": float(placed.group(2)) if placed else None,
                "y": float(placed.group(3)) if placed else None,
                "orient": placed.group(4) if placed else None,
                "region": region.group(1) if region else None,
            }
        elif section == "REGIONS":
            numbers = [float(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", " ".join(words)) for value in value]
            kind = re.search(r"\+ TYPE (\w+)", " ".join(words))
            design["regions"][words[1]] = {"box": Box(*numbers[:4]), "type": kind.group(1) if kind else ""}
        elif section == "GROUPS":
            members = []
            region = None
            for position, word in enumerate(words[2:], start=2):
                if word == "+":
                    if words[position + 1] == "REGION":
                        region = words[position + 2]
                    break
                members.append(word)
            design["groups"][words[1]] = {"members": [m for m in members if m != ";"], "region": region}
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT":
                numbers = [float(value) for value in re.findall(r"-?\d+", " ".join(words[2:]))]
                design["blockages"].append(Box(*numbers[:4]))
        elif section == "PINS":
            net = re.search(r"\+ NET (\S+)", " ".join(words))
            design["pins"][words[1]] = net.group(1) if net else words[1]
        elif section in ("NETS", "SPECIALNETS"):
            text = " ".join(words)
            connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            design["nets"].setdefault(words[1], []).extend(connections)
            if section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", text):
                    design["routed_layers"][layer] += 1
    return design


# PAD LIST
# The pinout is the list-table of the floorplan document's Pad list section,
# one row for each package lead.
PAD_LIST_COLUMNS = ["lead", "side", "order", "pad", "instance", "cell", "direction", "drive", "supply", "scan shift"]
SIDES = ("west", "south", "east", "north")


def read_pad_list(path):
    rows, errors = [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return rows, [f"pad list: {error}"]
    starts = [index for index in range(len(lines) - 1)
              if lines[index] == "Pad list" and re.fullmatch(r"-{8,}", lines[index + 1])]
    if len(starts) != 1:
        return rows, [f"pad list: {path} has {len(starts)} Pad list sections"]
    body = []
    for index in range(starts[0] + 2, len(lines)):
        if index + 1 < len(lines) and lines[index] and re.fullmatch(r"[-=~^]{3,}", lines[index + 1]):
            break
        body.append((index + 1, lines[index]))
    tables = [position for position, (_, line) in enumerate(body) if line.strip() == ".. list-table::"]
    if len(tables) != 1:
        return rows, [f"pad list: the Pad list section of {path} has {len(tables)} list-tables"]

    # Rows start with '* -', cells with '-', and longer lines continue a cell.
    cells = []
    position = tables[0] + 1
    while position < len(body) and re.fullmatch(r"   :[\w-]+:.*", body[position][1]):
        position += 1
    for number, line in body[position:]:
        if not line.strip():
            continue
        if not line.startswith(" "):
            break
        row = re.fullmatch(r"   \* -(?: (.*))?", line)
        cell = re.fullmatch(r"     -(?: (.*))?", line)
        more = re.fullmatch(r"       (\S.*)", line)
        if row:
            cells.append((number, [(row.group(1) or "").strip()]))
        elif cell and cells:
            cells[-1][1].append((cell.group(1) or "").strip())
        elif more and cells:
            cells[-1][1][-1] = (cells[-1][1][-1] + " " + more.group(1).strip()).strip()
        else:
            errors.append(f"pad list: {path}:{number} is not a table row: '{line.strip()}'")
    if not cells or [cell.lower() for cell in cells[0][1]] != PAD_LIST_COLUMNS:
        errors.append(f"pad list: the header is not {PAD_LIST_COLUMNS}")
        return rows, errors
    for number, values in cells[1:]:
        if len(values) != len(PAD_LIST_COLUMNS):
            errors.append(f"pad list: row at {path}:{number} has {len(values)} cells, expected {len(PAD_LIST_COLUMNS)}")
            continue
        row = dict(zip(PAD_LIST_COLUMNS, values))
        row["instance"] = row["instance"].strip("`")
        row["cell"] = row["cell"].strip("`")
        if not (row["lead"].isdigit() and row["order"].isdigit() and row["side"] in SIDES
                and re.fullmatch(r"[\w.\[\]]+", row["instance"]) and row["cell"] and row["pad"]):
            errors.append(f"pad list: row at {path}:{number} is unparsed: {values[:6]}")
            continue
        row["lead"], row["order"] = int(row["lead"]), int(row["order"])
        rows.append(row)
    return rows, errors


# CHECKS
class Checker:
    def __init__(self):
        self.failures = []
        self.lines = []

    def note(self, text):
        self.lines.append(text)

    def expect(self, condition, text):
        if not condition:
            self.failures.append(text)
        return condition


def component_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return Box(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--report")
    parser.add_argument("--pad-list", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "floorplan.rst"),
                        help="document whose Pad list section gives the pinout")
    parser.add_argument("--global", dest="global_placement", action="store_true",
                        help="the cells are globally placed, not legal yet")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes([settings["tech_lef"]] + settings["cell_lefs"])
    design = read_def(args.def_file)
    dbu = design["dbu"]
    check = Checker()
    components = design["components"]

    # OUTLINE
    die = Box(*(value / dbu for value in design["die"]))
    rows = design.get("rows", [])
    check.expect(len(rows) > 0, "the DEF has no rows")
    row_height = sizes[settings["core_site"]][1]
    core = Box(min(row.x0 for row in rows) / dbu, min(row.y0 for row in rows) / dbu,
               max(row.x1 for row in rows) / dbu, max(row.y0 for row in rows) / dbu + row_height)
    check.expect(abs(die.x1 - number(settings, "die_width")) < 0.01 and abs(die.y1 - number(settings, "die_height")) < 0.01,
                 f"die {die.x1:.2f} x {die.y1:.2f} um is not the settings' {settings['die_width']} x {settings['die_height']}")
    check.note(f"die {die.x1:.2f} x {die.y1:.2f} um, core {core.x1 - core.x0:.2f} x {core.y1 - core.y0:.2f} um")

    cells, macros, pads = {}, {}, {}
    for name, component in components.items():
        master = component["master"]
        if master not in sizes:
            check.expect(False, f"{name}: master {master} is in no LEF")
            continue
        kind = classes.get(master, "")
        if master == settings["sram_master"]:
            macros[name] = component
        elif master.startswith("sg13g2_IOPad"):
            pads[name] = component
        elif kind == "CORE":
            cells[name] = component
    unplaced = [name for name, component in cells.items() if component["status"] == "UNPLACED"]
    check.expect(not unplaced, f"{len(unplaced)} cells are unplaced, such as {unplaced[:3]}")
    cell_boxes = {name: component_box(component, sizes, dbu) for name, component in cells.items() if component["x"] is not None}
    macro_boxes = {name: component_box(component, sizes, dbu) for name, component in macros.items()}

    # UTILIZATION
    cell_area = sum((box.x1 - box.x0) * (box.y1 - box.y0) for box in cell_boxes.values())
    macro_area = sum((box.x1 - box.x0) * (box.y1 - box.y0) for box in macro_boxes.values())
    core_area = (core.x1 - core.x0) * (core.y1 - core.y0)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    check.note(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2, {len(cells)} cells)")
    check.expect(utilization <= number(settings, "utilization_max"),
                 f"utilization {utilization:.1f}% is over {settings['utilization_max']}%")

    # MACROS
    # Buffer k holds two SRAMs, A first by name. The column runs A0 B0, A1 B1,
    # A2 B2 from north to south, A facing down (N), B facing up (FS).
    buffers = collections.defaultdict(list)
    for name in macros:
        match = re.search(r"u_buf\\?\[(\d+)\\?\]\.", name)
        if check.expect(match is not None, f"SRAM {name} lies in no u_buf[k]"):
            buffers[int(match.group(1))].append(name)
    check.expect(sorted(buffers) == [0, 1, 2] and all(len(names) == 2 for names in buffers.values()),
                 f"SRAMs by buffer: {dict(buffers)}, expected two in each of u_buf[0..2]")
    halo = number(settings, "macro_halo")
    site_height = row_height
    channel = number(settings, "buffer_channel")
    gap = number(settings, "buffer_gap")
    offset_x, offset_y = (float(value) for value in settings["column_offset"])
    sram_width, sram_height = sizes[settings["sram_master"]]
    column_height = 6 * sram_height + 3 * channel + 2 * gap
    centre = ((core.x0 + core.x1) / 2 + offset_x, (core.y0 + core.y1) / 2 + offset_y)
    expected_top = centre[1] + column_height / 2
    order = []
    for index in sorted(buffers):
        names = sorted(buffers[index])
        order += [(names[0], "N"), (names[-1], "FS")]
    previous_bottom = None
    for position, (name, orient) in enumerate(order):
        box = macro_boxes[name]
        component = macros[name]
        check.expect(component["orient"] == orient, f"{name} is {component['orient']}, expected {orient}")
        check.expect(component["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is {component['status']}, not fixed")
        check.expect(inside(box, core), f"{name} leaves the core")
        check.expect(abs((box.x0 + box.x1) / 2 - centre[0]) <= 0.5, f"{name} centre x {(box.x0 + box.x1) / 2:.2f}, expected {centre[0]:.2f}")
        if previous_bottom is None:
            check.expect(abs(box.y1 - expected_top) <= site_height, f"column top {box.y1:.2f}, expected {expected_top:.2f}")
        else:
            space = previous_bottom - box.y1
            wanted = channel if position % 2 == 1 else gap
            check.expect(abs(space - wanted) <= site_height, f"{name}: {space:.2f} um above it, expected {wanted}")
        previous_bottom = box.y0
    column = Box(min(b.x0 for b in macro_boxes.values()), min(b.y0 for b in macro_boxes.values()),
                 max(b.x1 for b in macro_boxes.values()), max(b.y1 for b in macro_boxes.values()))
    check.note(f"SRAM column {column.x0:.2f} {column.y0:.2f} to {column.x1:.2f} {column.y1:.2f} um, "
               f"centre {centre[0] - (core.x0 + core.x1) / 2:+.1f} {((column.y0 + column.y1) / 2) - (core.y0 + core.y1) / 2:+.1f} um from the core's")

    # KEEP-OUTS
    halos = [Box(b.x0 - halo, b.y0 - halo, b.x1 + halo, b.y1 + halo) for b in macro_boxes.values()]
    # Global placement spreads cells by density alone, so there the halos,
    # blockages and fences are only reported, and members are held to their
    # fence by their centres.
    tolerance = 1e-6 if not args.global_placement else 1.0
    legal = not args.global_placement
    intruders = [name for name, box in cell_boxes.items()
                 if any(overlap(box, keep_out) > tolerance for keep_out in halos + design["blockages"])]
    if legal:
        check.expect(not intruders, f"{len(intruders)} cells in SRAM halos or blockages, such as {intruders[:3]}")
    else:
        check.note(f"{len(intruders)} cells overlap SRAM halos or blockages before legalization")
    check.expect(len(design["blockages"]) >= 2, f"{len(design['blockages'])} placement blockages, expected one in each gap")

    # CHANNEL FENCES
    member_region = {}
    for group in design["groups"].values():
        for member in group["members"]:
            member_region[member.replace("\\", "")] = group["region"]
    for name, component in cells.items():
        if component["region"]:
            member_region[name.replace("\\", "")] = component["region"]
    for region_name, region in design["regions"].items():
        fence = Box(*(value / dbu for value in region["box"]))
        loose = Box(fence.x0 - tolerance, fence.y0 - tolerance, fence.x1 + tolerance, fence.y1 + tolerance)
        members = [name for name in cell_boxes if member_region.get(name.replace("\\", "")) == region_name]
        if legal:
            outside = [name for name in members if not inside(cell_boxes[name], loose)]
        else:
            outside = [name for name in members if not inside(middle_of(cell_boxes[name]), loose)]
        strangers = [name for name, box in cell_boxes.items()
                     if member_region.get(name.replace("\\", "")) != region_name and overlap(box, fence) > tolerance]
        area = sum(overlap(cell_boxes[name], fence) for name in members)
        fill = 100.0 * area / ((fence.x1 - fence.x0) * (fence.y1 - fence.y0))
        check.note(f"{region_name}: {len(members)} cells, {fill:.1f}% of the fence")
        check.expect(len(members) > 0, f"{region_name} holds no cells")
        check.expect(not outside, f"{region_name}: {len(outside)} members outside, such as {outside[:3]}")
        if region["type"] == "FENCE" and legal:
            check.expect(not strangers, f"{region_name}: {len(strangers)} other cells inside, such as {strangers[:3]}")
        elif region["type"] == "FENCE":
            check.note(f"{region_name}: {len(strangers)} other cells overlap it before legalization")
    check.expect(len(design["regions"]) == (3 if settings.get("channel_fence") == "1" else 0),
                 f"{len(design['regions'])} channel fences")

    # PADS
    port_of_net = {}
    for pin, net in design["pins"].items():
        port_of_net[net] = pin
    pad_port = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in pads and pin == "pad" and net in port_of_net:
                pad_port[instance] = port_of_net[net]
    supply = {settings[f"supply_pad_master({token})"]: token for token in ("VDD", "VSS", "VDDIO", "VSSIO")}
    fillers = [Box(*component_box(component, sizes, dbu)) for component in components.values()
               if component["master"] in settings["pad_fillers"]]
    for side in ("north", "south", "west", "east"):
        wanted = settings[f"pad_order({side})"]
        found = []
        for name, component in pads.items():
            box = component_box(component, sizes, dbu)
            centre_x, centre_y = (box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2
            sides = {"north": die.y1 - centre_y, "south": centre_y, "west": centre_x, "east": die.x1 - centre_x}
            if min(sides, key=sides.get) != side:
                continue
            token = pad_port.get(name) or supply.get(component["master"], "?")
            if component["master"] in supply:
                check.expect(f"_{side}_" in name, f"supply pad {name} stands on the {side} side")
            along = -centre_y if side in ("west", "east") else centre_x
            found.append((along, token, name, box))
        found.sort()
        tokens = [token for _, token, _, _ in found]
        check.expect(tokens == wanted, f"{side} pads run {tokens}, expected {wanted}")
        for (_, token_a, name_a, box_a), (_, token_b, name_b, box_b) in zip(found, found[1:]):
            if token_a in ("VDD", "VSS", "VDDIO", "VSSIO") or token_b in ("VDD", "VSS", "VDDIO", "VSSIO"):
                if side in ("north", "south"):
                    between = Box(min(box_a.x1, box_b.x1), box_a.y0, max(box_a.x0, box_b.x0), box_a.y1)
                else:
                    between = Box(box_a.x0, min(box_a.y1, box_b.y1), box_a.x1, max(box_a.y0, box_b.y0))
                filled = (between.x1 > between.x0 and between.y1 > between.y0
                          and any(overlap(filler, between) > 0 for filler in fillers))
                check.expect(filled, f"no I/O filler between {name_a} and {name_b}")
        check.note(f"{side} pads: {len(found)} in order")

    # PAD LIST
    # Leads run down the west side, east along the south, up the east and
    # west along the north. The order on a side is that of the settings,
    # west and east from the north, north and south from the west.
    pad_list, errors = read_pad_list(args.pad_list)
    for error in errors:
        check.expect(False, error)
    by_lead = {row["lead"]: row for row in pad_list}
    check.expect(len(by_lead) == len(pad_list), "pad list: a lead stands in two rows")
    check.expect(sorted(by_lead) == list(range(1, len(pads) + 1)),
                 f"pad list: {len(pad_list)} rows do not number the leads 1 to {len(pads)}, one for each pad of the DEF")
    side_count = {side: len(settings[f"pad_order({side})"]) for side in SIDES}
    lead = 0
    for side in SIDES:
        positions = range(1, side_count[side] + 1)
        for order in (positions if side in ("west", "south") else reversed(positions)):
            lead += 1
            row = by_lead.get(lead)
            if row:
                check.expect((row["side"], row["order"]) == (side, order),
                             f"pad list: lead {lead} is {row['side']} {row['order']}, counting round the package gives {side} {order}")
    listed = collections.Counter(row["instance"] for row in pad_list)
    check.expect(all(count == 1 for count in listed.values()),
                 f"pad list: instances in two rows: {[name for name, count in listed.items() if count > 1]}")
    unlisted = sorted(set(pads) - set(listed))
    check.expect(not unlisted, f"pad list: pads of the DEF in no row: {unlisted[:4]}")
    for side in SIDES:
        rows = sorted((row for row in pad_list if row["side"] == side), key=lambda row: row["order"])
        check.expect([row["pad"] for row in rows] == list(settings[f"pad_order({side})"]),
                     f"pad list: {side} side runs {[row['pad'] for row in rows]}, pad_order({side}) of the settings "
                     f"{list(settings[f'pad_order({side})'])}")
        placed = []
        for row in rows:
            name = row["instance"]
            component = pads.get(name)
            if not check.expect(component is not None, f"pad list: lead {row['lead']} {name} is no pad of the DEF"):
                continue
            check.expect(component["master"] == row["cell"],
                         f"pad list: lead {row['lead']} {name} is a {component['master']}, the list has {row['cell']}")
            token = pad_port.get(name) or supply.get(component["master"], "?")
            check.expect(token == row["pad"], f"pad list: lead {row['lead']} {name} carries {token}, the list has {row['pad']}")
            drive = re.search(r"Out(\d+)mA$", component["master"])
            direction = "supply" if component["master"] in supply else "out" if drive else "in"
            check.expect((row["direction"], row["drive"]) == (direction, f"{drive.group(1)} mA" if drive else ""),
                         f"pad list: lead {row['lead']} {name} is {direction} {drive.group(1) + ' mA' if drive else ''}, "
                         f"the list has {row['direction']} {row['drive']}")
        for name, component in pads.items():
            box = component_box(component, sizes, dbu)
            centre_x, centre_y = (box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2
            distance = {"north": die.y1 - centre_y, "south": centre_y, "west": centre_x, "east": die.x1 - centre_x}
            if min(distance, key=distance.get) == side:
                placed.append((-centre_y if side in ("west", "east") else centre_x, name))
        placed = [name for _, name in sorted(placed)]
        for position, row in enumerate(rows):
            found = placed[position] if position < len(placed) else "no pad"
            if found != row["instance"]:
                where = next((other["lead"] for other in pad_list if other["instance"] == found), None)
                check.expect(False, f"pad list: lead {row['lead']} ({side} {row['order']}) holds {found}"
                                    f"{f' of lead {where}' if where else ''}, the list has {row['instance']}")
        for name in placed[len(rows):]:
            check.expect(False, f"pad list: {name} stands on the {side} side, beyond its {len(rows)} leads")
    scan_pads = {f"scan_in[{index}]": port for index, port in enumerate(settings["scan_in_ports"])}
    scan_pads.update({f"scan_out[{index}]": port for index, port in enumerate(settings["scan_out_ports"])})
    for row in pad_list:
        roles = re.findall(r"scan_(?:in|out)\[\d+\]", row["scan shift"])
        check.expect(all(scan_pads.get(role) == row["pad"] for role in roles),
                     f"pad list: lead {row['lead']} {row['pad']} carries {roles} in shift, the settings put them elsewhere")
        for role in roles:
            scan_pads.pop(role, None)
    check.expect(not scan_pads, f"pad list: no row carries {sorted(scan_pads)} in shift")
    check.note(f"pad list: {len(pad_list)} leads from {os.path.relpath(args.pad_list)}, each checked against the DEF")

    # SCAN CHAINS
    chains = collections.defaultdict(list)
    with open(args.chains) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains[int(row["chain"])].append(row)
    scan_masters = set(settings["scan_swap"][1::2])
    scan_flops = {name.replace("\\", "") for name, component in cells.items() if component["master"] in scan_masters}
    plain_flops = {name.replace("\\", "") for name, component in cells.items() if component["master"] in settings["scan_swap"][0::2]}

    # The flops that drive the tx pads stay plain, and so do the chains'
    # falling-edge heads.
    output_patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in settings["pad_register_outputs"]]
    pad_registers = set()
    for port, port_net in design["pins"].items():
        if not any(pattern.match(port) for pattern in output_patterns):
            continue
        pads = [inst for inst, pin in design["nets"].get(port_net, []) if design["components"].get(inst, {}).get("master", "").startswith("sg13g2_IOPad")]
        core_nets = [net for net, connections in design["nets"].items() if pads and (pads[0], "c2p") in connections]
        drivers = [inst for net in core_nets for inst, pin in design["nets"][net] if pin == "Q"]
        check.expect(len(drivers) == 1, f"tx pad {port} is driven by {len(drivers)} flops, not one")
        pad_registers.update(driver.replace("\\", "") for driver in drivers)
    # Spare flops stay out of the chains too; scripts/check_spares.py
    # holds them to their plan.
    heads = {row["instance"] for rows in chains.values() for row in rows if row.get("role") == "head"}
    spares = {name for name in plain_flops if name.startswith("spare_")}
    check.expect(plain_flops == heads | pad_registers | spares,
                 f"plain flops other than the tx pad registers, chain heads and spares: {sorted(plain_flops - heads - pad_registers - spares)[:3]}, "
                 f"missing: {sorted((heads | pad_registers) - plain_flops)[:3]}")

    lengths = [len(chains[index]) for index in sorted(chains)]
    check.note(f"scan chains: {' '.join(str(length) for length in lengths)} rows, with their heads and pad registers")
    check.expect(len(chains) == int(settings["scan_chains"]), f"{len(chains)} scan chains, expected {settings['scan_chains']}")
    check.expect(lengths and max(lengths) - min(lengths) <= 1, f"scan chains are unbalanced: {lengths}")
    listed = [row["instance"] for rows in chains.values() for row in rows if row.get("role") == "scan"]
    check.expect(len(listed) == len(set(listed)), "a flop stands in two chain places")
    check.expect(set(listed) == scan_flops, f"chains list {len(set(listed))} scan flops, the layout holds {len(scan_flops)}")
    first_stage = re.compile(settings["scan_sync_first_stage"].text.replace("\\M", r"\b"))
    for index, rows in chains.items():
        roles = [row.get("role") for row in rows]
        check.expect(roles[0] == "head" and rows[0]["edge"] == "fall" and roles[-1] == "pad"
                     and all(role == "scan" and row["edge"] == "rise" for role, row in zip(roles[1:-1], rows[1:-1])),
                     f"chain {index}: not a falling-edge head, rising-edge scan flops and a pad register")
        check.expect(rows[-1]["instance"] in pad_registers, f"chain {index} ends on {rows[-1]['instance']}, not on a tx pad register")
        check.expect(rows[0]["scan_in"] == settings["scan_in_ports"][index] and rows[0]["scan_out"] == settings["scan_out_ports"][index],
                     f"chain {index} runs from {rows[0]['scan_in']} to {rows[0]['scan_out']}")
        scan_rows = [row for row in rows if row.get("role") == "scan"]
        check.expect(scan_rows and not first_stage.search(scan_rows[-1]["instance"]),
                     f"chain {index} ends on synchronizer stage {scan_rows[-1]['instance'] if scan_rows else '(none)'}")
    low, high = settings["signal_layers"].split("-")
    allowed = [f"Metal{level}" for level in range(1, 6)]
    check.expect(low in allowed and high in allowed, f"signal layers {settings['signal_layers']} leave Metal1 to Metal5")
    stray = {layer: count for layer, count in design["routed_layers"].items() if layer not in allowed}
    check.expect(not stray, f"signal wires on {stray}")
    check.note(f"signal layers {settings['signal_layers']}, signal wires on {dict(design['routed_layers']) or 'no layer yet'}")

    # BANDS
    # Cell density of each band around the column: the cell area in the band
    # over the band's area that is free of SRAMs, halos and blockages.
    bands = {
        "west": Box(core.x0, core.y0, column.x0 - halo, core.y1),
        "east": Box(column.x1 + halo, core.y0, core.x1, core.y1),
        "north": Box(column.x0 - halo, column.y1 + halo, column.x1 + halo, core.y1),
        "south": Box(column.x0 - halo, core.y0, column.x1 + halo, column.y0 - halo),
    }
    limit = number(settings, "band_density_max")
    for band, box in bands.items():
        area = (box.x1 - box.x0) * (box.y1 - box.y0)
        blocked = sum(overlap(box, keep_out) for keep_out in halos + design["blockages"])
        used = sum(overlap(box, cell) for cell in cell_boxes.values())
        density = 100.0 * used / (area - blocked)
        check.note(f"band {band}: {box.x1 - box.x0:.0f} x {box.y1 - box.y0:.0f} um, cell density {density:.1f}%")
        check.expect(density <= limit, f"band {band} cell density {density:.1f}% is over {limit}%")

    # VERDICT
    output = [f"floorplan check of {args.def_file}"] + check.lines
    output += [f"FAIL: {failure}" for failure in check.failures]
    output.append("FAIL" if check.failures else "PASS")
    text = "\n".join(output) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
