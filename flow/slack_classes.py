#!/usr/bin/env python3
"""Worst slack and endpoint counts by class of path, from sign-off's timing tables."""
import argparse
import collections
import pathlib
import re
import sys

# CLASSES
# First match wins. Ports are names without a hierarchy separator.
SRAM = re.compile(r"memory\.memory/")
PARTITION = re.compile(r"partition/")
GATE_PIN = re.compile(r"/(ENA|SE)$")
SYNC_FIRST = re.compile(r"_sync\.(stage_q\[0\]|first)")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(check, endpoint, startpoint, clocks):
    if check in ("recovery", "removal"):
        return "reset recovery and removal"
    if GATE_PIN.search(endpoint):
        return "gate enables"
    if SRAM.search(endpoint) or SRAM.search(startpoint):
        return "SRAM pins (typical view)"
    if PARTITION.search(endpoint) or PARTITION.search(startpoint):
        return "partition pins (lane view)"
    start_clock = clocks.get(startpoint if "/" not in startpoint else instance(startpoint))
    end_clock = clocks.get(instance(endpoint))
    if SYNC_FIRST.search(endpoint) or (start_clock and end_clock and start_clock != end_clock):
        return "crossing bounds"
    if check.startswith("output") or "/" not in startpoint:
        return "ports"
    return f"registers, {end_clock or 'unclocked'}"


def read_table(path):
    clocks = {}
    slacks = []
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "sink" and len(words) >= 3:
            clocks[instance(words[2])] = words[1]
        elif words[0] == "slack":
            if len(words) < 7:
                raise ValueError(f"{path}: unparsed slack line: {line}")
            slacks.append((words[1], words[2], float(words[4]), words[5], words[6]))
    if not slacks:
        raise ValueError(f"{path}: no slack lines")
    return clocks, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder with timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--margin", type=float, default=0.010, help="ns; endpoints below it are counted")
    args = parser.parse_args()
    tables = sorted(pathlib.Path(args.run).glob("timing/*/*/sta.tsv"))
    if not tables:
        print(f"slack_classes: no timing tables under {args.run}", file=sys.stderr)
        return 1
    print(f"{'mode':6} {'corner':6} {'check':5} {'class':28} {'worst ps':>9} {'endpoints':>9} {'< 0':>5} {'< margin':>8}")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        clocks, slacks = read_table(table)
        classes = collections.defaultdict(list)
        for kind, check, slack, endpoint, startpoint in slacks:
            side = "setup" if kind == "max" else "hold"
            classes[(side, classify(check, endpoint, startpoint, clocks))].append(slack)
        for (side, name), values in sorted(classes.items()):
            worst = min(values)
            failing = sum(value < 0 for value in values)
            close = sum(value < args.margin for value in values)
            print(f"{mode:6} {corner:6} {side:5} {name:28} {1000 * worst:9.1f} {len(values):9d} {failing:5d} {close:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
