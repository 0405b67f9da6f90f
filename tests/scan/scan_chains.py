import argparse
import math
import re
import sys

HEADER = ["chain", "position", "instance", "edge", "scan_in", "scan_out"]
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

# Bench timing, as fractions of the shift period after the rising edge.
DRIVE = 16 / 40
STROBE = 15 / 40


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
            instance, edge, scan_in, scan_out = fields[2:]
            if edge not in ("rise", "fall"):
                raise ValueError(f"{path}:{number}: edge '{edge}'")
            if chain >= chains:
                raise ValueError(f"{path}:{number}: chain {chain}, only {chains} expected")
            if scan_in != f"rx_data[{chain}]" or scan_out != f"tx_data[{chain}]":
                raise ValueError(f"{path}:{number}: chain {chain} runs from {scan_in} to {scan_out}")
            rows.setdefault(chain, []).append((position, instance, edge))

    result = []
    for chain in range(chains):
        entries = sorted(rows.get(chain, []))
        if not entries:
            raise ValueError(f"{path}: chain {chain} is missing")
        positions = [entry[0] for entry in entries]
        if positions != list(range(len(entries))):
            raise ValueError(f"{path}: chain {chain} positions are not 0 to {len(entries) - 1}")
        result.append([(instance, edge) for _, instance, edge in entries])
    return result


def read_scan_flops(path):
    flops = {}
    with open(path) as handle:
        for line in handle:
            match = SCAN_FLOP.match(line)
            if match:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                flops[name] = match.group(1)
    return flops


def latency(edges):
    """Rising edges from driving a bit on scan_in to strobing it on scan_out.

    A falling-edge flop takes its data half a cycle after the rising edge,
    so a chain with falling-edge flops at its head shifts in one cycle less
    than its length."""
    time = DRIVE
    for edge in edges:
        if edge == "rise":
            time = math.floor(time) + 1
        else:
            time = math.floor(time - 0.5) + 1.5
    return math.ceil(time - STROBE)


def main():
    parser = argparse.ArgumentParser(description="Check a chain file against its netlist and write the scan bench's expectations.")
    parser.add_argument("--chains", required=True, help="chain file of the stitching step")
    parser.add_argument("--netlist", required=True, help="netlist with the stitched chains")
    parser.add_argument("--count", type=int, default=8, help="number of chains")
    parser.add_argument("--out", required=True, help="expectations for the bench ($readmemh)")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains, args.count)
    except (OSError, ValueError) as error:
        sys.exit(f"scan_chains: {error}")
    flops = read_scan_flops(args.netlist)
    if not flops:
        sys.exit(f"scan_chains: {args.netlist} has no scan flops")

    errors = []
    listed = {}
    for number, chain in enumerate(chains):
        for instance, _ in chain:
            if instance in listed:
                errors.append(f"{instance} is in chains {listed[instance]} and {number}")
            listed[instance] = number
            if instance not in flops:
                errors.append(f"chain {number}: {instance} is no scan flop of the netlist")
    left_out = sorted(set(flops) - set(listed))
    for instance in left_out:
        errors.append(f"{instance} ({flops[instance]}) is in no chain")

    words = []
    for number, chain in enumerate(chains):
        edges = [edge for _, edge in chain]
        expected = latency(edges)
        falling = edges.count("fall")
        print(f"scan_chains: chain {number}: {len(chain)} flops, {falling} falling-edge, latency {expected}")
        words.append(f"{len(chain):04x}{expected:04x}")
    print(f"scan_chains: {len(listed)} flops in {len(chains)} chains, {len(flops)} scan flops in the netlist")

    if errors:
        for error in errors[:20]:
            print(f"FAIL {error}")
        if len(errors) > 20:
            print(f"FAIL {len(errors) - 20} more faults")
        sys.exit("scan_chains: the chain file does not match the netlist")
    with open(args.out, "w") as handle:
        handle.write("\n".join(words) + "\n")


if __name__ == "__main__":
    main()
