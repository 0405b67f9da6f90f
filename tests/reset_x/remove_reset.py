import argparse
import re
import sys


def remove_rtl_reset(text, register):
    """Drop the reset branch of the always_ff block that resets register."""
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        header = re.match(r"(\s*)always_ff @\((.*?) or negedge (\w+)\) begin\s*$", line)
        if not header or index + 1 >= len(lines):
            continue
        indent, edge, reset = header.groups()
        if not re.match(r"\s*if \(!" + reset + r"\) begin\s*$", lines[index + 1]):
            continue
        branch = indent + "  "
        try:
            middle = lines.index(branch + "end else begin\n", index + 2)
            close = lines.index(branch + "end\n", middle + 1)
            block_end = lines.index(indent + "end\n", close + 1)
        except ValueError:
            continue
        if not any(re.match(r"\s*" + register + r" <= ", l) for l in lines[index + 2:middle]):
            continue
        if block_end != close + 1:
            raise ValueError(f"the block at line {index + 1} has more than its reset and else branches")
        body = [l[2:] if l.startswith(branch + "  ") else l for l in lines[middle + 1:close]]
        new_block = [f"{indent}always_ff @({edge}) begin\n", *body, f"{indent}end\n"]
        return "".join(lines[:index] + new_block + lines[block_end + 1:]), index + 1
    raise ValueError(f"no always_ff block with an asynchronous reset of {register}")


def remove_netlist_reset(text, instance):
    """Tie the reset pin of the flop whose name starts with instance high."""
    pattern = re.compile(r"^(\s*sg13g2_\w+\s+\\" + re.escape(instance) + r"\S*\s+\()(.*?)(\);)", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} flops named {instance}*, expected one")
    match = matches[0]
    pins, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match.group(2))
    if count != 1:
        raise ValueError(f"{instance} has no RESET_B pin")
    return text[:match.start(2)] + pins + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file or a netlist with the reset of one register removed.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="RTL file holding the register")
    source.add_argument("--netlist", help="flat netlist")
    parser.add_argument("--register", required=True, help="register name, or instance name in a netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    path = args.rtl or args.netlist
    with open(path) as handle:
        text = handle.read()
    try:
        if args.rtl:
            result, line = remove_rtl_reset(text, args.register)
            where = f"{path}:{line}"
        else:
            result = remove_netlist_reset(text, args.register)
            where = path
    except ValueError as error:
        sys.exit(f"remove_reset: {error}")
    with open(args.out, "w") as handle:
        handle.write(result)
    print(f"remove_reset: reset of {args.register} removed ({where}) in {args.out}")


if __name__ == "__main__":
    main()
