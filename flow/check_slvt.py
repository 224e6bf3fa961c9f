#!/usr/bin/env python3
"""Hold the SLVT share of each level's netlist, and of the whole chip, to a limit."""
import argparse
import fnmatch
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
FLAVOR = re.compile(r"_([A-Z]+)$")


def instances_by_master(path):
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def share(counts, flavor):
    total = sum(counts.values())
    return counts.get(flavor, 0) / total if total else 0.0


def describe(counts, flavors):
    total = sum(counts.values())
    parts = [f"{counts.get(flavor, 0)} {flavor} ({100.0 * share(counts, flavor):.1f}%)" for flavor in flavors]
    return f"{total} cells, " + ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, as a fraction")
    parser.add_argument("--flavor-tags", required=True,
                        help="pairs of flavor and cell name tag, as in the kit settings (RVT R LVT L SLVT SL)")
    parser.add_argument("--flavor", default="SLVT", help="the flavor held to the limit")
    parser.add_argument("--skip", default="", help="masters that are not counted, as glob patterns")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    args = parser.parse_args()

    words = args.flavor_tags.split()
    flavor_of_tag = dict(zip(words[1::2], words[0::2]))
    flavors = list(flavor_of_tag.values())
    skip = args.skip.split()

    # CELLS BY LEVEL
    # Masters of the kit count by flavor, other levels count as blocks, and anything
    # else (SRAMs) is a macro and not a cell.
    netlists = dict(item.split("=", 1) for item in args.netlists)
    own = {}
    blocks = {}
    problems = []
    for level, path in netlists.items():
        try:
            masters = instances_by_master(path)
        except OSError as error:
            problems.append(f"{level}: {error.strerror}: {path}")
            continue
        counts = {}
        blocks[level] = {}
        for master, number in masters.items():
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in skip):
                continue
            match = FLAVOR.search(master)
            if match and match.group(1) in flavor_of_tag:
                flavor = flavor_of_tag[match.group(1)]
                counts[flavor] = counts.get(flavor, 0) + number
            elif master in netlists:
                blocks[level][master] = number
        if not counts:
            problems.append(f"{level}: no cells of the kit in {path}")
        own[level] = counts
        print(f"{level}: {describe(counts, flavors)}")

    # WHOLE CHIP
    # The top is the one level that no other level instantiates.
    placed = {block for level in blocks for block in blocks[level]}
    tops = [level for level in own if level not in placed]
    chip = {}
    if len(tops) != 1:
        problems.append(f"no single top among {', '.join(sorted(own))}")
    else:
        def add(level, copies, seen):
            if level in seen:
                problems.append(f"{level} instantiates itself")
                return
            for flavor, number in own.get(level, {}).items():
                chip[flavor] = chip.get(flavor, 0) + copies * number
            for block, number in blocks.get(level, {}).items():
                add(block, copies * number, seen | {level})

        add(tops[0], 1, set())
        parts = [f"{number} {block}" for block, number in sorted(blocks[tops[0]].items())]
        print(f"chip ({' + '.join(parts + [tops[0]])}): {describe(chip, flavors)}")

    # LIMIT
    for name, counts in list(own.items()) + [("chip", chip)]:
        if counts and share(counts, args.flavor) > args.limit:
            problems.append(f"{name}: {args.flavor} {100.0 * share(counts, args.flavor):.1f}% of cells, "
                            f"over {100.0 * args.limit:.0f}%")
    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{args.flavor} {verdict} (at most {100.0 * args.limit:.0f}% of cells)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
