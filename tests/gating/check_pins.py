#!/usr/bin/env python3
"""Judges the partition clock pin check over every run of the testbench: each
run's bench passes and its pin check passes with all eight lanes found."""

import argparse
import json
import pathlib
import re
import sys

LANES = 8

LANE_LINE = re.compile(r'PIN CHECK lane (\d+): (\d+) core_clk edges, (?:up to (\d+)|none) after a disabling take$')
VERDICT = re.compile(r'PIN CHECK (PASS|FAIL): (\d+) partitions, lanes found((?: \d+)+| none), (\d+) errors$')
WALL_TIME = re.compile(r'wall time ([\d.]+) s$')


def bench_runs(design):
    """Runs of the bench by name, each with its plusargs. An entry is +test=NAME,
    perhaps with further +KEY=VALUE plusargs, whose values then join the name."""
    plusargs = json.loads(pathlib.Path(design).read_text())['bench']['plusargs']
    runs = {}
    for entry in plusargs:
        match = re.fullmatch(r'\+test=(\w+)((?: \+\w+=[\w.]+)*)', entry)
        if not match:
            raise ValueError(f'bench plusargs entry {entry!r} is not +test=NAME with +KEY=VALUE plusargs')
        values = re.findall(r'=([\w.]+)', match.group(2))
        name = '-'.join([match.group(1)] + values)
        if name in runs:
            raise ValueError(f'bench run {name} is listed twice')
        runs[name] = entry
    if not runs:
        raise ValueError('the bench has no runs')
    return runs


def judge(folder):
    """Failures of one run, and its figures."""
    failures = []
    figures = {'bench': 'missing', 'pins': 'missing', 'close': 0, 'seconds': None}
    status = folder / 'status'
    log = folder / 'sim.log'
    if not status.exists() or not log.exists():
        return [f'{folder} has no exit status or log: the run did not finish'], figures
    if status.read_text().strip() != '0':
        failures.append(f'the simulator exited with status {status.read_text().strip()}')

    lines = log.read_text(errors='replace').splitlines()
    for line in lines:
        if line.startswith('ERROR'):
            failures.append(f'log: {line}')

    bench = [line for line in lines if line.startswith('BENCH ')]
    if bench:
        figures['bench'] = bench[-1].split()[1]
    if bench != ['BENCH PASS']:
        failures.append(f'bench verdict {bench or "missing"}, expected one BENCH PASS')

    reported = set()
    verdicts = []
    for line in lines:
        if not line.startswith('PIN CHECK'):
            continue
        lane_match = LANE_LINE.match(line)
        verdict_match = VERDICT.match(line)
        if lane_match:
            lane = int(lane_match.group(1))
            if lane in reported:
                failures.append(f'lane {lane} reported twice')
            reported.add(lane)
            figures['close'] = max(figures['close'], int(lane_match.group(3) or 0))
        elif verdict_match:
            verdicts.append(verdict_match)
        else:
            failures.append(f'unparsed line: {line}')

    if len(verdicts) != 1:
        failures.append(f'{len(verdicts)} pin check verdicts, expected one')
    else:
        verdict = verdicts[0]
        figures['pins'] = verdict.group(1)
        lanes = verdict.group(3).split()
        if verdict.group(1) != 'PASS':
            failures.append(f'pin check verdict {verdict.group(1)}')
        if int(verdict.group(2)) != LANES or lanes != [str(k) for k in range(LANES)]:
            failures.append(f'{verdict.group(2)} partitions found lanes {" ".join(lanes)}, expected 0 to {LANES - 1}')
        if int(verdict.group(4)) != 0:
            failures.append(f'pin check counted {verdict.group(4)} errors')
    if reported != set(range(LANES)):
        failures.append(f'lane lines for {sorted(reported)}, expected 0 to {LANES - 1}')

    usage = folder / 'usage.txt'
    if usage.exists():
        for line in usage.read_text().splitlines():
            match = WALL_TIME.match(line)
            if match:
                figures['seconds'] = float(match.group(1))
    return failures, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design', help='design description with the bench plusargs')
    parser.add_argument('folder', nargs='?', help='folder with one run folder per bench run')
    parser.add_argument('--runs', action='store_true', help='list the run names and stop')
    parser.add_argument('--plusargs', metavar='RUN', help="print the run's plusargs and stop")
    parser.add_argument('--run', action='append', help='judge this bench run only, may be repeated')
    args = parser.parse_intermixed_args()

    try:
        runs = bench_runs(args.design)
    except (OSError, KeyError, ValueError) as error:
        print(f'ERROR cannot read the bench runs: {error}', file=sys.stderr)
        return 1
    if args.runs:
        print(' '.join(runs))
        return 0
    if args.plusargs:
        if args.plusargs not in runs:
            print(f'ERROR no bench run named {args.plusargs}', file=sys.stderr)
            return 1
        print(runs[args.plusargs])
        return 0
    if args.folder is None:
        parser.error('a run folder is needed')
    if args.run:
        unknown = set(args.run) - set(runs)
        if unknown:
            print(f'ERROR no bench run named {" ".join(sorted(unknown))}')
            return 1
        runs = {run: runs[run] for run in args.run}

    failed = 0
    for run in runs:
        failures, figures = judge(pathlib.Path(args.folder) / run)
        close = f'{figures["close"]} edges' if figures['close'] else 'none'
        seconds = '' if figures['seconds'] is None else f', {figures["seconds"]:.1f} s'
        print(f'{run:14s} {"FAIL" if failures else "PASS"}  bench {figures["bench"]}, pin check {figures["pins"]}, '
              f'latest gated edge after a disabling take: {close}{seconds}')
        for failure in failures:
            print(f'ERROR {run}: {failure}')
        failed += bool(failures)

    if failed:
        print(f'PIN CHECK FAIL: {failed} of {len(runs)} runs')
        return 1
    print(f'PIN CHECK PASS: {len(runs)} run{"s" if len(runs) > 1 else ""}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
