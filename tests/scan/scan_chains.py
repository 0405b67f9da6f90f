import argparse
import math
import os
import re
import sys

HEADER = ["chain", "position", "instance", "edge", "scan_in", "scan_out", "role"]
TX_PORTS = [f"tx_data[{bit}]" for bit in range(16)] + ["tx_valid", "tx_sog", "tx_uncorrectable"]
TEST_MODE_PORT = "test_mode"
SCAN_ENABLE_PORT = "scan_en"

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq?_\d+$")
TEST_MUX = re.compile(r"sg13g2_mux2_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SPARE = re.compile(r"spare_\w+_\d{2}_\w+$")
PLAIN_CLASSES = ("tx pad register", "chain head", "free spare with open output", "other")
INPUT_PAD = r"sg13g2_IOPadIn"
OUTPUT_PAD = r"sg13g2_IOPadOut\w+"
CONSTANTS = ("1'b0", "1'b1")
EDGE_WORDS = {"rise": "rising", "fall": "falling"}

# Bench timing, as fractions of the shift period after the rising edge.
DRIVE = 16 / 40
STROBE = 15 / 40


# CHAIN FILE
def read_chains(path, chains):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ValueError(f"{path}: header {header}, expected {HEADER}")
        for number, line in enumerate(handle, start=2):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: cannot parse '{line}'")
            chain, position = int(fields[0]), int(fields[1])
            instance, edge, scan_in, scan_out, role = fields[2:]
            if edge not in ("rise", "fall"):
                raise ValueError(f"{path}:{number}: edge '{edge}'")
            if role not in ("head", "scan", "pad"):
                raise ValueError(f"{path}:{number}: role '{role}'")
            if chain >= chains:
                raise ValueError(f"{path}:{number}: chain {chain}, only {chains} expected")
            if scan_in != f"rx_data[{chain}]" or scan_out != f"tx_data[{chain}]":
                raise ValueError(f"{path}:{number}: chain {chain} runs from {scan_in} to {scan_out}")
            rows.setdefault(chain, []).append((position, instance, edge, role))

    result = []
    for chain in range(chains):
        entries = sorted(rows.get(chain, []))
        if not entries:
            raise ValueError(f"{path}: chain {chain} is missing")
        positions = [entry[0] for entry in entries]
        if positions != list(range(len(entries))):
            raise ValueError(f"{path}: chain {chain} positions are not 0 to {len(entries) - 1}")
        result.append([(instance, edge, role) for _, instance, edge, role in entries])
    return result


# NETLIST
# A flat structural netlist: instances of kit cells with named pins, and
# assign statements, which join two nets into one.
TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
KEYWORDS = {"wire", "reg", "supply0", "supply1", "tri"}
DIRECTIONS = {"input", "output", "inout"}


def tokens(text):
    position = 0
    text = COMMENTS.sub(" ", text)
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise ValueError(f"unexpected text '{skipped.strip()[:40]}'")
        position = match.end()
        kind = match.lastgroup
        yield kind, match.group(kind)
    if text[position:].strip():
        raise ValueError(f"unexpected text '{text[position:].strip()[:40]}'")


class Netlist:
    def __init__(self):
        self.instances = {}                     # name: (master, {pin: net})
        self.alias = {}
        self.ports = set()

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first == second:
            return
        if second in CONSTANTS:
            self.alias[first] = second
        else:
            self.alias[second] = first


def constant(text):
    digits = re.sub(r"^\d*'[sS]?[bBoOdDhH]\s*", "", text).replace("_", "")
    if re.fullmatch(r"0+", digits):
        return "1'b0"
    if text.lower().endswith("'b1") or re.fullmatch(r"0*1", digits):
        return "1'b1"
    return text


def parse_expression(stream, index):
    """One scalar net: a name, a bit of a bus, an escaped name or a constant."""
    kind, value = stream[index]
    if kind == "number":
        return constant(value), index + 1
    if kind not in ("name", "escaped"):
        raise ValueError(f"cannot read a net at '{value}'")
    if index + 3 < len(stream) and stream[index + 1][1] == "[" and stream[index + 3][1] == "]":
        return f"{value}[{stream[index + 2][1]}]", index + 4
    return value, index + 1


def read_netlist(path, top):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    netlist = Netlist()
    index = 0
    found = False
    while index < len(stream):
        if stream[index] != ("name", "module"):
            index += 1
            continue
        name = stream[index + 1][1]
        end = next(i for i in range(index, len(stream)) if stream[i] == ("name", "endmodule"))
        if name == top:
            found = True
            read_module(stream[index:end], netlist)
        index = end + 1
    if not found:
        raise ValueError(f"{path}: no module {top}")
    return netlist


def read_module(stream, netlist):
    statements = []
    start = 0
    for index, token in enumerate(stream):
        if token == ("symbol", ";"):
            statements.append(stream[start:index])
            start = index + 1
    for statement in statements[1:]:
        if not statement:
            continue
        head = statement[0][1]
        if statement[0][0] == "name" and head in KEYWORDS:
            continue
        elif statement[0][0] == "name" and head in DIRECTIONS:
            netlist.ports.update(port_names(statement))
        elif head == "assign":
            left, index = parse_expression(statement, 1)
            if statement[index][1] != "=":
                raise ValueError(f"cannot read assign to {left}")
            right, _ = parse_expression(statement, index + 1)
            netlist.join(left, right)
        else:
            read_instance(statement, netlist)


def port_names(statement):
    """The scalar ports of a direction declaration, one for each bit of a bus."""
    words = [value for kind, value in statement[1:] if not (kind == "name" and value in KEYWORDS)]
    bits = [None]
    if words and words[0] == "[":
        if len(words) < 5 or words[2] != ":" or words[4] != "]" or not (words[1].isdigit() and words[3].isdigit()):
            raise ValueError(f"cannot read the range in '{' '.join(words[:6])}'")
        low, high = sorted((int(words[1]), int(words[3])))
        bits = list(range(low, high + 1))
        words = words[5:]
    names = [word for word in words if word != ","]
    if not names or len(names) * 2 - 1 != len(words):
        raise ValueError(f"cannot read the ports of '{' '.join(words[:6])}'")
    return [name if bit is None else f"{name}[{bit}]" for name in names for bit in bits]


def read_instance(statement, netlist):
    master = statement[0][1]
    index = 1
    if statement[index][1] == "#":
        depth = 0
        index += 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[index][1], 0)
            index += 1
            if depth == 0:
                break
    name = statement[index][1]
    if statement[index + 1][1] != "(":
        raise ValueError(f"cannot read instance {name} of {master}")
    pins = {}
    index += 2
    while index < len(statement) and statement[index][1] != ")":
        if statement[index][1] == ",":
            index += 1
            continue
        if statement[index][1] != ".":
            raise ValueError(f"{name}: pins are not connected by name")
        pin = statement[index + 1][1]
        index += 3
        if statement[index][1] == ")":
            index += 1
            continue
        if statement[index][1] == "{":
            depth_end = next(i for i in range(index, len(statement)) if statement[i][1] == "}")
            pins[pin] = None
            index = depth_end + 2
            continue
        net, index = parse_expression(statement, index)
        if statement[index][1] != ")":
            raise ValueError(f"{name}: cannot read the net on pin {pin}")
        pins[pin] = net
        index += 1
    netlist.instances[name] = (master, pins)


def read_models(paths):
    """Output pins of every cell in the kit's Verilog models, and which
    cells are flip-flops (built on one of the kit's flip-flop primitives),
    each marked True where it has a scan enable."""
    outputs = {}
    flip_flops = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENTS.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {"input": set(), "output": set()}
            for declaration in re.finditer(r"\b(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", match.group(2)):
                pins[declaration.group(1)].update(pin.strip() for pin in declaration.group(2).split(",") if pin.strip())
            outputs[match.group(1)] = pins["output"]
            if re.search(r"\bihp_dff\w*\s*(\w+\s*)?\(", match.group(2)):
                flip_flops[match.group(1)] = "SCE" in pins["input"]
    return outputs, flip_flops


class Connectivity:
    def __init__(self, netlist, outputs, flip_flops):
        self.netlist = netlist
        self.outputs = outputs
        self.flip_flops = flip_flops
        self.drivers = {}
        self.loads = {}
        self.unknown = set()
        self.pins = {}                          # net: every (instance, pin) on it, modelled or not
        self.ports = {netlist.net(port) for port in netlist.ports}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.pins.setdefault(netlist.net(net), []).append((name, pin))
            if master not in outputs:
                self.unknown.add(master)
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                net = netlist.net(net)
                if pin in outputs[master]:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin(self, name, pin):
        net = self.netlist.instances[name][1].get(pin)
        return None if net is None else self.netlist.net(net)

    def source(self, net):
        """What drives net through buffers, delay cells and inverters: a
        (instance, pin) or a constant, with the number of inversions."""
        inversions = 0
        for _ in range(64):
            if net is None:
                return None, inversions
            if net in CONSTANTS:
                return net, inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions
            name, pin = drivers[0]
            master = self.master(name)
            if BUFFER.match(master):
                net = self.pin(name, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.pin(name, "A")
            else:
                return (name, pin), inversions
        return None, inversions

    def sinks(self, net, inversions=0):
        """The pins that net reaches through buffers, delay cells and
        inverters, each with the number of inversions on the way."""
        found = []
        for name, pin in self.loads.get(net, []):
            master = self.master(name)
            if BUFFER.match(master) and pin == "A":
                output = self.pin(name, "X")
                found.extend(self.sinks(output, inversions) if output is not None else [])
            elif INVERTER.match(master) and pin == "A":
                output = self.pin(name, "Y")
                found.extend(self.sinks(output, inversions + 1) if output is not None else [])
            else:
                found.append((name, pin, inversions))
        return found

    def output_loads(self, name):
        """Each output pin of the instance whose net reaches another pin
        or a port, with that net and what it reaches."""
        master, pins = self.netlist.instances[name]
        found = []
        for pin in sorted(self.outputs.get(master, ())):
            net = self.pin(name, pin)
            if net is None:
                continue
            reached = [describe(other) for other in self.pins.get(net, []) if other != (name, pin)]
            if net in self.ports:
                reached.append(f"port {net}")
            if reached:
                found.append((pin, net, reached))
        return found

    def pad_on_port(self, port, pattern):
        net = self.netlist.net(port)
        found = [name for name, pin in self.loads.get(net, []) + self.drivers.get(net, [])
                 if pin == "pad" and re.fullmatch(pattern, self.master(name))]
        return found[0] if len(found) == 1 else None


def describe(source):
    if source is None:
        return "nothing"
    if isinstance(source, str):
        return source
    return f"{source[0]}/{source[1]}"


# CHECKS
def check_structure(chains, connectivity):
    errors = []
    instances = connectivity.netlist.instances

    def core_net(port):
        pad = connectivity.pad_on_port(port, INPUT_PAD)
        if pad is None:
            errors.append(f"no single input pad on port {port}")
            return None
        return (pad, "p2c")

    test_mode = core_net(TEST_MODE_PORT)
    scan_enable = core_net(SCAN_ENABLE_PORT)

    # TX PAD REGISTERS
    # Each tx port's register, found from the port through its output pad.
    pad_registers = {}
    for port in TX_PORTS:
        pad = connectivity.pad_on_port(port, OUTPUT_PAD)
        if pad is None:
            errors.append(f"no single output pad on port {port}")
            continue
        source, inversions = connectivity.source(connectivity.pin(pad, "c2p"))
        if not isinstance(source, tuple) or source[1] != "Q" or inversions % 2:
            errors.append(f"{port} is driven by {describe(source)} with {inversions} inversions, not by a register's Q")
            continue
        register = source[0]
        master = connectivity.master(register)
        if not PLAIN_FLOP.match(master):
            errors.append(f"tx pad register {register} of {port} is a {master}, not a plain flop")
        pad_registers[register] = port

    def through(name, pin, expected, what):
        """The pin's net must come from expected through buffers, delay
        cells or pairs of inverters."""
        if expected is None or expected[0] is None:
            return f"{pin} cannot be judged, as {what} was not found"
        source, inversions = connectivity.source(connectivity.pin(name, pin))
        if source != expected or inversions % 2:
            inverted = ", inverted" if inversions % 2 else ""
            return f"{pin} comes from {describe(source)}{inverted}, not from {what}"
        return None

    def clock_edge(name):
        source, inversions = connectivity.source(connectivity.pin(name, "CLK"))
        return "fall" if inversions % 2 else "rise"

    listed = {}
    for number, chain in enumerate(chains):
        roles = [role for _, _, role in chain]
        expected_roles = ["head"] + ["scan"] * (len(chain) - 2) + ["pad"]
        if len(chain) < 3 or roles != expected_roles:
            errors.append(f"chain {number}: roles are not one head, scan rows and one pad: {' '.join(roles[:3])} ... {' '.join(roles[-3:])}")
        previous = None
        for position, (name, edge, role) in enumerate(chain):
            where = f"chain {number} position {position} ({role})"
            problems = []
            if name in listed:
                errors.append(f"{where}: {name} is also in chain {listed[name]}")
            listed[name] = number
            if name not in instances:
                errors.append(f"{where}: {name} is not in the netlist")
                previous = None
                continue
            master, pins = instances[name]
            if clock_edge(name) != edge:
                problems.append(f"clocked on the {EDGE_WORDS[clock_edge(name)]} edge, listed as {edge}")

            if role == "head":
                if not PLAIN_FLOP.match(master) or "SCD" in pins:
                    problems.append(f"{master} is no plain flop")
                if edge != "fall":
                    problems.append("a head flop must take the falling edge")
                reset, inversions = connectivity.source(connectivity.pin(name, "RESET_B"))
                high = (reset == "1'b1" or (isinstance(reset, tuple) and reset[1] == "L_HI")) != bool(inversions % 2)
                if not high:
                    problems.append(f"RESET_B comes from {describe(reset)}, not from a tie high")
                pad = connectivity.pad_on_port(f"rx_data[{number}]", INPUT_PAD)
                problems.append(through(name, "D", (pad, "p2c"), f"the core net of rx_data[{number}]"))
                # In functional mode the heads are cut from rx_data, which
                # holds only while their outputs reach no pin but SCD.
                sinks = connectivity.sinks(connectivity.pin(name, "Q"))
                if len(chain) < 2 or [sink[:2] for sink in sinks] != [(chain[1][0], "SCD")] or sinks[0][2] % 2:
                    problems.append(f"Q reaches {', '.join(describe(sink[:2]) for sink in sinks) or 'nothing'}, "
                                    f"not the next row's SCD alone")
            elif role == "scan":
                if not SCAN_FLOP.match(master):
                    problems.append(f"{master} is no scan flop")
                else:
                    problems.append(through(name, "SCD", (previous, "Q"), f"{previous}/Q"))
                    problems.append(through(name, "SCE", scan_enable, "scan_en"))
                if edge != "rise":
                    problems.append("scan flops must take the rising edge")
            else:
                if not PLAIN_FLOP.match(master) or "SCD" in pins:
                    problems.append(f"{master} is no plain flop")
                if pad_registers.get(name) != f"tx_data[{number}]":
                    problems.append(f"it is not the pad register of tx_data[{number}]")
                mux, inversions = connectivity.source(connectivity.pin(name, "D"))
                if not isinstance(mux, tuple) or mux[1] != "X" or inversions % 2 or not TEST_MUX.match(connectivity.master(mux[0])):
                    problems.append(f"D comes from {describe(mux)}, not from a test mux")
                else:
                    problems.append(through(mux[0], "S", test_mode, "test_mode"))
                    problems.append(through(mux[0], "A1", (previous, "Q"), f"{previous}/Q"))
            errors.extend(f"{where}: {name}: {problem}" for problem in problems if problem)
            previous = name

    # COVERAGE OF THE NETLIST
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    scan_rows = {name for chain in chains for name, _, role in chain if role == "scan"}
    for name in sorted(scan_flops - scan_rows):
        errors.append(f"{name} ({instances[name][0]}) is in no chain")
    for name, port in sorted(pad_registers.items(), key=lambda item: TX_PORTS.index(item[1])):
        if name in scan_flops:
            errors.append(f"tx pad register {name} of {port} is a scan flop")
        if name in listed and not (port == f"tx_data[{listed[name]}]" and chains[listed[name]][-1][0] == name):
            errors.append(f"tx pad register {name} of {port} stands in chain {listed[name]} other than as its pad row")
    if len(pad_registers) != len(TX_PORTS):
        errors.append(f"{len(pad_registers)} tx pad registers found, {len(TX_PORTS)} expected")

    # PLAIN FLOPS
    # Only the tx pad registers and the chain heads may hold state outside
    # the chains. Any other plain flop, a spare put to use by a metal fix
    # among them, fails once its output drives a net.
    heads = {name for chain in chains for name, _, role in chain if role == "head"}
    plain_classes = dict.fromkeys(PLAIN_CLASSES, 0)
    for name, (master, _) in sorted(instances.items()):
        if connectivity.flip_flops.get(master) is not False:
            continue
        if name in pad_registers:
            plain_classes["tx pad register"] += 1
            continue
        if name in heads:
            plain_classes["chain head"] += 1
            continue
        loads = connectivity.output_loads(name)
        for pin, net, reached in loads:
            more = f" and {len(reached) - 3} more" if len(reached) > 3 else ""
            errors.append(f"{name} ({master}) is a plain flop that is neither a tx pad register nor a chain head, "
                          f"and its {pin} drives {net} into {', '.join(reached[:3])}{more}")
        if not loads and SPARE.match(name):
            plain_classes["free spare with open output"] += 1
        else:
            plain_classes["other"] += 1
    return errors, scan_flops, pad_registers, plain_classes


def latency(edges):
    """Rising edges from driving a bit on scan_in to strobing it on scan_out.

    A falling-edge flop takes its data half a cycle after the rising edge,
    so the falling-edge flop at a chain's head adds no cycle."""
    time = DRIVE
    for edge in edges:
        if edge == "rise":
            time = math.floor(time) + 1
        else:
            time = math.floor(time - 0.5) + 1.5
    return math.ceil(time - STROBE)


def kit_models():
    root = os.environ.get("PDK_ROOT")
    if not root:
        return []
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
            os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
            os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v")]


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of a netlist against the chain file and write the scan bench's expectations.")
    parser.add_argument("--chains", required=True, help="chain file of the stitching step")
    parser.add_argument("--netlist", required=True, help="flat netlist with the stitched chains")
    parser.add_argument("--top", default="rsd_chip")
    parser.add_argument("--cells", nargs="+", default=kit_models(), help="Verilog models of the kit's cells (default: from $PDK_ROOT)")
    parser.add_argument("--count", type=int, default=8, help="number of chains")
    parser.add_argument("--out", required=True, help="expectations for the bench ($readmemh)")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains, args.count)
        if not args.cells:
            raise ValueError("no cell models: give --cells or set PDK_ROOT")
        outputs, flip_flops = read_models(args.cells)
        if not any(flip_flops.values()) or all(flip_flops.values()):
            raise ValueError("the cell models lack scan or plain flip-flops")
        netlist = read_netlist(args.netlist, args.top)
    except (OSError, ValueError, IndexError, StopIteration) as error:
        sys.exit(f"scan_chains: {error}")
    connectivity = Connectivity(netlist, outputs, flip_flops)
    if connectivity.unknown:
        print(f"scan_chains: cells without a model, taken as driving nothing: {' '.join(sorted(connectivity.unknown))}")
    # A kit cell without its model could be a flop that no check sees.
    kit_unknown = sorted(master for master in connectivity.unknown if master.startswith("sg13g2_"))
    if kit_unknown:
        sys.exit(f"scan_chains: no model for the kit cells {' '.join(kit_unknown)}, so their flops cannot be judged")
    errors, scan_flops, pad_registers, plain_classes = check_structure(chains, connectivity)

    # The bench's expectations are written even for a faulty structure, so
    # that the shift runs and shows what the fault does.
    words = []
    for number, chain in enumerate(chains):
        edges = [edge for _, edge, _ in chain]
        expected = latency(edges)
        print(f"scan_chains: chain {number}: {len(chain)} rows ({len(chain) - 2} scan flops), latency {expected}")
        words.append(f"{len(chain):04x}{expected:04x}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(words) + "\n")
    rows = sum(len(chain) for chain in chains)
    print(f"scan_chains: {rows} rows in {len(chains)} chains, {len(scan_flops)} scan flops and "
          f"{len(pad_registers)} tx pad registers in the netlist")
    counts = ", ".join(f"{kind} {count}" for kind, count in plain_classes.items())
    print(f"scan_chains: {sum(plain_classes.values())} plain flops by class: {counts}")

    if errors:
        for error in errors[:20]:
            print(f"FAIL {error}")
        if len(errors) > 20:
            print(f"FAIL {len(errors) - 20} more faults")
        sys.exit("scan_chains: the netlist does not have the structure of the chain file")
    print("scan_chains: structure PASSED")


if __name__ == "__main__":
    main()
