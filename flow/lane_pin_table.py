#!/usr/bin/env python3
"""Outline and signal pins of a block's LEF abstract, one line each, in the abstract's order."""
import re
import sys


def pin_table(path):
    lines = []
    pin = None
    layer = None
    with open(path) as lef:
        for text in lef:
            if match := re.match(r"^  SIZE (\S+) BY (\S+) ;", text):
                lines.append(f"size {match[1]} {match[2]}")
            elif match := re.match(r"^  PIN (\S+)$", text):
                pin, layer = match[1], None
            elif pin and re.match(r"^    USE (POWER|GROUND) ;", text):
                pin = None
            elif pin and (match := re.match(r"^      LAYER (\S+) ;", text)):
                layer = match[1]
            elif pin and (match := re.match(r"^        RECT +(\S+) (\S+) (\S+) (\S+) ;", text)):
                if layer is None:
                    raise ValueError(f"{path}: pin {pin} has a shape before its layer")
                lines.append(f"pin {pin} {layer} {' '.join(match.groups())}")
                pin = None
    if not lines or not lines[0].startswith("size") or len(lines) < 2:
        raise ValueError(f"{path}: no outline or no signal pins")
    return lines


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: lane_pin_table.py LEF")
    print("\n".join(pin_table(sys.argv[1])))
