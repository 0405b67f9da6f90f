#!/usr/bin/env python3
import argparse
import collections
import itertools
import os
import re
import sys

TOP = "rsd_chip"
TX_PORTS = [f"tx_data[{bit}]" for bit in range(16)] + ["tx_valid", "tx_sog", "tx_uncorrectable"]
HEADER = "port\tregister\tchain\tdriver"

PAD = "sg13g2_IOPadOut16mA"
BOND_PAD = "bondpad_70x70"
DRIVER = "sg13g2_buf_8"
REGISTER = "sg13g2_dfrbpq_1"
TEST_MUX = "sg13g2_mux2_1"
DELAY_CELLS = ("sg13g2_dlygate4sd3_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd1_1", "sg13g2_buf_1")

# PIN DIRECTIONS
# Output pins of the kit cells on these paths and around them. Every other
# pin counts as a load, the pad's c2p and pad pins included.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "p2c"}


def is_output(pin):
    return pin in OUTPUT_PINS


class Unreadable(Exception):
    pass


class Mismatch(Exception):
    pass


# NETLIST TOKENS
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.S | re.X)
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]\S+|\d+")


def plain(name):
    """An instance or net name as the layout database and the chain file
    give it, without the escape and its backslashes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Tokens:
    def __init__(self, text):
        self.text = text
        self.stream = self.scan()
        self.current = next(self.stream)

    def scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "other":
                self.fail(f"unexpected character {match.group()!r}", match.start())
            yield kind, match.group(), match.start()
        yield "end", "", len(self.text)

    def fail(self, message, position=None):
        if position is None:
            position = self.current[2]
        line = self.text.count("\n", 0, position) + 1
        raise Unreadable(f"netlist line {line}: {message}")

    def take(self):
        token = self.current
        if token[0] != "end":
            self.current = next(self.stream)
        return token

    def at(self, value):
        return self.current[0] in ("name", "symbol") and self.current[1] == value

    def expect(self, value):
        if not self.at(value):
            self.fail(f"expected '{value}', found '{self.current[1]}'")
        self.take()

    def identifier(self):
        kind, value, _ = self.current
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        self.take()
        return plain(value)

    def number(self):
        kind, value, _ = self.current
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an index, found '{value}'")
        self.take()
        return int(value)


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.port_of = {}

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name, span):
        first, last = span
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def index(self):
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    side = self.drivers if is_output(pin) else self.loads
                    side[self.root(net)].append((name, pin))
        for port in self.ports:
            self.port_of[self.root(port)] = port

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, ())
        if len(nets) != 1:
            raise Mismatch(f"{self.describe(name)} has {len(nets)} nets on pin {pin}")
        return self.root(nets[0])

    def describe(self, name):
        return f"{name} ({self.instances[name][0]})"

    def is_constant(self, net):
        return CONSTANT.fullmatch(net) is not None


def expression(tokens, netlist):
    """The nets, bit by bit, of one connection or side of an assign."""
    if tokens.at("{"):
        tokens.take()
        nets = expression(tokens, netlist)
        while tokens.at(","):
            tokens.take()
            nets += expression(tokens, netlist)
        tokens.expect("}")
        return nets
    kind, value, _ = tokens.current
    if kind == "number":
        tokens.take()
        return [value]
    name = tokens.identifier()
    if not tokens.at("["):
        return netlist.bits(name, netlist.ranges[name]) if name in netlist.ranges else [name]
    tokens.take()
    first = tokens.number()
    nets = [f"{name}[{first}]"]
    if tokens.at(":"):
        tokens.take()
        nets = netlist.bits(name, (first, tokens.number()))
    tokens.expect("]")
    return nets


def declaration(tokens, netlist, direction):
    if tokens.at("wire"):
        tokens.take()
    span = None
    if tokens.at("["):
        tokens.take()
        first = tokens.number()
        tokens.expect(":")
        last = tokens.number()
        tokens.expect("]")
        span = (first, last)
    while True:
        name = tokens.identifier()
        if span:
            netlist.ranges[name] = span
        if direction:
            for bit in netlist.bits(name, span) if span else [name]:
                netlist.ports[bit] = direction
        if not tokens.at(","):
            break
        tokens.take()
    tokens.expect(";")


def instance(tokens, netlist, master):
    while True:
        if tokens.at("#"):
            tokens.fail(f"parameters on a {master} instance")
        name = tokens.identifier()
        if name in netlist.instances:
            tokens.fail(f"two instances named {name}")
        pins = {}
        tokens.expect("(")
        while not tokens.at(")"):
            if not tokens.at("."):
                tokens.fail(f"connection by position on {name}")
            tokens.take()
            pin = tokens.identifier()
            tokens.expect("(")
            pins[pin] = () if tokens.at(")") else tuple(expression(tokens, netlist))
            tokens.expect(")")
            if tokens.at(","):
                tokens.take()
        tokens.take()
        netlist.instances[name] = (master, pins)
        if not tokens.at(","):
            break
        tokens.take()
    tokens.expect(";")


def module_body(tokens, netlist):
    if tokens.at("("):
        tokens.take()
        while not tokens.at(")"):
            tokens.identifier()
            if tokens.at(","):
                tokens.take()
        tokens.take()
    tokens.expect(";")
    while True:
        kind, word, _ = tokens.current
        if kind == "end":
            tokens.fail(f"module {TOP} has no endmodule")
        if kind == "name" and word == "endmodule":
            tokens.take()
            return
        if kind == "name" and word in ("input", "output", "inout"):
            tokens.take()
            declaration(tokens, netlist, word)
        elif kind == "name" and word in ("wire", "tri", "supply0", "supply1"):
            tokens.take()
            declaration(tokens, netlist, None)
        elif kind == "name" and word == "assign":
            tokens.take()
            while True:
                left = expression(tokens, netlist)
                tokens.expect("=")
                right = expression(tokens, netlist)
                if len(left) != len(right):
                    tokens.fail(f"assign of {len(right)} bits to {len(left)}")
                for first, second in zip(left, right):
                    netlist.join(first, second)
                if not tokens.at(","):
                    break
                tokens.take()
            tokens.expect(";")
        elif kind in ("name", "escaped"):
            instance(tokens, netlist, tokens.identifier())
        else:
            tokens.fail(f"unexpected '{word}' in module {TOP}")


def read_netlist(path):
    if not os.path.isfile(path):
        raise Unreadable(f"netlist {path} is missing")
    if os.path.getsize(path) == 0:
        raise Unreadable(f"netlist {path} is empty")
    with open(path, errors="strict") as handle:
        tokens = Tokens(handle.read())
    netlist = None
    while tokens.current[0] != "end":
        if not tokens.at("module"):
            tokens.fail(f"unexpected '{tokens.current[1]}' outside a module")
        tokens.take()
        name = tokens.identifier()
        if name == TOP:
            if netlist:
                tokens.fail(f"module {TOP} is defined twice")
            netlist = Netlist()
            module_body(tokens, netlist)
            continue
        while not tokens.at("endmodule"):
            if tokens.current[0] == "end":
                tokens.fail(f"module {name} has no endmodule")
            tokens.take()
        tokens.take()
    if netlist is None:
        raise Unreadable(f"netlist {path} has no module {TOP}")
    netlist.index()
    return netlist


# CHAIN FILE
Row = collections.namedtuple("Row", "port register chain driver")


def parse_row(line):
    fields = line.split("\t")
    if len(fields) != 4:
        raise ValueError(f"{len(fields)} fields, not 4")
    port, register, chain, driver = fields
    for label, value in (("port", port), ("register", register), ("driver", driver)):
        if not value or re.search(r"\s", value):
            raise ValueError(f"bad {label} '{value}'")
    cells = []
    for item in chain.split(" ") if chain else []:
        name, colon, master = item.rpartition(":")
        if not colon or not name or not master:
            raise ValueError(f"chain item '{item}' is not instance:master")
        cells.append((plain(name), master))
    return Row(port, plain(register), cells, plain(driver))


def read_chains(path):
    """Rows by port, and the problems of lines that name no tx output."""
    if not os.path.isfile(path):
        raise Unreadable(f"chain file {path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise Unreadable(f"chain file {path} is empty")
    if lines[0] != HEADER:
        raise Unreadable(f"chain file {path} does not begin with the header '{HEADER}'")
    rows, bad_ports, stray = {}, {}, []
    for number, line in enumerate(lines[1:], start=2):
        port = line.split("\t")[0]
        try:
            row = parse_row(line)
        except ValueError as error:
            message = f"line {number} unreadable: {error}"
            if port in TX_PORTS:
                bad_ports.setdefault(port, message)
            else:
                stray.append(message)
            continue
        if port not in TX_PORTS:
            stray.append(f"line {number}: '{port}' is not a tx output")
        elif port in rows or port in bad_ports:
            bad_ports[port] = f"listed again on line {number}"
        else:
            rows[port] = row
    return rows, bad_ports, stray


# PATH OF ONE PORT
def single(connections, what, kind):
    if len(connections) != 1:
        listed = ": " + ", ".join(f"{name}/{pin}" for name, pin in connections[:4]) if connections else ""
        raise Mismatch(f"{what} has {len(connections)} {kind}, not 1{listed}")
    return connections[0]


def stage_net(netlist, net, load, label):
    """The cell that drives net, which must reach load only."""
    if netlist.is_constant(net):
        raise Mismatch(f"{label} is tied to {net}")
    if net in netlist.port_of:
        raise Mismatch(f"{label} is also the port {netlist.port_of[net]}")
    single(netlist.loads[net], label, "loads")
    if netlist.loads[net][0] != load:
        raise Mismatch(f"{label} reaches {netlist.loads[net][0][0]}/{netlist.loads[net][0][1]}, not {load[0]}/{load[1]}")
    return single(netlist.drivers[net], label, "drivers")


def check_port(netlist, row):
    port = row.port
    if netlist.ports.get(port) != "output":
        raise Mismatch(f"no output port {port} in module {TOP}")
    port_net = netlist.root(port)
    connections = netlist.loads[port_net] + netlist.drivers[port_net]
    pads = [(name, pin) for name, pin in connections if netlist.instances[name][0] == PAD and pin == "pad"]
    pad = single(pads, f"port net {port_net}", f"{PAD} pads")[0]
    # The router writes the bond pad onto the port net beside the pad cell.
    bonds = [name for name, pin in connections if netlist.instances[name][0] == BOND_PAD and pin == "pad"]
    if len(bonds) > 1:
        raise Mismatch(f"port net {port_net} has {len(bonds)} {BOND_PAD} cells: {', '.join(bonds)}")
    others = [f"{name}/{pin}" for name, pin in connections if name != pad and name not in bonds]
    if others:
        raise Mismatch(f"port net {port_net} also reaches {', '.join(others[:4])}")

    net = netlist.pin_net(pad, "c2p")
    name, pin = stage_net(netlist, net, (pad, "c2p"), f"pad c2p net {net}")
    if name != row.driver:
        raise Mismatch(f"pad {pad} is driven by {netlist.describe(name)}, not by the recorded driver {row.driver}")
    if netlist.instances[name][0] != DRIVER:
        raise Mismatch(f"driver {name} is {netlist.instances[name][0]}, not {DRIVER}")
    if pin != "X":
        raise Mismatch(f"driver {name} drives the pad from pin {pin}, not X")

    for cell, master in row.chain:
        if master not in DELAY_CELLS:
            raise Mismatch(f"chain cell {cell} is recorded as {master}, not a delay cell")

    # Back from the driver, one chain cell at a time, to the register.
    load = (name, "A")
    expected = [(cell, master, f"chain cell {position} of {len(row.chain)}") for position, (cell, master)
                in reversed(list(enumerate(row.chain, start=1)))]
    expected.append((row.register, REGISTER, "register"))
    for cell, master, label in expected:
        net = netlist.pin_net(*load)
        name, pin = stage_net(netlist, net, load, f"net {net} into {load[0]}")
        if name != cell:
            raise Mismatch(f"{load[0]} is driven by {netlist.describe(name)}, the file records {label} {cell}")
        if netlist.instances[name][0] != master:
            raise Mismatch(f"{label} {cell} is {netlist.instances[name][0]} in the netlist, {master} in the file")
        output = "Q" if master == REGISTER else "X"
        if pin != output:
            raise Mismatch(f"{label} {cell} drives the path from pin {pin}, not {output}")
        load = (name, "D" if master == REGISTER else "A")

    net = netlist.pin_net(*load)
    if netlist.is_constant(net):
        raise Mismatch(f"register {row.register} has D tied to {net}")
    name, pin = single(netlist.drivers[net], f"D net {net} of {row.register}", "drivers")
    if netlist.instances[name][0] != TEST_MUX:
        raise Mismatch(f"register {row.register} takes D from {netlist.describe(name)}, not a {TEST_MUX}")
    runs = [(master, len(list(group))) for master, group in itertools.groupby(master for _, master in row.chain)]
    cells = " ".join(f"{master.replace('sg13g2_', '')} x{count}" for master, count in runs) or "no cells"
    return f"{row.register} -> {cells} -> {row.driver} -> {pad}"


def main():
    parser = argparse.ArgumentParser(description="Check the tx output paths of the final netlist against the chain file.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    results = {}
    try:
        rows, bad_ports, stray = read_chains(args.chains)
        netlist = read_netlist(args.netlist)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"tx_chains: {error}")
        for port in TX_PORTS:
            print(f"FAIL {port}: not checked")
        print(f"tx_chains: FAILED ({len(TX_PORTS)} of {len(TX_PORTS)})")
        return 1

    for message in stray:
        print(f"FAIL {message}")
    for port in TX_PORTS:
        if port in bad_ports:
            results[port] = (False, bad_ports[port])
        elif port not in rows:
            results[port] = (False, "not listed in the chain file")
        else:
            try:
                results[port] = (True, check_port(netlist, rows[port]))
            except Mismatch as error:
                results[port] = (False, str(error))
        passed, message = results[port]
        print(f"{'PASS' if passed else 'FAIL'} {port}: {message}")

    failed = sum(1 for passed, _ in results.values() if not passed)
    if failed or stray:
        print(f"tx_chains: FAILED ({failed} of {len(TX_PORTS)})")
        return 1
    print("tx_chains: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
