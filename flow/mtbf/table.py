#!/usr/bin/env python3
"""Failure rate of every synchronizer bit of the chip against the plan's limit."""

import argparse
import json
import math
import sys
from pathlib import Path

YEAR = 365.25 * 24 * 3600
LIMIT_YEARS = 1e4             # the chip's synchronizers together, at SS
BLOCKS = 4                    # convolver blocks on the chip
PARTITIONS = 8                # lane partitions in a block

# The specification bounds no reset rate, so each reset pin is taken to be released
# once a microsecond, which is far above any use of a reset.
RESET_RATE = 1e6


def gray_bit(bit, width):
    """Share of a Gray counter's steps at which this bit changes."""
    return 1.0 / 2 ** (bit + 1) if bit < width - 1 else 1.0 / 2 ** (width - 1)


# EXPECTED SYNCHRONIZERS
# Level, first stage, its kind, receiving clock, least number of stages, the rate at
# which the data may change (transitions per second, from the clock frequencies in
# Hz) and the reason. A bus lists its bits.
def expected():
    rows = []
    for bit in range(4):
        rows.append(("lane", f"output_side.fifo.write_gray_sync.stage_q[0][{bit}]$_DFF_P_", "data", "LANE_CLK", 3,
                     lambda f, bit=bit: f["CORE_CLK"] / 9 * gray_bit(bit, 4), "output"))
        rows.append(("lane", f"output_side.fifo.read_gray_sync.stage_q[0][{bit}]$_DFF_P_", "data", "CORE_CLK", 3,
                     lambda f, bit=bit: f["LANE_CLK"] * gray_bit(bit, 4), "pop"))
    rows += [
        ("lane", "output_side.enable_sync.stage_q[0]$_DFF_P_", "data", "LANE_CLK", 2,
         lambda f: f["CORE_CLK"] / 9, "enable"),
        ("lane", "output_side.enable_port_sync.first", "release", "LANE_CLK", 2,
         lambda f: f["CORE_CLK"] / 18, "enable rise"),
        ("lane", "output_side.core_reset_lane_sync.first", "release", "LANE_CLK", 2,
         lambda f: f["CORE_CLK"] / 18 + RESET_RATE, "write_ready"),
        ("lane", "output_side.read_held_n_at_write[0]$_DFF_P_", "data", "CORE_CLK", 3,
         lambda f: f["CORE_CLK"] / 9 + 2 * RESET_RATE, "read_held_n"),
        ("lane", "output_side.lane_reset_core_sync.first", "release", "CORE_CLK", 2,
         lambda f: RESET_RATE, "reset"),
        ("lane", "output_side.lane_reset_lane_sync.first", "release", "LANE_CLK", 2,
         lambda f: RESET_RATE, "reset"),
    ]
    for bit in range(5):
        rows.append(("convolver", f"ingest.fifo.write_gray_sync.stage_q[0][{bit}]$_DFF_P_", "data", "CORE_CLK", 3,
                     lambda f, bit=bit: f["IN_CLK"] * gray_bit(bit, 5), "beat"))
        rows.append(("convolver", f"ingest.fifo.read_gray_sync.stage_q[0][{bit}]$_DFF_P_", "data", "IN_CLK", 3,
                     lambda f, bit=bit: f["IN_CLK"] * gray_bit(bit, 5), "read"))
    rows += [
        ("convolver", "ingest.live_sync.stage_q[0]$_DFF_P_", "data", "CORE_CLK", 2,
         lambda f: 4 * RESET_RATE, "live"),
        ("convolver", "ingest.stale_sync.stage_q[0]$_DFF_P_", "data", "CORE_CLK", 3,
         lambda f: 4 * RESET_RATE, "stale"),
        ("convolver", "ingest.acknowledge_sync.stage_q[0]$_DFF_P_", "data", "IN_CLK", 2,
         lambda f: 4 * RESET_RATE, "stale"),
        ("convolver", "ingest.overflow_sync.stage_q[0]$_DFF_P_", "data", "CORE_CLK", 3,
         lambda f: f["IN_CLK"], "overflow"),
        ("convolver", "resets.core_sync.first", "release", "CORE_CLK", 2, lambda f: RESET_RATE, "reset"),
        ("convolver", "resets.in_copy_sync.first", "release", "CORE_CLK", 2, lambda f: RESET_RATE, "reset"),
        ("convolver", "resets.in_sync.first", "release", "IN_CLK", 2, lambda f: 2 * RESET_RATE, "both resets"),
        ("convolver", "ingest.in_live_first.flop", "release", "IN_CLK", 2, lambda f: 2 * RESET_RATE, "both resets"),
    ]
    return rows


REASONS = {
    "output": "one output per sample period of nine core cycles, Gray bit share",
    "pop": "one pop per lane_clk cycle at most, Gray bit share",
    "enable": "the enable changes only when an instant is taken, once per sample period",
    "enable rise": "a rise needs a fall first, so every second sample period",
    "write_ready": "rises once per enable (every second sample period) and per lane_rst_n release",
    "read_held_n": "falls and rises once per rise of write_ready",
    "reset": "release of one reset pin, taken as once a microsecond",
    "both resets": "release of core_rst_n or in_rst_n, each once a microsecond",
    "beat": "one beat per in_clk cycle at most, Gray bit share",
    "read": "reads follow writes, so one per in_clk cycle on average, Gray bit share",
    "live": "falls and rises once per assertion of either reset pin",
    "stale": "the stale flag and its answer rise and fall once per assertion of either reset pin",
    "overflow": "one toggle per dropped beat, at most one per in_clk cycle",
}


class InputError(Exception):
    pass


# PATH REPORTS
def read_paths(path):
    if not path.exists():
        raise InputError(f"missing path report {path}")
    clocks = {}
    rows = {}
    ended = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if ended is not None:
            raise InputError(f"{path}:{number}: line after the end marker")
        fields = line.split()
        if fields[0] == "clock" and len(fields) == 3 and is_number(fields[2]):
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "synchronizer":
            row = {}
            for field in fields[1:]:
                key, equals, value = field.partition("=")
                if not equals:
                    raise InputError(f"{path}:{number}: unparsed field '{field}'")
                row[key] = value
            missing = [key for key in ("instance", "cell", "kind", "pin", "clock") if key not in row]
            if missing:
                raise InputError(f"{path}:{number}: no {', '.join(missing)} in the synchronizer line")
            try:
                for key in ("slack", "clock_to_q", "clock_slew", "pin_slew", "load"):
                    row[key] = float(row[key])
                row["stages"] = int(row["stages"])
                row["hops"] = [] if row["hops"] == "none" else [float(hop) for hop in row["hops"].split(",")]
            except (KeyError, ValueError) as error:
                raise InputError(f"{path}:{number}: unparsed synchronizer line ({error})")
            if row["instance"] in rows:
                raise InputError(f"{path}:{number}: {row['instance']} is listed twice")
            rows[row["instance"]] = row
        elif fields[0] == "end" and len(fields) == 3 and fields[1].isdigit() and fields[2] == "synchronizers":
            ended = int(fields[1])
        else:
            raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if ended is None:
        raise InputError(f"{path}: no end marker, the report is truncated")
    if ended != len(rows):
        raise InputError(f"{path}: the end marker counts {ended} synchronizers, the report holds {len(rows)}")
    return clocks, rows


# CHARACTERIZATION
def read_cells(path):
    if not path.exists():
        raise InputError(f"missing characterization {path}")
    try:
        results = json.loads(path.read_text())["cells"]
        cells = {}
        for result in results:
            if result["corner"] != "SS":
                continue
            key = (result["cell"], result["event"])
            cells.setdefault(key, []).append({
                "direction": result["direction"], "tau": float(result["tau"]), "window": float(result["window"]),
                "load": float(result["load"]), "clock_slew": float(result["clock_slew"]),
                "pin_slew": float(result["pin_slew"]),
            })
            if not cells[key][-1]["tau"] > 0 or not cells[key][-1]["window"] > 0:
                raise ValueError(f"{key[0]} {key[1]} has no positive tau and window")
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: unreadable characterization ({error})")
    return cells


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def log_sum(values):
    """ln of the sum of exp(values)"""
    top = max(values)
    return top + math.log(sum(math.exp(value - top) for value in values))


def power_of_ten(ln_value):
    exponent = ln_value / math.log(10)
    whole = math.floor(exponent)
    return f"{10 ** (exponent - whole):.2f}e{whole:+d}"


def years(ln_rate):
    """Mean time between failures in years, for a rate given by its logarithm"""
    return power_of_ten(-ln_rate - math.log(YEAR))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, type=Path)
    parser.add_argument("--lane", required=True, type=Path, help="path report of the lane")
    parser.add_argument("--convolver", required=True, type=Path, help="path report of the top")
    parser.add_argument("--out", type=Path, help="the table, also printed")
    args = parser.parse_args()

    try:
        cells = read_cells(args.cells)
        reports = {"lane": read_paths(args.lane), "convolver": read_paths(args.convolver)}
    except InputError as error:
        print(f"MTBF FAIL: {error}")
        return 1

    failures = []
    rows = []
    expectations = expected()
    bits = sum(PARTITIONS if level == "lane" else 1 for level, *_ in expectations)
    share_years = BLOCKS * bits * LIMIT_YEARS
    ln_share = -math.log(share_years * YEAR)

    # UNEXPECTED
    named = {(level, instance) for level, instance, *_ in expectations}
    for level, (_, found) in reports.items():
        for instance in found:
            if (level, instance) not in named:
                failures.append(f"{level}: {instance} is a synchronizer with no data rate in this table")

    # EACH BIT
    for level, instance, kind, clock, stages_least, rate, reason in expectations:
        clocks, found = reports[level]
        row = found.get(instance)
        if row is None:
            failures.append(f"{level}: {instance} is not in the path report")
            continue
        if row["kind"] != kind or row["clock"] != clock:
            failures.append(f"{level}: {instance} is a {row['kind']} synchronizer on {row['clock']}, "
                            f"the RTL makes it a {kind} synchronizer on {clock}")
            continue
        if row["stages"] < stages_least:
            failures.append(f"{level}: {instance} has {row['stages']} stages, fewer than {stages_least}")
        event = "data" if kind == "data" else row["pin"]
        characterized = cells.get((row["cell"], event))
        if not characterized:
            failures.append(f"{level}: {instance} is a {row['cell']} ({event}), which is not characterized at SS")
            continue
        for result in characterized:
            # A reset release is swept fast on purpose, since a fast edge gives the longer tail.
            for key in ("load", "clock_slew") + (("pin_slew",) if kind == "data" else ()):
                if row[key] > result[key]:
                    failures.append(f"{level}: {instance} has {key} {row[key]:g}, beyond the {result[key]:g} "
                                    f"at which {row['cell']} ({event}, {result['direction']}) was characterized")
        try:
            frequencies = {name: 1e12 / period for name, period in clocks.items()}
            f_clock = frequencies[clock]
            f_data = rate(frequencies)
        except KeyError as error:
            failures.append(f"{level}: no period of {error} in the path report")
            continue

        # Transitions alternate in direction, so each direction takes half of them.
        def ln_rate(resolution_ps):
            ln_windows = [math.log(result["window"]) - resolution_ps * 1e-12 / result["tau"] for result in characterized]
            return math.log(f_clock * f_data) + log_sum(ln_windows) - math.log(len(ln_windows))

        copies = PARTITIONS if level == "lane" else 1
        rows.append({
            "level": level, "instance": instance, "copies": copies, "cell": row["cell"], "clock": clock,
            "f_clock": f_clock, "stages": row["stages"], "resolution": row["slack"], "f_data": f_data,
            "reason": reason, "ln_rate": ln_rate(row["slack"]),
            "chain": sum(row["hops"]), "ln_chain_rate": ln_rate(sum(row["hops"])) if row["hops"] else None,
        })
        if rows[-1]["ln_chain_rate"] is None:
            failures.append(f"{level}: {instance} has no stage after the first in the path report")
        elif rows[-1]["ln_chain_rate"] > ln_share:
            failures.append(f"{level}: {instance} fails once in {years(rows[-1]['ln_chain_rate'])} years, "
                            f"under its share of {share_years:.3g} years")

    # SUMS
    lines = [f"{'level':9} {'first stage':52} {'x':>2} {'cell':24} {'clock':8} {'MHz':>8} {'stages':>6} "
             f"{'f_data MHz':>10} {'t_r ps':>7} {'years':>10} {'chain ps':>8} {'lambda 1/s':>10} {'years':>10} "
             f"{'':4}  data rate"]
    tags = sorted(set(row["reason"] for row in rows))
    for row in rows:
        verdict = "ok" if row["ln_chain_rate"] is not None and row["ln_chain_rate"] <= ln_share else "LOW"
        chain = (f"{row['chain']:8.1f} {power_of_ten(row['ln_chain_rate']):>10} {years(row['ln_chain_rate']):>10}"
                 if row["ln_chain_rate"] is not None else f"{'':8} {'':10} {'':10}")
        lines.append(f"{row['level']:9} {row['instance']:52} {row['copies']:2d} {row['cell']:24} {row['clock']:8} "
                     f"{row['f_clock'] / 1e6:8.3f} {row['stages']:6d} {row['f_data'] / 1e6:10.3f} "
                     f"{row['resolution']:7.1f} {years(row['ln_rate']):>10} {chain} {verdict:4}  "
                     f"{tags.index(row['reason']) + 1}")
    lines.append("")
    lines.append("data rates:")
    for number, tag in enumerate(tags, 1):
        lines.append(f"  {number}. {REASONS[tag]}")
    lines.append("")
    lines.append(f"synchronizer bits in a block: {bits}, each with a share of one failure in {share_years:.3g} years")
    if rows:
        for label, key in (("first stage", "ln_rate"), ("chain", "ln_chain_rate")):
            ln_block = log_sum([row[key] + math.log(row["copies"]) for row in rows if row[key] is not None])
            ln_chip = ln_block + math.log(BLOCKS)
            lines.append(f"{label}: a block fails once in {years(ln_block)} years, the chip of {BLOCKS} blocks "
                         f"once in {years(ln_chip)} years")
            if key == "ln_chain_rate" and ln_chip > -math.log(LIMIT_YEARS * YEAR):
                failures.append(f"the chip's synchronizers fail once in {years(ln_chip)} years, "
                                f"more often than once in {LIMIT_YEARS:.0f} years")
        lines.append(f"limit: the chip once in {LIMIT_YEARS:.0f} years")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.write_text(text)

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"MTBF FAIL: {len(failures)} findings")
        return 1
    print(f"MTBF PASS: {len(rows)} synchronizers, {bits} bits a block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
