#!/usr/bin/env python3
"""Copy a stitched netlist with the scan inputs of two listed flops swapped."""
import argparse
import re
import sys

from trace_chains import read_lists


def scan_input(text, flop):
    """Span of the net on the SI pin of a flop instance."""
    start = re.search(r"^\s*SDF\w+\s+" + re.escape("\\" + flop if re.search(r"[^\w]", flop) else flop) + r"\s*\(",
                      text, re.M)
    if not start:
        sys.exit(f"no scan flop {flop} in the netlist")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"{flop} has no SI connection")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--swap", nargs=2, required=True, metavar="CHAIN:POSITION")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    lists = read_lists(args.chains)
    flops = []
    for item in args.swap:
        chain, position = map(int, item.split(":"))
        flops.append(lists[chain][position])
    with open(args.netlist) as handle:
        text = handle.read()
    spans = sorted((scan_input(text, flop), flop) for flop in flops)
    (first, first_flop), (second, second_flop) = spans
    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan inputs swapped: {first_flop} now takes {second_net}, {second_flop} takes {first_net}")


if __name__ == "__main__":
    main()
