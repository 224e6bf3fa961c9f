#!/usr/bin/env python3
"""Run every check of a landing, in order, and count them."""
import pathlib
import re
import subprocess
import sys
import time

# CHECKS
# Each is a make target. All run even after a failure, so one landing shows every miss.
CHECKS = [
    ("model unit tests", "test-model"),
    ("floorplan check fails on a bad layout", "test-check-floorplan"),
    ("placement gate fails on bad constraints, macros and supplies", "test-gate-checks"),
    ("four-state outputs after reset", "xcheck"),
    ("four-state check fails on a planted fault", "test-xcheck-bad"),
    ("clock gating of disabled lanes", "gating"),
    ("gating check fails on a wrong lane list", "test-gating-bad"),
    ("partition clock pins over every testbench run", "pin-check"),
    ("pin check fails on open lane gates and broken logs", "test-pin-check-bad"),
    ("output FIFO reset order, formal", "formal-fifo"),
    ("formal reset-order check fails on release 1.0", "test-formal-fifo-bad"),
    ("changed lane units equal to release 1.1, formal", "formal-units"),
    ("unit equality check fails on wrong copies", "test-formal-units-bad"),
    ("SLVT check fails on netlists over the share", "test-slvt-bad"),
    ("lane testbench, mutants and coverage in sign-off", "bench-lane"),
    ("top testbench, mutants and coverage in sign-off", "bench-convolver"),
    ("lane flow through placement", "place-lane"),
    ("lane placed netlist equal to the RTL", "equivalence-place"),
    ("floorplan and scan targets", "check-floorplan"),
    ("lane constraints and taps", "early-lane"),
    ("top constraints and taps", "early-convolver"),
    # CI shifts the placed lane netlist, whose chains are those of the routed one,
    # so that it does not wait for the lane's routing.
    ("scan shift of all chains, and its failure on crossed chains", "scan SCAN_LANE_NETLIST=build/lane/7_place.v"),
]


def main():
    log_dir = pathlib.Path("build/checks")
    log_dir.mkdir(parents=True, exist_ok=True)
    only = set(sys.argv[1:])
    passed = 0
    failed = 0
    for name, target in CHECKS:
        words = target.split()
        if only and words[0] not in only:
            continue
        log = log_dir / (re.sub(r"[^A-Za-z0-9_.-]+", "_", target) + ".log")
        start = time.time()
        with open(log, "w") as output:
            result = subprocess.run(["make"] + words, stdout=output, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"PASS {target:28s} {seconds:6.0f} s  {name}", flush=True)
        else:
            failed += 1
            print(f"FAIL {target:28s} {seconds:6.0f} s  {name}  (log: {log})", flush=True)
            print("".join(log.read_text().splitlines(keepends=True)[-15:]), flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
