import argparse
import os
import re
import sys

HEADER = "chain\tposition\tinstance\tedge\tscan_in\tscan_out\trole"
INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w$]", name) else name + " "


def plain(name):
    return name.strip().lstrip("\\")


def instance_span(text, name, master=r"sg13g2_\w+"):
    """Start and end of the instance statement named name."""
    match = re.search(r"^[ \t]*" + master + r"\s+" + re.escape(escaped(name)) + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"no instance {name} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def pin_net(text, span, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[0]:span[1]])
    if not match:
        raise ValueError(f"no pin {pin} at offset {span[0]}")
    net = match.group(1).strip()
    return net + " " if net.startswith("\\") else net


def set_pin(text, span, pin, net):
    start, end = span
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise ValueError(f"no pin {pin} at offset {start}")
    return text[:start] + statement + text[end:]


def same_net(first, second):
    return first.strip() == second.strip()


def cut_chain(netlist, scans):
    """The flop after the middle one takes the middle one's scan input, so
    the chain is one flop shorter than the file says."""
    middle = len(scans) // 2
    skipped, next_flop = scans[middle], scans[middle + 1]
    scan_data = pin_net(netlist, instance_span(netlist, skipped, r"sg13g2_sdf\w+"), "SCD")
    return set_pin(netlist, instance_span(netlist, next_flop, r"sg13g2_sdf\w+"), "SCD", scan_data), skipped


def skip_to_pad(netlist, scans, pad):
    """The test mux ahead of the pad register takes the Q of the flop before
    the last one on A1, so the last flop drops out of the chain."""
    data = pin_net(netlist, instance_span(netlist, pad), "D")
    muxes = [match for match in INSTANCE.finditer(netlist)
             if match.group(1).startswith("sg13g2_mux2_") and re.search(r"\.X\(" + re.escape(data.strip()) + r"\s*\)", match.group(3))]
    if len(muxes) != 1:
        raise ValueError(f"{len(muxes)} muxes drive D of {pad} directly, expected one")
    earlier = pin_net(netlist, instance_span(netlist, scans[-2]), "Q")
    span = (muxes[0].start(), muxes[0].end() - 2)
    return set_pin(netlist, span, "A1", earlier), plain(muxes[0].group(2))


def reset_head(netlist, head):
    """The head flop's RESET_B takes the core net of rst_n instead of its tie."""
    pads = [match for match in INSTANCE.finditer(netlist)
            if match.group(1) == "sg13g2_IOPadIn" and re.search(r"\.pad\(rst_n\s*\)", match.group(3))]
    if len(pads) != 1:
        raise ValueError(f"{len(pads)} input pads on rst_n, expected one")
    core = re.search(r"\.p2c\(([^()]*)\)", pads[0].group(3))
    if not core:
        raise ValueError("the rst_n pad has no p2c net")
    net = core.group(1).strip()
    return set_pin(netlist, instance_span(netlist, head), "RESET_B", net + " " if net.startswith("\\") else net)


def fan_head(netlist, head, other):
    """The head flop's output also drives the D pin of a scan flop, which
    the functional cut from rx_data to the heads does not allow."""
    output = pin_net(netlist, instance_span(netlist, head), "Q")
    return set_pin(netlist, instance_span(netlist, other), "D", output)


def use_spare(netlist):
    """A free spare flop's Q drives the A input of a spare inverter in its
    own cluster, as a metal fix that takes the flop as a register would.
    The inverter stays unused, so the shift cannot see the change."""
    for match in INSTANCE.finditer(netlist):
        spare = re.fullmatch(r"spare_(\w+)_\d{2}_dfrbpq_\d+", plain(match.group(2)))
        if not match.group(1).startswith("sg13g2_dfrbpq_") or not spare or re.search(r"\.Q\(\s*[^\s)]", match.group(3)):
            continue
        inverters = [other for other in INSTANCE.finditer(netlist) if other.group(1).startswith("sg13g2_inv_")
                     and re.fullmatch(r"spare_" + re.escape(spare.group(1)) + r"_\d{2}_inv_\d+", plain(other.group(2)))]
        if inverters:
            break
    else:
        raise ValueError("no free spare flop with a spare inverter in its cluster")
    flop, inverter = plain(match.group(2)), plain(inverters[0].group(2))
    net = f"{flop}_used_q"
    netlist = set_pin(netlist, instance_span(netlist, inverter), "A", net)
    start, end = instance_span(netlist, flop)
    if re.search(r"\.Q\(", netlist[start:end]):
        netlist = set_pin(netlist, (start, end), "Q", net)
    else:
        netlist = netlist[:end] + f",\n    .Q({net})" + netlist[end:]
    declarations = re.search(r"^[ \t]*wire\b", netlist, re.M)
    if not declarations:
        raise ValueError("no wire declarations in the netlist")
    netlist = netlist[:declarations.start()] + f" wire {net};\n" + netlist[declarations.start():]
    return netlist, flop, inverter


def main():
    parser = argparse.ArgumentParser(description="Write scan netlists and a chain file, each with one fault in a chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3, help="chain to break")
    parser.add_argument("--out", required=True, help="folder for cut.v, pad_skip.v, head_reset.v, head_fanout.v, spare_used.v and moved.tsv")
    args = parser.parse_args()

    with open(args.chains) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        sys.exit(f"scan_faults: {args.chains} has no chain file header")
    rows = [line.split("\t") for line in lines[1:] if line]

    def chain_rows(number):
        return sorted((r for r in rows if int(r[0]) == number), key=lambda r: int(r[1]))

    broken = chain_rows(args.chain)
    following = chain_rows(args.chain + 1)
    scans = [r[2] for r in broken if r[6] == "scan"]
    if len(scans) < 4 or not following or broken[0][6] != "head" or broken[-1][6] != "pad" or following[-1][6] != "pad":
        sys.exit(f"scan_faults: chains {args.chain} and {args.chain + 1} with a head, four scan flops or more and a pad row are needed")

    with open(args.netlist) as handle:
        netlist = handle.read()
    try:
        cut, skipped = cut_chain(netlist, scans)
        pad_skip, mux = skip_to_pad(netlist, scans, broken[-1][2])
        head_reset = reset_head(netlist, broken[0][2])
        head_fanout = fan_head(netlist, broken[0][2], scans[1])
        spare_used, spare, inverter = use_spare(netlist)
    except ValueError as error:
        sys.exit(f"scan_faults: {error}")
    os.makedirs(args.out, exist_ok=True)
    for name, text in (("cut.v", cut), ("pad_skip.v", pad_skip), ("head_reset.v", head_reset), ("head_fanout.v", head_fanout),
                       ("spare_used.v", spare_used)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    print(f"scan_faults: cut.v skips {skipped} in chain {args.chain}")
    print(f"scan_faults: pad_skip.v feeds {mux} from {scans[-2]}, past {scans[-1]}")
    print(f"scan_faults: head_reset.v puts the RESET_B of {broken[0][2]} on rst_n")
    print(f"scan_faults: head_fanout.v drives D of {scans[1]} from {broken[0][2]}/Q")
    print(f"scan_faults: spare_used.v drives A of {inverter} from {spare}/Q")

    # The chain's last scan flop is listed again as the last scan flop of the
    # next chain, ahead of its pad row.
    last = next(r for r in broken if r[2] == scans[-1])
    moved = [r for r in rows if r is not last and int(r[0]) not in (args.chain, args.chain + 1)]
    for position, row in enumerate(r for r in broken if r is not last):
        moved.append([row[0], str(position), *row[2:]])
    for position, row in enumerate(following[:-1] + [[str(args.chain + 1), "", last[2], last[3], *following[0][4:6], "scan"], following[-1]]):
        moved.append([row[0], str(position), *row[2:]])
    with open(os.path.join(args.out, "moved.tsv"), "w") as handle:
        handle.write(HEADER + "\n")
        for row in sorted(moved, key=lambda r: (int(r[0]), int(r[1]))):
            handle.write("\t".join(row) + "\n")
    print(f"scan_faults: moved.tsv lists {last[2]} in chain {args.chain + 1}")


if __name__ == "__main__":
    main()
