#!/usr/bin/env python3
"""Compare the read-back timing of the hand-off folders with the reference sessions."""
import argparse
import re
import sys
from pathlib import Path

KEYS = ("setup", "hold", "unconstrained", "timer_warnings", "unannotated", "partially_annotated")
SDC_START = "handoff_timing: reading "
SDC_END = "handoff_timing: constraints read"
WARNING = re.compile(r"warning|error", re.IGNORECASE)
ERROR = re.compile(r"^(\[ERROR [^\]]*\]|Error:)\s*(.*)")
LIBRARY = re.compile(r" -library \S+")

# What a stand-alone SDC may hold: constraints, and object queries by name
COMMANDS = {
    "set_units", "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency",
    "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_load", "set_input_transition", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_clock_gating_check",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "concat"}


class Unreadable(Exception):
    pass


def read_result(path):
    """The session's figures by key: slack in ps for setup and hold, counts for the rest."""
    if not path.exists():
        raise Unreadable(f"no result {path}")
    result = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] not in KEYS or words[0] in result:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        try:
            value = float(words[1]) if words[0] in ("setup", "hold") else int(words[1])
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: unparsed number in '{line}'")
        result[words[0]] = (value, words[2:])
    missing = [key for key in KEYS if key not in result]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return result


def stand_alone(path):
    """The first command of the SDC that needs another file, a variable or a computed
    value, or None. Names in braces are taken as they stand."""
    command, start, depth = "", 0, 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if depth == 0:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            command, start = "", number
        command += line + "\n"
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        bare = command
        while True:
            shorter = re.sub(r"\{[^{}]*\}", "", bare)
            if shorter == bare:
                break
            bare = shorter
        first = bare.split()[0]
        called = re.findall(r"\[\s*(\S+)", bare)
        if first not in COMMANDS or "$" in bare or any(word not in QUERIES for word in called):
            return f"line {start}: {command.strip()[:80]}"
    return None


def session_error(log):
    for line in log:
        match = ERROR.match(line)
        if match:
            return match.group(2)
    return None


def sdc_warnings(log):
    """Every warning or error that the timer printed while it read the SDC."""
    if not any(line.startswith(SDC_START) for line in log):
        return None
    inside = False
    messages = []
    for line in log:
        if line.startswith(SDC_START):
            inside = True
        elif line.startswith(SDC_END):
            return messages
        elif inside and WARNING.search(line):
            messages.append(line.strip())
    raise Unreadable("the SDC was not read to the end")


def constraints(path):
    """The constraints as the timer wrote them back, one per command without comments.
    A lib cell is named without its library, and a session with two corners writes a
    derate on a lib cell once for each, so each command counts once."""
    if not path.exists():
        raise Unreadable(f"no applied constraints {path}")
    commands = set()
    command = ""
    for line in path.read_text().splitlines():
        if not command and (not line.strip() or line.startswith("#")):
            continue
        command += line.strip()
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        commands.add(LIBRARY.sub("", command))
        command = ""
    if command:
        raise Unreadable(f"{path}: the last command is cut off")
    return commands


def check_run(run, args):
    level, mode, corner = run.split("_")
    failures = []
    readback_dir = Path(args.readback)
    log_path = readback_dir / f"{run}.log"
    if not log_path.exists():
        return f"{level} {mode} {corner}: FAIL: no read-back log {log_path}", False
    log = log_path.read_text(errors="replace").splitlines()
    reference = read_result(Path(args.reference) / f"{run}.txt")

    try:
        readback = read_result(readback_dir / f"{run}.txt")
    except Unreadable as problem:
        error = session_error(log)
        return f"{level} {mode} {corner}: FAIL: {'session stopped: ' + error if error else problem}", False

    sdc_line = next((line for line in log if line.startswith(SDC_START)), None)
    sdc_path = Path(sdc_line[len(SDC_START):].strip()) if sdc_line else None
    if sdc_path and not sdc_path.exists():
        failures.append(f"the SDC {sdc_path} is gone")
    elif sdc_path:
        problem = stand_alone(sdc_path)
        if problem:
            failures.append(f"the SDC does not stand alone, {problem}")

    messages = sdc_warnings(log)
    if messages is None:
        failures.append("the log holds no SDC read")
        messages = []
    elif messages:
        failures.append(f"{len(messages)} warnings while the SDC was read, such as '{messages[0]}'")

    figures = []
    for check in ("setup", "hold"):
        ours, theirs = readback[check][0], reference[check][0]
        apart = ours - theirs
        figures.append(f"{check} {ours:+.2f} ps (reference {theirs:+.2f}, {apart:+.2f})")
        if abs(apart) > args.tolerance:
            failures.append(f"{check} slack differs by {apart:+.2f} ps, beyond {args.tolerance:g} ps")

    unconstrained, names = readback["unconstrained"]
    if unconstrained:
        failures.append(f"{unconstrained} unconstrained endpoints, such as {' '.join(names)}")
    warnings, text = readback["timer_warnings"]
    if warnings:
        failures.append(f"{warnings} warnings from the timer's constraint check, such as '{' '.join(text)}'")
    for key in ("unannotated", "partially_annotated"):
        if readback[key][0]:
            failures.append(f"{readback[key][0]} loaded nets {key.replace('_', ' ')}")

    applied = constraints(Path(args.applied) / f"{level}_{mode}.sdc")
    read_back = constraints(readback_dir / f"{run}.sdc")
    if applied != read_back:
        extra = sorted(read_back - applied)
        lost = sorted(applied - read_back)
        example = (extra or lost)[0]
        failures.append(f"{len(extra)} constraints that the committed SDC did not apply and {len(lost)}"
                        f" that it did are missing, such as '{example[:120]}'")

    line = f"{level} {mode} {corner}: {', '.join(figures)}, {unconstrained} unconstrained, {len(messages)} SDC warnings"
    if failures:
        return f"{line}, FAIL: {'; '.join(failures)}", False
    return f"{line}, constraints as applied, PASS", True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="folder of the reference sessions' results")
    parser.add_argument("--readback", required=True, help="folder of the read-back sessions' logs and results")
    parser.add_argument("--applied", required=True, help="folder of the constraints as applied when each SDC was written")
    parser.add_argument("--tolerance", type=float, required=True, help="ps that a slack may differ by")
    parser.add_argument("runs", nargs="+", metavar="LEVEL_MODE_CORNER")
    args = parser.parse_args()

    passed = 0
    for run in args.runs:
        try:
            line, good = check_run(run, args)
        except Unreadable as problem:
            line, good = f"{run.replace('_', ' ')}: FAIL: {problem}", False
        print(line)
        passed += good
    failed = len(args.runs) - passed
    if failed:
        print(f"HANDOFF FAIL: {failed} of {len(args.runs)} runs")
        return 1
    print(f"HANDOFF PASS: {len(args.runs)} runs, slack within {args.tolerance:g} ps of the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
