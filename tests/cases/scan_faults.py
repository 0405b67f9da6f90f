import argparse
import os
import re
import sys

HEADER = "chain\tposition\tinstance\tedge\tscan_in\tscan_out"


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w$]", name) else name + " "


def instance_span(text, name):
    """Start and end of the instance statement named name."""
    match = re.search(r"^\s*sg13g2_sdf\w+\s+" + re.escape(escaped(name)) + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"no scan flop {name} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def pin_net(text, span, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[0]:span[1]])
    if not match:
        raise ValueError(f"no pin {pin} at offset {span[0]}")
    net = match.group(1).strip()
    return net + " " if net.startswith("\\") else net


def cut_chain(netlist, chain):
    """The flop after the middle one takes the middle one's scan input, so
    the chain is one flop shorter than the file says."""
    middle = len(chain) // 2
    skipped, next_flop = chain[middle], chain[middle + 1]
    skipped_span = instance_span(netlist, skipped)
    scan_data = pin_net(netlist, skipped_span, "SCD")
    start, end = instance_span(netlist, next_flop)
    statement = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({scan_data})", netlist[start:end], count=1)
    return netlist[:start] + statement + netlist[end:], skipped


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with one chain cut short and a chain file with one flop in the wrong chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3, help="chain to break")
    parser.add_argument("--out", required=True, help="folder for cut.v and moved.tsv")
    args = parser.parse_args()

    with open(args.chains) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        sys.exit(f"scan_faults: {args.chains} has no chain file header")
    rows = [line.split("\t") for line in lines[1:] if line]
    chain = [row[2] for row in sorted((r for r in rows if int(r[0]) == args.chain), key=lambda r: int(r[1]))]
    following = [r for r in rows if int(r[0]) == args.chain + 1]
    if len(chain) < 4 or not following:
        sys.exit(f"scan_faults: chains {args.chain} and {args.chain + 1} are needed")

    with open(args.netlist) as handle:
        netlist = handle.read()
    try:
        cut, skipped = cut_chain(netlist, chain)
    except ValueError as error:
        sys.exit(f"scan_faults: {error}")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cut.v"), "w") as handle:
        handle.write(cut)
    print(f"scan_faults: cut.v skips {skipped} in chain {args.chain}")

    # The last flop of the chain is listed again at the end of the next one.
    moved = [r for r in rows if not (int(r[0]) == args.chain and r[2] == chain[-1])]
    last = next(r for r in rows if int(r[0]) == args.chain and r[2] == chain[-1])
    next_ports = following[0][4:6]
    moved.append([str(args.chain + 1), str(len(following)), last[2], last[3], *next_ports])
    with open(os.path.join(args.out, "moved.tsv"), "w") as handle:
        handle.write(HEADER + "\n")
        for row in moved:
            handle.write("\t".join(row) + "\n")
    print(f"scan_faults: moved.tsv lists {last[2]} in chain {args.chain + 1}")


if __name__ == "__main__":
    main()
