#!/usr/bin/env python3
import re
import sys

# The equivalence checker cuts its model at pad cells, so a constant on a
# port would stop at its pad. Each signal pad is replaced by its function
# (p2c = pad, pad = c2p) in every design of the proof.
INSTANCE = re.compile(r"^\s*(sg13g2_IOPad(In|Out\w+))\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")


def replace(match):
    pins = dict(PIN.findall(match.group(4)))
    if match.group(2) == "In":
        return f"  assign {pins['p2c']} = {pins['pad']};"
    return f"  assign {pins['pad']} = {pins['c2p']};"


for path in sys.argv[1:]:
    with open(path) as source:
        text = source.read()
    text, count = INSTANCE.subn(replace, text)
    if count != 48:
        sys.exit(f"{path}: {count} signal pads, expected 48")
    with open(path, "w") as target:
        target.write(text)
