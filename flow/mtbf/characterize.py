#!/usr/bin/env python3
"""Settling constant and metastability window of the synchronizers' first-stage cells, in ngspice."""

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "asap7"
NETLISTS = {"R": "asap7sc7p5t_28_R.sp", "L": "asap7sc7p5t_28_L.sp", "SL": "asap7sc7p5t_28_SL.sp"}
OSDI = KIT / "models" / "osdi" / "bsimcmg.osdi"

CORNERS = {
    "SS": {"models": "7nm_SS.pm", "supply": 0.63, "temperature": 100},
    "TT": {"models": "7nm_TT.pm", "supply": 0.70, "temperature": 25},
}

# STIMULUS (s)
# Slews are 10 to 90 %. The clock's is above every first stage's clock pin in the
# routed layouts at SS, and each cell's load and moving-pin slew are given with it.
CLOCK_SLEW = 40e-12
POWER_UP = 30e-12
FIRST_EDGE = 150e-12         # loads the old state into a data flop
CLOCK_EDGE = 600e-12         # the edge under test, at 50 % of the supply
WINDOW = 500e-12             # first look after the edge, doubled while unresolved
WINDOW_MAX = 4e-9
MAX_STEP = 0.25e-12
SWEEP = 200e-12              # data offsets from -SWEEP to +SWEEP start the search
RESOLUTION = 1e-20           # the search stops at this width of the bracket
GRID = [10.0 ** (exponent / 4.0) for exponent in range(-80, -43)]   # 1e-20 to 1e-11 s past the critical offset
RESOLVED = 0.05              # share of the supply that the output must be within

# The data pin of a plain flop moves either way. The set/reset flop's clear or set is
# released with D tied as the RTL ties it: high behind RESETN in reset_sync, low
# behind SETN in top_async_flop.
EVENTS = {
    "data": ["rise", "fall"],
    "RESETN": ["release"],
    "SETN": ["release"],
}


def cell_flavor(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        raise SystemExit(f"characterize: no threshold flavour in {cell}")
    return match.group(1)


def cell_netlist(cell, folder):
    """Run-time copy of one cell from the kit's netlist, with ngspice's device names."""
    source = KIT / "netlist" / NETLISTS[cell_flavor(cell)]
    blocks = {}
    current = None
    with open(source) as stream:
        for line in stream:
            match = re.match(r"\.subckt\s+(\S+)", line, re.IGNORECASE)
            if match:
                current = match.group(1)
                blocks[current] = []
            if current is not None:
                blocks[current].append(line)
            if re.match(r"\.ends", line, re.IGNORECASE):
                current = None
    if cell not in blocks:
        raise SystemExit(f"characterize: {cell} is not in {source}")

    # The extraction's parasitic blocks come first, then the cell that uses them.
    # Devices of the compact model must be named N..., the model takes no width,
    # and '$' starts the extractor's coordinates.
    names = [name for name in blocks if name.startswith(f"PM_{cell}%")] + [cell]
    lines = [f"* {cell}, from {source.name} at run time"]
    ports = None
    for name in names:
        for line in blocks[name]:
            line = line.split("$")[0].rstrip().replace("%", "_")
            if not line or line.startswith("*"):
                continue
            if re.match(r"M\w*\s", line):
                line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
            if name == cell and re.match(r"\.subckt", line, re.IGNORECASE):
                ports = line.split()[2:]
            lines.append(line)
    path = folder / f"{cell}.sp"
    path.write_text("\n".join(lines) + "\n")
    return path, ports


class Case:
    def __init__(self, cell, event, direction, corner, folder, netlist, ports, load, pin_slew):
        self.cell = cell
        self.event = event
        self.direction = direction
        self.corner = corner
        self.folder = folder
        self.netlist = netlist
        self.ports = ports
        self.load = load
        self.pin_slew = pin_slew
        self.supply = CORNERS[corner]["supply"]
        self.runs = 0

    @property
    def name(self):
        return f"{self.cell}_{self.event}_{self.direction}_{self.corner}"

    # Levels before and after the event, of the moving pin and of QN
    def levels(self):
        if self.event == "data":
            before = 0.0 if self.direction == "rise" else self.supply
            after = self.supply - before
            return before, after, after, before
        if self.event == "RESETN":
            # D is tied high, so the release lets QN fall from its preset 1
            return 0.0, self.supply, self.supply, 0.0
        # SETN released with D tied low: QN rises from its clear 0
        return 0.0, self.supply, 0.0, self.supply

    def deck(self, offset, stop):
        supply = self.supply
        pin_before, pin_after, _, _ = self.levels()
        clock_ramp = CLOCK_SLEW / 0.8
        data_ramp = self.pin_slew / 0.8

        def ramp(start, low, high, length):
            return f"{start!r} {low!r} {start + length!r} {high!r}"

        clock = ["0 0", ramp(POWER_UP, 0.0, 0.0, 1e-12)]
        if self.event == "data":
            clock.append(ramp(FIRST_EDGE - clock_ramp / 2, 0.0, supply, clock_ramp))
            clock.append(ramp(FIRST_EDGE + 200e-12, supply, 0.0, clock_ramp))
        clock.append(ramp(CLOCK_EDGE - clock_ramp / 2, 0.0, supply, clock_ramp))

        # The moving pin crosses half the supply 'offset' seconds before the edge.
        moving_start = CLOCK_EDGE - offset - data_ramp / 2
        moving = ["0 0", ramp(POWER_UP, 0.0, pin_before, 1e-12) if pin_before else "1e-12 0",
                  ramp(moving_start, pin_before, pin_after, data_ramp)]

        levels = {"VSS": "vss", "VDD": "vdd", "CLK": "clk", "QN": "qn"}
        if self.event == "data":
            levels["D"] = "moving"
        elif self.event == "RESETN":
            levels.update(D="high", RESETN="moving", SETN="high")
        else:
            levels.update(D="low", RESETN="high", SETN="moving")
        nodes = [levels[port.upper()] for port in self.ports]

        pwl = lambda points: "PWL(" + " ".join(points) + ")"
        corner = CORNERS[self.corner]
        lines = [
            f"{self.cell} {self.event} {self.direction} at {self.corner}, offset {offset!r} s",
            f".include {KIT / 'models' / 'ngspice' / corner['models']}",
            f".include {self.netlist}",
            f".temp {corner['temperature']}",
            ".options klu",
            f"VDD vdd 0 PWL(0 0 {POWER_UP!r} {supply!r})",
            "VSS vss 0 0",
            f"VHIGH high 0 PWL(0 0 {POWER_UP!r} {supply!r})",
            "VLOW low 0 0",
            f"VCLK clk 0 {pwl(clock)}",
            f"VMOVE moving 0 {pwl(moving)}",
            f"XDUT {' '.join(nodes)} {self.cell}",
            f"CLOAD qn 0 {self.load!r}",
            f".tran 0.5p {stop!r} 0 {MAX_STEP!r} uic",
            ".control",
            "set wr_singlescale",
            "set wr_vecnames",
            "set numdgt=15",
            "run",
            "wrdata wave.txt v(clk) v(qn)",
            ".endc",
            ".end",
        ]
        return "\n".join(lines) + "\n"

    def simulate(self, offset):
        """Returns ('captured', t_cq), ('missed', None) or ('unresolved', None)."""
        _, _, qn_before, qn_after = self.levels()
        window = WINDOW
        while True:
            self.runs += 1
            deck = self.folder / "deck.sp"
            deck.write_text(self.deck(offset, CLOCK_EDGE + window))
            wave = self.folder / "wave.txt"
            if wave.exists():
                wave.unlink()
            result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=self.folder, capture_output=True, text=True,
                                    env=dict(os.environ, OMP_NUM_THREADS="1"), timeout=600)
            (self.folder / "ngspice.log").write_text(result.stdout + result.stderr)
            if result.returncode != 0 or not wave.exists() or "aborted" in result.stdout + result.stderr:
                raise RuntimeError(f"{self.name}: ngspice failed at offset {offset!r}, see {self.folder}/ngspice.log")
            times, qn = read_wave(wave)
            final = qn[-1]
            if abs(final - qn_after) < RESOLVED * self.supply:
                state = "captured"
            elif abs(final - qn_before) < RESOLVED * self.supply:
                state = "missed"
            else:
                if window * 2 > WINDOW_MAX:
                    return "unresolved", None
                window *= 2
                continue
            if state == "missed":
                return state, None

            # Clock to Q: the clock edge's midpoint to QN's last crossing of half the supply
            half = self.supply / 2
            crossing = None
            for index in range(len(times) - 1, 0, -1):
                if times[index - 1] < CLOCK_EDGE:
                    break
                if (qn[index - 1] - half) * (qn[index] - half) <= 0 and qn[index - 1] != qn[index]:
                    fraction = (half - qn[index - 1]) / (qn[index] - qn[index - 1])
                    crossing = times[index - 1] + fraction * (times[index] - times[index - 1])
                    break
            if crossing is None:
                raise RuntimeError(f"{self.name}: QN settled without crossing half the supply at offset {offset!r}")
            return state, crossing - CLOCK_EDGE


def read_wave(path):
    times = []
    values = []
    with open(path) as stream:
        header = stream.readline().split()
        column = header.index("v(qn)")
        for line in stream:
            fields = line.split()
            if len(fields) != len(header):
                raise RuntimeError(f"unparsed line in {path}: {line.strip()}")
            times.append(float(fields[0]))
            values.append(float(fields[column]))
    if not times:
        raise RuntimeError(f"no samples in {path}")
    return times, values


def sweep(case):
    case.folder.mkdir(parents=True, exist_ok=True)
    trace = []

    def run(offset):
        state, delay = case.simulate(offset)
        trace.append(f"{offset!r} {state} {delay!r}")
        return state, delay

    # NOMINAL
    state, nominal = run(SWEEP)
    if state != "captured":
        raise RuntimeError(f"{case.name}: not captured at {SWEEP} s of setup")
    state, _ = run(-SWEEP)
    if state != "missed":
        raise RuntimeError(f"{case.name}: captured with the pin moving {SWEEP} s after the edge")

    # BISECTION
    missed, captured = -SWEEP, SWEEP
    unresolved = 0
    while captured - missed > RESOLUTION:
        middle = (captured + missed) / 2
        state, _ = run(middle)
        if state == "captured":
            captured = middle
        elif state == "missed":
            missed = middle
        else:
            unresolved += 1
            break
    critical = (captured + missed) / 2

    # GRID past the critical offset, on the captured side, four points a decade
    samples = []
    for distance in GRID:
        if distance < captured - critical:
            continue
        state, delay = run(critical + distance)
        if state == "captured":
            samples.append((distance, delay))
        elif state == "unresolved":
            unresolved += 1
    (case.folder / "sweep.txt").write_text("\n".join(trace) + "\n")

    return {
        "cell": case.cell, "event": case.event, "direction": case.direction, "corner": case.corner,
        "supply": case.supply, "temperature": CORNERS[case.corner]["temperature"],
        "load": case.load * 1e15, "pin_slew": case.pin_slew * 1e12, "clock_slew": CLOCK_SLEW * 1e12,
        "nominal_clock_to_q": nominal, "critical_offset": critical, "bracket": captured - missed,
        "unresolved": unresolved, "simulations": case.runs,
        "samples": samples,
    }


# FIT
# t_cq = t0 - tau ln(offset - critical) in the metastable region. The local slope of
# the clock to Q against ln(offset) still rises near the nominal delay, and turns
# erratic where the simulator's own error starts to decide the outcome. A steady run
# is SMOOTH_STEPS grid steps within FIT_SPREAD of their median slope. The fit takes
# the steepest steady run and the steps on either side that stay within FIT_SPREAD
# of its slope. Where the slope falls off again deeper down, the delay levels off,
# and a line through the steepest part bounds it from above.
SMOOTH_STEPS = 4
FIT_SPREAD = 0.05
FIT_POINTS_MIN = 8


def fit(result):
    samples = sorted(result["samples"])
    nominal = result["nominal_clock_to_q"]
    label = f"{result['cell']} {result['event']} {result['direction']} {result['corner']}"

    # Step k joins samples k and k + 1, deepest first.
    slopes = [(samples[index][1] - samples[index + 1][1]) / math.log(samples[index + 1][0] / samples[index][0])
              for index in range(len(samples) - 1)]
    steady = {}
    for index in range(len(slopes) - SMOOTH_STEPS + 1):
        run = slopes[index:index + SMOOTH_STEPS]
        median = sorted(run)[SMOOTH_STEPS // 2]
        if median > 0 and all(abs(slope - median) <= FIT_SPREAD * median for slope in run):
            steady[index] = median
    if not steady:
        raise RuntimeError(f"{label}: no steady run of {SMOOTH_STEPS} steps")
    best = max(steady, key=steady.get)
    median = steady[best]
    within = lambda slope: abs(slope - median) <= FIT_SPREAD * median
    first = best
    while first > 0 and within(slopes[first - 1]):
        first -= 1
    last = best + SMOOTH_STEPS
    while last < len(slopes) and within(slopes[last]):
        last += 1
    chosen = samples[first:last + 1]
    if len(chosen) < FIT_POINTS_MIN:
        raise RuntimeError(f"{label}: {len(chosen)} points in the metastable region, {FIT_POINTS_MIN} needed")
    levels_off = any(index < first and value < (1 - FIT_SPREAD) * median for index, value in steady.items())

    xs = [math.log(distance) for distance, _ in chosen]
    ys = [delay for _, delay in chosen]
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
    tau = -slope
    t0 = mean_y - slope * mean_x
    residuals = [y - (t0 - tau * x) for x, y in zip(xs, ys)]

    # The window of offsets, on both sides of the critical one, whose resolution
    # takes t_r past the nominal clock to Q is T_w exp(-t_r / tau).
    window = 2 * math.exp((t0 - nominal) / tau)
    result.update({
        "tau": tau, "t0": t0, "window": window,
        "fit_points": count, "fit_range": [chosen[0][0], chosen[-1][0]], "steepest_slope": median,
        "levels_off": levels_off,
        "fit_delay_range": [min(ys), max(ys)],
        "residual_rms": math.sqrt(sum(r * r for r in residuals) / count),
        "residual_max": max(abs(r) for r in residuals),
    })
    return result


def table(results):
    lines = [f"{'cell':26} {'event':7} {'edge':7} {'corner':6} {'tau ps':>7} {'T_w ps':>9} {'t_cq ps':>8} "
             f"{'fit range (s past critical)':>27} {'rms fs':>7} {'max fs':>7} {'points':>6} {'sims':>5}"]
    for result in results:
        lines.append(
            f"{result['cell']:26} {result['event']:7} {result['direction']:7} {result['corner']:6} "
            f"{result['tau'] * 1e12:7.3f} {result['window'] * 1e12:9.3f} {result['nominal_clock_to_q'] * 1e12:8.2f} "
            f"{result['fit_range'][0]:12.2e} to {result['fit_range'][1]:10.2e} "
            f"{result['residual_rms'] * 1e15:7.1f} {result['residual_max'] * 1e15:7.1f} "
            f"{result['fit_points']:6d} {result['simulations']:5d}{'  levels off' if result['levels_off'] else ''}")
    return "\n".join(lines) + "\n"


def case_name(entry):
    return f"{entry['cell']}_{entry['event']}_{entry['direction']}_{entry['corner']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT"])
    parser.add_argument("--fit-only", action="store_true", help="fit the sweeps of an earlier run again")
    parser.add_argument("cells", nargs="+", help="CELL:EVENT:LOAD:SLEW, EVENT being data, RESETN or SETN, "
                        "the load in fF and the moving pin's slew in ps")
    args = parser.parse_args()

    for path in [OSDI] + [KIT / "models" / "ngspice" / CORNERS[corner]["models"] for corner in args.corners]:
        if not path.exists():
            raise SystemExit(f"characterize: missing {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    netlists = args.out / "netlists"
    netlists.mkdir(exist_ok=True)

    cases = []
    for item in args.cells:
        fields = item.split(":")
        if len(fields) != 4 or fields[1] not in EVENTS:
            raise SystemExit(f"characterize: {item} is not CELL:EVENT:LOAD:SLEW")
        cell, event = fields[:2]
        load, pin_slew = float(fields[2]) * 1e-15, float(fields[3]) * 1e-12
        netlist, ports = cell_netlist(cell, netlists)
        for corner in args.corners:
            for direction in EVENTS[event]:
                case = Case(cell, event, direction, corner, None, netlist.resolve(), ports, load, pin_slew)
                case.folder = args.out / "runs" / case.name
                case.folder.mkdir(parents=True, exist_ok=True)
                (case.folder / ".spiceinit").write_text(f"set num_threads=1\nosdi {OSDI}\n")
                cases.append(case)

    # SWEEPS
    # Each case's sweep is kept as it finishes, so that the fit can be redone alone.
    sweeps_file = args.out / "sweeps.json"
    if args.fit_only:
        sweeps = json.loads(sweeps_file.read_text())["sweeps"]
        wanted = {case.name for case in cases}
        sweeps = [entry for entry in sweeps if case_name(entry) in wanted]
        if len(sweeps) != len(cases):
            raise SystemExit(f"characterize: {sweeps_file} holds {len(sweeps)} of the {len(cases)} cases")
    else:
        sweeps = []
        failed = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(sweep, case): case for case in cases}
            for future in concurrent.futures.as_completed(futures):
                case = futures[future]
                try:
                    sweeps.append(future.result())
                except (RuntimeError, subprocess.TimeoutExpired) as error:
                    failed.append(f"{case.name}: {error}")
                    continue
                print(f"characterize: {case.name} swept in {case.runs} simulations", flush=True)
                sweeps_file.write_text(json.dumps({"sweeps": sweeps}, indent=1) + "\n")
        if failed:
            raise SystemExit("characterize: " + "\n".join(failed))
    order = [case.name for case in cases]
    sweeps.sort(key=lambda entry: order.index(case_name(entry)))

    # FITS
    results = []
    failed = []
    for entry in sweeps:
        try:
            results.append(fit(dict(entry)))
        except RuntimeError as error:
            failed.append(str(error))
    (args.out / "cells.txt").write_text(table(results))
    sys.stdout.write(table(results))
    if failed:
        raise SystemExit("characterize: " + "\n".join(failed))
    (args.out / "cells.json").write_text(json.dumps({"cells": results}, indent=1) + "\n")


if __name__ == "__main__":
    main()
