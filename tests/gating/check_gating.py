#!/usr/bin/env python3
"""Judges the gating run's log: the bench passes, every partition reports,
running lanes see core_clk edges and every other lane sees none."""

import re
import sys

LANES = 8


def main():
    log_path = sys.argv[1]
    running = {int(k) for k in sys.argv[2:]}
    lines = open(log_path).read().splitlines()
    failures = []

    bench = [line for line in lines if line.startswith('BENCH ')]
    if not bench or bench[-1] != 'BENCH PASS':
        failures.append('the bench run did not pass')

    edges = {}
    for line in lines:
        match = re.match(r'GATING lane (-?\d+) core_clk edges (\d+)', line)
        if match:
            edges[int(match.group(1))] = int(match.group(2))
    if sorted(edges) != list(range(LANES)):
        failures.append(f'probes reported lanes {sorted(edges)}, expected 0 to {LANES - 1}')

    for k in sorted(edges):
        if k in running and edges[k] == 0:
            failures.append(f'lane {k} runs but its core_clk pin never toggled')
        if k not in running and edges[k] != 0:
            failures.append(f'lane {k} is disabled but its core_clk pin toggled {edges[k]} times')
        print(f'lane {k}: {edges[k]} core_clk edges')

    for failure in failures:
        print('ERROR', failure)
    print('GATING FAIL' if failures else 'GATING PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
