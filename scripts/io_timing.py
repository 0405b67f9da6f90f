#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))
PAD_SIDES = ("west", "east", "north", "south")
SUPPLIES = ("VDD", "VSS", "VDDIO", "VSSIO")
DIRECTIONS = ("input", "output", "tristate", "bidirect")
NUMBER = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")
ROLE = re.compile(r"[a-z][a-z ]*[a-z]")

# set_max_delay bounds that the tables attribute to a constraint file of the
# project, which is read to see that the run timed the same bound
CHECKED_BOUNDS = {("func", "irq"): "constraints/func.sdc"}


class Failure(Exception):
    pass


# SDC LINES
# The sign-off writes each constraint as the timer holds it, in ns and fF,
# one field for each argument. Each command read here is held to its own
# options, and an option outside them fails.
OPTIONS = {
    "create_clock": ({"-add"}, {"-name", "-period", "-waveform", "-comment"}, (1,)),
    "create_generated_clock": (
        {"-invert", "-add", "-combinational", "-preinvert"},
        {"-name", "-source", "-divide_by", "-multiply_by", "-edges", "-edge_shift", "-duty_cycle",
         "-master_clock", "-comment"},
        (1,)),
    "set_clock_uncertainty": (
        {"-setup", "-hold", "-rise", "-fall"},
        {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
        (1, 2)),
    "set_input_delay": (
        {"-min", "-max", "-rise", "-fall", "-clock_fall", "-add_delay", "-network_latency_included",
         "-source_latency_included"},
        {"-clock", "-reference_pin"},
        (2,)),
    "set_max_delay": (
        {"-ignore_clock_latency", "-rise", "-fall", "-reset_path"},
        {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
         "-fall_through", "-comment"},
        (1,)),
    "set_false_path": (
        {"-setup", "-hold", "-rise", "-fall", "-reset_path"},
        {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
         "-fall_through", "-comment"},
        (0,)),
    "set_case_analysis": (set(), set(), (2,)),
    "set_load": ({"-pin_load", "-wire_load", "-min", "-max", "-subtract_pin_load", "-rise", "-fall"}, set(), (2,)),
    "set_input_transition": ({"-min", "-max", "-rise", "-fall", "-clock_fall"}, {"-clock"}, (2,)),
    "set_driving_cell": (
        {"-min", "-max", "-rise", "-fall", "-dont_scale", "-no_design_rule", "-clock_fall"},
        {"-lib_cell", "-library", "-pin", "-from_pin", "-multiply_by", "-input_transition_rise",
         "-input_transition_fall", "-clock"},
        (1,)),
}
OPTIONS["set_output_delay"] = OPTIONS["set_input_delay"]
VALUE_FIRST = {"set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_max_delay",
               "set_load", "set_input_transition"}

Command = collections.namedtuple("Command", "name flags keys positional where")


def objects(word, where):
    found = []
    for braced, bare in re.findall(r"\{([^{}]*)\}|([^\s{}]+)", word):
        found.append(braced or bare)
    if re.sub(r"\{[^{}]*\}|[^\s{}]+", "", word).strip():
        raise Failure(f"{where}: unbalanced braces in '{word}'")
    return found


def names(word, kind, where):
    found = []
    for item in objects(word, where):
        prefix, _, name = item.partition(":")
        if prefix != kind or not name:
            raise Failure(f"{where}: '{item}' is not one of {kind}")
        found.append(name)
    return found


def parse_sdc(fields, where):
    name, words = fields[0], fields[1:]
    flags, keyed, counts = OPTIONS[name]
    command = Command(name, set(), collections.defaultdict(list), [], where)
    index = 0
    while index < len(words):
        word = words[index]
        if word in flags:
            command.flags.add(word)
        elif word in keyed:
            if index + 1 >= len(words):
                raise Failure(f"{where}: {name} {word} has no value")
            command.keys[word].append(words[index + 1])
            index += 1
        elif word.startswith("-") and not NUMBER.fullmatch(word):
            raise Failure(f"{where}: {name} has an option this script does not read: {word}")
        else:
            command.positional.append(word)
        index += 1
    if len(command.positional) not in counts:
        raise Failure(f"{where}: {name} has {len(command.positional)} plain arguments, expected "
                      f"{' or '.join(str(count) for count in counts)}: {' '.join(words)}")
    if name in VALUE_FIRST and not NUMBER.fullmatch(command.positional[0]):
        raise Failure(f"{where}: {name} value '{command.positional[0]}' is not a number")
    if name == "set_case_analysis" and command.positional[0] not in ("0", "1", "rise", "fall", "rising", "falling"):
        raise Failure(f"{where}: set_case_analysis value '{command.positional[0]}' is not a logic value")
    return command


# STA.TSV
def shown(fields):
    return " | ".join(fields)


Corner = collections.namedtuple("Corner", "path ports sdc slacks pads")
Port = collections.namedtuple("Port", "name direction tied constant clock")


def read_facts(path, effective):
    ports, sdc, slacks, pads = {}, [], collections.defaultdict(list), collections.Counter()
    ended = False
    try:
        text = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            kind, where = fields[0], f"{path}:{number}"
            if ended:
                raise Failure(f"{where}: a '{kind}' line after the end line")
            if kind == "port":
                if (len(fields) < 6 or not fields[1] or fields[2] not in DIRECTIONS
                        or any(flag not in ("0", "1") for flag in fields[3:6])):
                    raise Failure(f"{where}: cannot read the port line: {shown(fields)}")
                if fields[1] in ports:
                    raise Failure(f"{where}: port {fields[1]} is listed twice")
                ports[fields[1]] = Port(fields[1], fields[2], *(flag == "1" for flag in fields[3:6]))
            elif kind == "slack":
                if (len(fields) != 7 or fields[1] not in ("max", "min") or not ROLE.fullmatch(fields[2])
                        or fields[3] not in ("0", "1") or not NUMBER.fullmatch(fields[4])
                        or not fields[5] or not fields[6]):
                    raise Failure(f"{where}: cannot read the slack line ({len(fields)} fields, expected 7: "
                                  f"slack, max or min, check, port flag, slack, endpoint, startpoint): {shown(fields)}")
                side, role, at_port, value, end, start = fields[1:]
                slacks[side].append((float(value), role, at_port == "1", end, start, where))
            elif kind == "sdc":
                if len(fields) < 2:
                    raise Failure(f"{where}: an sdc line without a command")
                if fields[1] in OPTIONS:
                    sdc.append(parse_sdc(fields[1:], where))
                else:
                    sdc.append(Command(fields[1], set(), {}, [], where))
            elif kind == "pad":
                if len(fields) != 3 or not all(fields[1:]):
                    raise Failure(f"{where}: cannot read the pad line: {shown(fields)}")
                pads[fields[2]] += 1
            elif kind == "end":
                ended = True
    if not ended:
        raise Failure(f"{path} has no end line, so the run did not finish writing it")
    if not ports:
        raise Failure(f"{path} has no port lines")

    # The sdc lines are read back from effective.sdc, so the two must hold
    # the same commands.
    written = collections.Counter(command.name for command in sdc)
    try:
        source = open(effective).read().replace("\\\n", " ")
    except OSError as error:
        raise Failure(f"cannot read {effective}: {error.strerror}")
    commands = collections.Counter(
        line.split()[0] for line in source.splitlines()
        if line.strip() and not line.lstrip().startswith("#") and line.split()[0] != "current_design")
    if commands != written:
        differ = sorted(name for name in set(commands) | set(written) if commands[name] != written[name])
        raise Failure(f"{effective} and {path} disagree on the constraints: "
                      + ", ".join(f"{name} {commands[name]} against {written[name]}" for name in differ))
    return Corner(path, ports, sdc, slacks, pads)


# SETTINGS
def read_pad_order(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    order = []
    for side in PAD_SIDES:
        match = re.search(r"^set\s+pad_order\(" + side + r"\)\s+\{([^{}]*)\}", text, re.M)
        if not match:
            raise Failure(f"{path}: no pad_order({side})")
        order += [(side, token) for token in match.group(1).split()]
    masters = {}
    for token in SUPPLIES:
        match = re.search(r"^set\s+supply_pad_master\(" + token + r"\)\s+(\S+)\s*$", text, re.M)
        if not match:
            raise Failure(f"{path}: no supply_pad_master({token})")
        masters[token] = match.group(1)
    return order, masters


def read_checked_bound(root, file, port):
    path = root / file
    try:
        text = open(path).read().replace("\\\n", " ")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    found = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["set_max_delay"] and re.search(r"-to\s+\[get_ports\s+\{?" + re.escape(port) + r"\}?\]", line):
            value = [word for word in words[1:] if NUMBER.fullmatch(word)]
            if len(value) != 1:
                raise Failure(f"{path}: cannot read the bound of the set_max_delay to {port}: {line.strip()}")
            found.append(float(value[0]))
    if len(found) != 1:
        raise Failure(f"{path} has {len(found)} set_max_delay commands to {port}, expected one")
    return found[0]


# CONSTRAINTS OF ONE MODE
class Constraints:
    def __init__(self, corner):
        self.clocks = {}
        self.delays = collections.defaultdict(dict)
        self.bounds = {}
        self.cut = collections.defaultdict(set)
        self.held = {}
        self.loads = {}
        self.transitions = collections.defaultdict(dict)
        self.drivers = {}
        self.edge_uncertainty = collections.defaultdict(dict)
        for command in corner.sdc:
            reader = getattr(self, command.name, None)
            if reader and command.name in OPTIONS:
                reader(command)

    def create_clock(self, command):
        for port in names(command.positional[0], "ports", command.where):
            self.clocks[port] = (command.keys["-name"][0], f"{float(command.keys['-period'][0]):.3f} period")

    def create_generated_clock(self, command):
        source = names(command.keys["-source"][0], "ports", command.where) if "-source" in command.keys else ["?"]
        ratio = " ".join(f"{key.strip('-').replace('_', ' ')} {value[0]}" for key, value in command.keys.items()
                         if key in ("-divide_by", "-multiply_by", "-edges"))
        for port in names(command.positional[0], "ports", command.where):
            self.clocks[port] = (command.keys["-name"][0], f"generated from {', '.join(source)}, {ratio}".rstrip(", "))

    def set_clock_uncertainty(self, command):
        ends = []
        for edge in ("rise", "fall"):
            for direction in ("from", "to"):
                for word in command.keys.get(f"-{edge}_{direction}", []):
                    ends.append((direction, f"{', '.join(names(word, 'clocks', command.where))} {edge}"))
        if not ends:
            return
        start = [name for direction, name in ends if direction == "from"]
        end = [name for direction, name in ends if direction == "to"]
        if len(start) != 1 or len(end) != 1:
            raise Failure(f"{command.where}: cannot read the inter-clock uncertainty: edges {ends}")
        checks = [check for check in ("-setup", "-hold") if check in command.flags] or ["-setup", "-hold"]
        for check in checks:
            self.edge_uncertainty[(start[0], end[0])][check] = float(command.positional[0])

    def set_input_delay(self, command):
        if "-clock" not in command.keys:
            raise Failure(f"{command.where}: {command.name} without -clock")
        clock = names(command.keys["-clock"][0], "clocks", command.where)
        if len(clock) != 1:
            raise Failure(f"{command.where}: {command.name} names {len(clock)} clocks")
        clock = clock[0]
        if "-clock_fall" in command.flags:
            clock += " fall"
        if "-reference_pin" in command.keys:
            clock += f" at {' '.join(objects(command.keys['-reference_pin'][0], command.where))}"
        sides = [side for side in ("max", "min") if f"-{side}" in command.flags] or ["max", "min"]
        for port in names(command.positional[1], "ports", command.where):
            for side in sides:
                value = float(command.positional[0])
                known = self.delays[port].setdefault(clock, {})
                if side in known and known[side] != value:
                    raise Failure(f"{command.where}: a second {side} delay on {port} against {clock}")
                known[side] = value

    set_output_delay = set_input_delay

    def set_max_delay(self, command):
        ports = []
        for key in ("-from", "-to"):
            for word in command.keys.get(key, []):
                ports += [item.partition(":")[2] for item in objects(word, command.where)
                          if item.startswith("ports:")]
        for port in ports:
            if port in self.bounds and self.bounds[port] != float(command.positional[0]):
                raise Failure(f"{command.where}: a second set_max_delay on {port}")
            self.bounds[port] = float(command.positional[0])

    # Only a cut of every path from or to a port counts: a cut that is
    # narrowed by another option leaves the port's other paths timed.
    def set_false_path(self, command):
        keys = set(command.keys) - {"-comment"}
        if len(keys) != 1 or keys & {"-through", "-rise_through", "-fall_through"}:
            return
        if command.flags & {"-rise", "-fall"}:
            return
        sides = {"-setup": {"max"}, "-hold": {"min"}}
        cut = set().union(*(sides[flag] for flag in command.flags if flag in sides)) or {"max", "min"}
        for word in command.keys.get("-from", []) + command.keys.get("-to", []):
            for item in objects(word, command.where):
                if item.startswith("ports:"):
                    self.cut[item.partition(":")[2]] |= cut

    def set_case_analysis(self, command):
        for port in names(command.positional[1], "ports", command.where):
            self.held[port] = command.positional[0]

    def set_load(self, command):
        if "-wire_load" in command.flags:
            return
        for port in names(command.positional[1], "ports", command.where):
            self.loads[port] = float(command.positional[0]) / 1000.0

    def set_input_transition(self, command):
        sides = [side for side in ("max", "min") if f"-{side}" in command.flags] or ["max", "min"]
        for port in names(command.positional[1], "ports", command.where):
            for side in sides:
                self.transitions[port][side] = float(command.positional[0])

    def set_driving_cell(self, command):
        cell = command.keys.get("-lib_cell", ["?"])[0]
        for port in names(command.positional[0], "ports", command.where):
            self.drivers[port] = cell

    def budget(self):
        return (dict(self.clocks), {port: dict(value) for port, value in self.delays.items()}, dict(self.bounds),
                {port: set(value) for port, value in self.cut.items()}, dict(self.held))

    def board(self):
        return (dict(self.loads), {port: dict(value) for port, value in self.transitions.items()},
                dict(self.drivers), {pair: dict(value) for pair, value in self.edge_uncertainty.items()})


# ROWS
def ns(value):
    return f"{value:.3f}"


def grouped(values, noun):
    counts = collections.Counter(values.values())
    if len(counts) == 1:
        return f"{next(iter(counts))} on every {noun} ({len(values)})"
    parts = []
    for value, count in counts.most_common():
        ports = [port for port in values if values[port] == value]
        parts.append(f"{value} on {', '.join(ports) if count <= 3 else f'{count} {noun}s'}")
    return "; ".join(parts)


def worst_slacks(corner, ports):
    found = collections.defaultdict(list)
    for side, lines in corner.slacks.items():
        for value, role, at_port, end, start, where in lines:
            if at_port:
                if end not in ports:
                    raise Failure(f"{where}: the endpoint {end} is marked as a port but has no port line")
                found[(end, side)].append((value, role))
            if start in ports:
                found[(start, side)].append((value, role))
    return {key: min(values) for key, values in found.items()}


def budget_text(budget, bound, hold_cut, source):
    def both(high, low):
        low = "cut" if hold_cut else (ns(low) if low is not None else "")
        return f"{high} / {low}" if low else high

    if bound is not None:
        # A zero input or output delay beside a bound only marks the pin.
        highs = [values["max"] for values in budget.values() if values.get("max")]
        lows = [values["min"] for values in budget.values() if "min" in values]
        high = f"{ns(bound)} bound" + (f" ({Path(source).name})" if source else "")
        high += f" after {ns(max(highs))}" if highs else ""
        return both(high, min(lows) if lows else None)
    texts = [(clock, both(ns(values["max"]) if "max" in values else "", values.get("min")))
             for clock, values in sorted(budget.items())]
    if len(texts) == 1:
        return texts[0][1]
    return "; ".join(f"{clock} {text}" for clock, text in texts)


def mode_rows(mode, corners, order, masters, root):
    slow = corners[CORNERS[0][0]]
    ports = slow.ports
    constraints = {label: Constraints(corner) for label, corner in corners.items()}
    for label, corner in corners.items():
        if list(corner.ports) != list(ports) or any(corner.ports[name].direction != ports[name].direction
                                                   for name in ports):
            raise Failure(f"{corner.path} lists other ports than {slow.path}")
        if constraints[label].budget() != constraints[CORNERS[0][0]].budget():
            raise Failure(f"{corner.path} holds other budgets than {slow.path}, and the table has one budget column")
    sdc = constraints[CORNERS[0][0]]
    clocks, delays, bounds, cut, held = sdc.budget()
    worst = {label: worst_slacks(corner, ports) for label, corner in corners.items()}

    # Every port of the run must stand in the pad list, and every signal pad
    # of the list must be a port of the run.
    listed = [token for _, token in order]
    unplaced = [name for name in ports if name not in listed]
    if unplaced:
        raise Failure(f"{mode}: ports of {slow.path} that pad_order does not place: {', '.join(unplaced)}")
    missing = [token for token in listed if token not in ports and token not in SUPPLIES]
    if missing:
        raise Failure(f"{mode}: pads of pad_order that {slow.path} has no port line for: {', '.join(missing)}")
    supply_count = collections.Counter(token for token in listed if token in SUPPLIES)
    for label, corner in corners.items():
        for token in SUPPLIES:
            if corner.pads[masters[token]] != supply_count[token]:
                raise Failure(f"{corner.path} has {corner.pads[masters[token]]} {masters[token]} pads, "
                              f"pad_order lists {supply_count[token]} {token}")

    rows, untimed, used = [], [], set()
    for token in dict.fromkeys(listed):
        if token in SUPPLIES:
            rows.append([token, "supply", "", f"supply, {supply_count[token]} pads"] + ["supply"] * 4)
            continue
        port = ports[token]
        if port.clock:
            if token not in clocks:
                raise Failure(f"{slow.path}: port {token} carries a clock, but no clock is created on it")
            rows.append([token, port.direction, clocks[token][0], f"clock, {clocks[token][1]}"] + ["clock"] * 4)
            continue
        if token in held:
            rows.append([token, port.direction, "", f"held at {held[token]} by case analysis"]
                        + [f"held at {held[token]}"] * 4)
            continue
        if port.tied:
            rows.append([token, port.direction, "", "tied in the netlist"] + ["tied"] * 4)
            continue

        timed = {(label, side): worst[label].get((token, side)) for label in worst for side in ("max", "min")}
        budget = delays.get(token, {})
        if not budget and token not in bounds:
            if any(timed.values()):
                raise Failure(f"{mode}: port {token} has timed paths but no input or output delay and no bound")
            if port.constant:
                rows.append([token, port.direction, "", "constant in this mode, no budget"] + ["constant"] * 4)
                continue
            raise Failure(f"{mode}: port {token} ({port.direction}) has no budget and no timed path in {slow.path}")
        used.add(token)

        sides = {side for clock in budget.values() for side in clock}
        if token in bounds:
            sides.add("max")
        sides -= cut.get(token, set())
        cells, missed = [], []
        for label, _ in CORNERS:
            for side in ("max", "min"):
                found = timed[(label, side)]
                if found:
                    value, role = found
                    cells.append(ns(value) + (f" ({role})" if role in ("recovery", "removal") else ""))
                elif side in cut.get(token, set()):
                    cells.append("cut")
                elif side in sides:
                    cells.append("no timed path")
                    missed.append(f"{'setup' if side == 'max' else 'hold'} {label}")
                else:
                    cells.append(f"no {side} budget")
        if missed:
            untimed.append((token, port.constant, missed))

        source = CHECKED_BOUNDS.get((mode, token)) if token in bounds else None
        if source:
            expected = read_checked_bound(root, source, token)
            if abs(expected - bounds[token]) > 5e-7:
                raise Failure(f"{mode}: {source} bounds {token} to {expected}, the run timed {bounds[token]}")
        text = budget_text(budget, bounds.get(token), "min" in cut.get(token, set()), source)
        rows.append([token, port.direction, ", ".join(clock for clock, _ in sorted(budget.items())) or "",
                     text] + cells)

    for label in worst:
        stray = sorted({port for port, _ in worst[label]} - used)
        if stray:
            raise Failure(f"{corners[label].path}: timed paths start or end at ports that take no slack: "
                          f"{', '.join(stray)}")
    return rows, untimed, sdc.board(), ports


def board_cells(board, ports):
    loads, transitions, drivers, edges = board
    outputs = [name for name, port in ports.items() if port.direction != "input"]
    inputs = [name for name, port in ports.items() if port.direction != "output"]
    unloaded = [name for name in outputs if name not in loads]
    if unloaded:
        raise Failure(f"outputs without a set_load: {', '.join(unloaded)}")
    undriven = [name for name in inputs if name not in drivers and set(transitions.get(name, {})) != {"max", "min"}]
    if undriven:
        raise Failure(f"inputs without a max and min set_input_transition or a set_driving_cell: {', '.join(undriven)}")
    load = grouped({name: f"{loads[name]:.3f}" for name in outputs}, "output")
    slews = {name: f"{ns(transitions[name]['max'])} / {ns(transitions[name]['min'])}"
             for name in inputs if name not in drivers}
    slews.update({name: f"driving cell {drivers[name]}" for name in inputs if name in drivers})
    edge = "; ".join(f"{start} to {end}: " + " / ".join(ns(checks[check]) if check in checks else "none"
                                                         for check in ("-setup", "-hold"))
                     for (start, end), checks in sorted(edges.items())) or "none"
    return load, grouped(slews, "input"), edge


# INCLUDE
def escape(text):
    return re.sub(r"([\\*`|])", r"\\\1", text)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}" if row[0] else "   * -")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Port budgets and slacks of a sign-off run, as an RST include")
    parser.add_argument("folder", help="sign-off run folder, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--run", required=True, help="name of the run, as the include names it")
    parser.add_argument("--commit", required=True, help="commit of the layout that the run signed off")
    parser.add_argument("--out", default=str(ROOT / "doc/io_timing.inc"))
    parser.add_argument("--root", default=str(ROOT), help="project root, for flow/settings.tcl and constraints/")
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
            raise Failure(f"--commit {args.commit} is not a commit hash")
        if not args.run.strip():
            raise Failure("--run is empty")
        folder, root = Path(args.folder), Path(args.root)
        if not folder.is_dir():
            raise Failure(f"no run folder {folder}")
        for mode in MODES:
            for _, corner in CORNERS:
                for file in ("sta.tsv", "effective.sdc"):
                    if not (folder / "timing" / mode / corner / file).is_file():
                        raise Failure(f"{folder}: no timing/{mode}/{corner}/{file}")
        order, masters = read_pad_order(root / "flow/settings.tcl")

        tables, boards, notes = [], {}, []
        for mode in MODES:
            corners = {label: read_facts(folder / "timing" / mode / corner / "sta.tsv",
                                         folder / "timing" / mode / corner / "effective.sdc")
                       for label, corner in CORNERS}
            rows, untimed, board, ports = mode_rows(mode, corners, order, masters, root)
            boards[mode] = board_cells(board, ports)
            tables.append((mode, rows, untimed))
            for port, constant, missed in untimed:
                notes.append(f"{mode}: {port}: no timed path ({', '.join(missed)})"
                             + (", constant in this mode" if constant else ""))
    except Failure as failure:
        sys.stderr.write(f"io_timing: {failure}\n")
        sys.exit(1)

    run = escape(args.run.strip())
    corner_names = " and ".join(name for _, name in CORNERS)
    legend = (
        f'The figures come from sign-off run "{run}" (commit {args.commit}), at {corner_names}. '
        "Each slack is the worst setup (max) or hold (min) check among sign-off's paths that start at "
        "the input or end at the output, in ns, and a recovery or removal check is marked. Sign-off "
        "lists the worst path of each endpoint only, so for an input the figure is the worst of the "
        'endpoints whose worst path starts there, and "no timed path" means that no such endpoint was '
        "found. The budget is the input or output delay of the mode's constraints against its clock at "
        "the pin, max / min. A bound is a set_max_delay -ignore_clock_latency from or to the pin, and "
        '"cut" marks a check removed by set_false_path. Rows follow the pads as the pad_order lists of '
        "``flow/settings.tcl`` give them (west, east, north, south), with each supply net once, at its "
        "first pad.")
    lines = textwrap.wrap(f'Generated by scripts/io_timing.py from sign-off run "{run}" (commit '
                          f"{args.commit}), folder {args.folder}. Rerun the generator rather than "
                          "editing this file.", 76, break_on_hyphens=False)
    lines = [".. " + lines[0]] + ["   " + line for line in lines[1:]] + [""]
    lines += textwrap.wrap(legend, 79, break_on_hyphens=False) + [""]
    lines += list_table(
        "Board figures as timed",
        ["assumption", "func", "shift"],
        [["load on the outputs (pF)", boards["func"][0], boards["shift"][0]],
         ["input transition max / min (ns, core library thresholds)", boards["func"][1], boards["shift"][1]],
         ["clock uncertainty by edge, setup / hold (ns)", boards["func"][2], boards["shift"][2]]])
    header = ["port", "direction", "clock", "budget max / min (ns)", "setup slow", "hold slow",
              "setup fast", "hold fast"]
    for mode, rows, untimed in tables:
        lines += list_table(f"Port slacks, {mode} mode", header,
                            [[escape(cell) for cell in row] for row in rows])
        if untimed:
            constant = [port for port, is_constant, _ in untimed if is_constant]
            other = [port for port, is_constant, _ in untimed if not is_constant]
            if constant:
                lines += textwrap.wrap(f"In {mode} mode {', '.join(constant)} have a budget but no timed "
                                       "path, because each is constant in that mode.", 79) + [""]
            if other:
                lines += textwrap.wrap(f"In {mode} mode {', '.join(other)} have a budget but no timed "
                                       "path.", 79) + [""]
    text = "\n".join(lines).rstrip("\n") + "\n"
    with open(args.out, "w") as out:
        out.write(text)

    print(f"io_timing: wrote {args.out} from {args.folder} ({args.run}, {args.commit})")
    for mode, rows, _ in tables:
        print(f"io_timing: {mode}: {len(rows)} rows")
    for note in notes:
        print(f"io_timing: {note}")
    if not notes:
        print("io_timing: every port with a budget has a timed path")


if __name__ == "__main__":
    main()
