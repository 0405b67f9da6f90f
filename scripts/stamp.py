#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys


def settings_sections(path, names):
    sections = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        heading = re.fullmatch(r"# ([A-Z][A-Z ]*)", line.strip())
        if heading:
            current = heading.group(1)
            continue
        if current is not None:
            sections.setdefault(current, []).append(line)
    missing = [name for name in names if name not in sections]
    if missing:
        sys.exit(f"stamp: {path} has no section {', '.join(missing)}")
    return "\n".join("\n".join(sections[name]) for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings")
    parser.add_argument("--sections", default="")
    parser.add_argument("--text", default="")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    if args.settings:
        names = [name for name in args.sections.split(",") if name]
        digest.update(settings_sections(args.settings, names).encode())
    digest.update(args.text.encode())
    line = digest.hexdigest() + "\n"

    # The stamp is rewritten only when the digest changes, so its date, which
    # make compares, moves with the content of the inputs and not their dates.
    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
