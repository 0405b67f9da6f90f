import argparse
import os
import re
import sys

HEADER = "port\tregister\tchain\tdriver"
DELAY_CELLS = ["sg13g2_dlygate4sd3_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd1_1", "sg13g2_buf_1"]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
INSTANCE = re.compile(r"^[ \t]*(\\\S+|[A-Za-z_][\w$]*)[ \t]+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
STATEMENT_END = re.compile(r"(?:\\\S+\s|[^;\\])*;")


def plain(name):
    name = name.strip()
    return (name[1:] if name.startswith("\\") else name).replace("\\", "")


def read_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        sys.exit(f"tx_chain_faults: {path} has no chain file header")
    rows = [line.split("\t") for line in lines[1:]]
    if not rows or any(len(row) != 4 for row in rows):
        sys.exit(f"tx_chain_faults: {path} has no rows or a row without 4 fields")
    return lines[0], rows


def find_instance(netlist, name):
    """The match of the instance statement called name."""
    for match in INSTANCE.finditer(netlist):
        if match.group(1) not in KEYWORDS and plain(match.group(2)) == plain(name):
            return match
    sys.exit(f"tx_chain_faults: no instance {name} in the netlist")


def change_master(netlist, rows):
    port, _, chain, _ = next(row for row in rows if row[2])
    name, _, master = chain.split(" ")[0].rpartition(":")
    other = DELAY_CELLS[(DELAY_CELLS.index(master) + 1) % len(DELAY_CELLS)] if master in DELAY_CELLS else DELAY_CELLS[0]
    match = find_instance(netlist, name)
    if match.group(1) != master:
        sys.exit(f"tx_chain_faults: {name} is {match.group(1)} in the netlist, {master} in the chain file")
    changed = netlist[:match.start(1)] + other + netlist[match.end(1):]
    return changed, port, f"{name} of {port} becomes {other} ({master} in the chain file)"


def insert_buffer(netlist, rows):
    """A buffer between the register and the driver of the first port,
    which has no chain cells."""
    port, _, _, driver = rows[0]
    match = find_instance(netlist, driver)
    end = STATEMENT_END.match(netlist, match.start()).end()
    statement = netlist[match.start():end]
    connection = re.search(r"\.A\(\s*((?:\\\S+\s|[^()\\\s])+)\s*\)", statement)
    if not connection:
        sys.exit(f"tx_chain_faults: driver {driver} has no A connection")
    source = connection.group(1)
    statement = statement[:connection.start()] + ".A(tx_fault_net)" + statement[connection.end():]
    added = f" wire tx_fault_net;\n sg13g2_buf_1 tx_fault_buffer (.A({source}),\n    .X(tx_fault_net));\n"
    changed = netlist[:match.start()] + added + statement + netlist[end:]
    return changed, port, f"tx_fault_buffer stands between {plain(source)} and {driver} of {port}"


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with one tx chain cell of another kind and a chain file with two cells swapped.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="folder for cut.v and moved.tsv")
    args = parser.parse_args()

    header, rows = read_rows(args.chains)
    with open(args.netlist) as handle:
        netlist = handle.read()
    os.makedirs(args.out, exist_ok=True)

    # NETLIST
    if any(row[2] for row in rows):
        cut, port, note = change_master(netlist, rows)
    else:
        cut, port, note = insert_buffer(netlist, rows)
    with open(os.path.join(args.out, "cut.v"), "w") as handle:
        handle.write(cut)
    with open(os.path.join(args.out, "cut.port"), "w") as handle:
        handle.write(port + "\n")
    print(f"tx_chain_faults: cut.v: {note}")

    # CHAIN FILE
    moved = [list(row) for row in rows]
    swapped = next((row for row in moved if len(row[2].split(" ")) >= 2), None)
    if swapped:
        items = swapped[2].split(" ")
        items[0], items[1] = items[1], items[0]
        swapped[2] = " ".join(items)
        port, note = swapped[0], f"{items[1]} and {items[0]} of {swapped[0]} change places"
    else:
        # The driver of the next port, or a made-up name where all are one.
        row = moved[0]
        wrong = moved[1 % len(moved)][3]
        row[3] = wrong if wrong != row[3] else row[3] + "_moved"
        port, note = row[0], f"{row[0]} names the driver {row[3]}"
    with open(os.path.join(args.out, "moved.tsv"), "w") as handle:
        handle.write(header + "\n")
        for row in moved:
            handle.write("\t".join(row) + "\n")
    with open(os.path.join(args.out, "moved.port"), "w") as handle:
        handle.write(port + "\n")
    print(f"tx_chain_faults: moved.tsv: {note}")


if __name__ == "__main__":
    main()
