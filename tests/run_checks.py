#!/usr/bin/env python3
"""Run every check of a landing, side by side within the machine's threads, and count them."""
import argparse
import os
import pathlib
import re
import signal
import subprocess
import sys
import time
from typing import NamedTuple


class Check(NamedTuple):
    name: str
    target: str
    load: int            # threads it keeps busy on average
    needs: tuple = ()    # checks whose builds it reads
    keeps: tuple = ()    # files of its build that later checks take as they are


# PLACED LEVELS
# Checks after a placement pass these to make as old files. Every make call would
# otherwise rerun the input stamps of all the stages below them, and two calls at
# once can rewrite a stamp that the other is reading, which rebuilds the stage.
LANE_PLACED = ("build/lane/1_synth.v", "build/lane/6_scan_stitch.odb", "build/lane/6_spares.odb", "build/lane/7_place.odb")
TOP_PLACED = ("build/convolver/1_synth.v", "build/convolver/6_scan_stitch.odb", "build/convolver/6_spares.odb",
              "build/convolver/7_place.odb")
BOTH_PLACED = ("place-lane", "place-convolver")

# CHECKS
# Each is a make target, its load and the checks it needs. Loads are processor
# seconds over wall seconds in a CI run on 6 threads, rounded. All checks run even
# after a failure, so one landing shows every miss, but a check whose needs failed
# fails unrun. They start in this order, the long ones and those that others wait
# for first.
CHECKS = [
    Check("changed lane units equal to release 1.1, formal", "formal-units", 1),
    Check("output FIFO reset order, formal", "formal-fifo", 1),
    Check("lane flow through placement", "place-lane", 2, keeps=LANE_PLACED),
    Check("top flow through placement, on the placed lane's abstract", "place-convolver", 2, ("place-lane",), TOP_PLACED),
    Check("top testbench, mutants and coverage in sign-off", "bench-convolver", 5),
    Check("top constraints and taps", "early-convolver", 2, ("place-convolver",)),
    Check("lane constraints and taps", "early-lane", 2, ("place-lane",)),
    Check("lane testbench, mutants and coverage in sign-off", "bench-lane", 4),
    # CI shifts the placed lane netlist, whose chains are those of the routed one,
    # so that it does not wait for the lane's routing.
    Check("scan shift of all chains, and its failure on crossed chains",
          "scan SCAN_LANE_NETLIST=build/lane/7_place.v", 2, BOTH_PLACED),
    Check("unit equality check fails on wrong copies", "test-formal-units-bad", 2),
    Check("lane placed netlist equal to the RTL", "equivalence-place", 2, ("place-lane",)),
    Check("crossing-hold names fail when one matches no pin", "test-crossing-holds-bad", 1, ("place-lane",)),
    Check("floorplan and scan targets", "check-floorplan", 1, BOTH_PLACED),
    Check("placement gate fails on bad constraints, macros and supplies", "test-gate-checks", 1, BOTH_PLACED),
    Check("partition clock pins over every testbench run", "pin-check", 5),
    Check("pin check fails on open lane gates and broken logs", "test-pin-check-bad", 3),
    Check("clock gating of disabled lanes", "gating", 1),
    Check("gating check fails on a wrong lane list", "test-gating-bad", 1),
    Check("four-state outputs after reset", "xcheck", 1),
    Check("four-state check fails on a planted fault", "test-xcheck-bad", 1),
    Check("formal reset-order check fails on release 1.0", "test-formal-fifo-bad", 1),
    Check("model unit tests", "test-model", 1),
    Check("clear mask wiring faults of lane bits seen by the bench's compares", "clear-faults", 1),
    Check("clear mask replay fails with release 3.2's compares", "test-clear-faults-bad", 1),
    Check("bench fails the strobe run on a wrong status trace entry", "test-status-trace-bad", 1),
    Check("floorplan check fails on a bad layout", "test-check-floorplan", 1),
    Check("SLVT check fails on netlists over the share", "test-slvt-bad", 1),
    Check("check runner fails on broken checks and lists", "test-run-checks-bad", 1),
    Check("slack table fails on a missing or broken timing table", "test-slack-classes-bad", 1),
    Check("spare report fails on bad spare islands", "test-spares-bad", 1),
    Check("failure-rate table fails on bad path reports and characterizations", "test-mtbf-bad", 1),
]

# Layout and synthesis threads of a check, the flow's default where the machine has them
FLOW_THREADS = 8


class ListError(Exception):
    pass


def label(check):
    return check.target.split()[0]


# CHECK LISTS
# A line of a list file: target | load | needs | kept files | name
def read_list(path):
    checks = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 5 or not fields[0] or not fields[1].isdigit() or int(fields[1]) < 1 or not fields[4]:
            raise ListError(f"{path}: unparsed line {number}: {line}")
        target, load, needs, keeps, name = fields
        checks.append(Check(name, target, int(load), tuple(needs.split()), tuple(keeps.split())))
    return checks


def select(checks, wanted):
    known = {}
    for check in checks:
        if label(check) in known:
            raise ListError(f"{label(check)} is listed twice")
        missing = [need for need in check.needs if need not in known]
        if missing:
            raise ListError(f"{label(check)} needs {' '.join(missing)}, which is not listed before it")
        known[label(check)] = check
    unknown = [name for name in wanted if name not in known]
    if unknown:
        raise ListError(f"no such check: {' '.join(unknown)}")
    if not wanted:
        return checks
    chosen = set()
    queue = list(wanted)
    while queue:
        name = queue.pop()
        if name not in chosen:
            chosen.add(name)
            queue.extend(known[name].needs)
    return [check for check in checks if label(check) in chosen]


# SHARED TARGETS
# Before a check starts, its make call is run dry, and it waits while a running check
# would remake any of the same targets. A check whose dry run fails runs alone. Note
# that make -n still runs recipe lines that call $(MAKE).
def planned_targets(command):
    result = subprocess.run(command[:1] + ["-n", "--debug=why"] + command[1:], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return None
    return set(re.findall(r"update target '([^']+)'", result.stdout))


class Run:
    def __init__(self, check, log, command, targets):
        self.check = check
        self.log = log
        self.command = command
        self.targets = targets
        self.start = time.time()
        self.seconds = 0.0
        self.processor_seconds = 0.0
        self.process = None
        self.note = None
        self.timed_out = False


class Runner:
    def __init__(self, checks, threads, timeout, make, log_dir):
        self.waiting = list(checks)
        self.kept = {label(check): check.keeps for check in checks}
        self.threads = threads
        self.timeout = timeout
        self.make = make
        self.log_dir = log_dir
        self.running = {}
        self.finished = []
        self.failed = set()
        self.planned = {}
        self.waits = {}
        self.start = time.time()

    # STARTING
    # A check starts once the checks it needs have ended, while the loads of those
    # running add up to less than the threads. The last one started may go past
    # them, so that no thread waits on a check too large for what is left.
    def start_ready(self):
        unfinished = {label(check) for check in self.waiting} | {label(run.check) for run in self.running.values()}
        for check in list(self.waiting):
            if sum(run.check.load for run in self.running.values()) >= self.threads:
                return
            if any(need in unfinished for need in check.needs):
                continue
            log = self.log_dir / (re.sub(r"[^A-Za-z0-9_.-]+", "_", check.target) + ".log")
            blocked = [need for need in check.needs if need in self.failed]
            if blocked:
                self.waiting.remove(check)
                log.write_text(f"not run, since {' '.join(blocked)} failed\n")
                self.finish(Run(check, log, [], set()), 1)
                continue
            old_files = [option for need in check.needs for path in self.kept[need] for option in ("-o", path)]
            command = self.make + old_files + check.target.split()
            if label(check) not in self.planned:
                self.planned[label(check)] = planned_targets(command)
            targets = self.planned[label(check)]
            if self.shares(check, targets):
                continue
            self.waiting.remove(check)
            run = Run(check, log, command, targets)
            self.launch(run)
            if run.process is None:
                self.finish(run, None)
            else:
                self.running[run.process.pid] = run

    def shares(self, check, targets):
        for run in self.running.values():
            if targets is None or run.targets is None:
                common = ["all"]
            else:
                common = sorted(targets & run.targets)
            if common:
                self.waits.setdefault((label(check), label(run.check)), common)
                return True
        return False

    # Each check runs in a session of its own, so that a check past its time limit
    # can be stopped with all its processes, also those that a tool put into process
    # groups of their own.
    def launch(self, run):
        environment = dict(os.environ, FLOW_THREADS=str(min(FLOW_THREADS, self.threads)))
        with open(run.log, "w") as output:
            try:
                run.process = subprocess.Popen(run.command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                               start_new_session=True)
            except OSError as error:
                run.note = f"could not start {run.command[0]}: {error}"

    def stop(self, run, signal_number):
        for stat in pathlib.Path("/proc").glob("[0-9]*/stat"):
            try:
                fields = stat.read_text().rsplit(")", 1)[1].split()
            except OSError:
                continue
            if int(fields[3]) == run.process.pid:
                try:
                    os.kill(int(stat.parent.name), signal_number)
                except ProcessLookupError:
                    pass

    def stop_all(self, signal_number, frame):
        for run in self.running.values():
            self.stop(run, signal.SIGKILL)
        print(f"run_checks: stopped by signal {signal_number}", flush=True)
        sys.exit(1)

    # WAITING
    # The runner reaps its checks itself, for the processor time of each.
    def wait(self):
        pid, status, usage = os.wait4(-1, os.WNOHANG)
        if pid in self.running:
            run = self.running.pop(pid)
            run.process.returncode = os.waitstatus_to_exitcode(status)
            run.processor_seconds = usage.ru_utime + usage.ru_stime
            self.finish(run, run.process.returncode)
            return
        now = time.time()
        for run in self.running.values():
            if not run.timed_out and now - run.start > self.timeout:
                run.timed_out = True
                run.note = f"timed out after {self.timeout:.0f} s"
                self.stop(run, signal.SIGTERM)
            elif run.timed_out and now - run.start > self.timeout + 10:
                self.stop(run, signal.SIGKILL)
        time.sleep(0.5)

    # VERDICT
    # A check passes on exit status 0 with its log in place. A signal, a time-out or
    # a missing log fails it, and the reason is added to the log.
    def finish(self, run, status):
        run.seconds = time.time() - run.start
        if run.note is None and status is not None and status < 0:
            run.note = f"make ended on signal {-status}"
        if run.note:
            try:
                with open(run.log, "a") as output:
                    output.write(run.note + "\n")
            except OSError:
                pass
        try:
            lines = run.log.read_text(errors="replace").splitlines(keepends=True)
        except OSError:
            lines = [f"{run.log} is missing\n"]
            run.note = run.note or "no log"
        check = run.check
        if status == 0 and not run.note:
            print(f"PASS {check.target:28s} {run.seconds:6.0f} s  {check.name}", flush=True)
        else:
            self.failed.add(label(check))
            print(f"FAIL {check.target:28s} {run.seconds:6.0f} s  {check.name}  (log: {run.log})", flush=True)
            print("".join(lines[-15:]), flush=True)
        self.finished.append(run)

    def run(self):
        signal.signal(signal.SIGTERM, self.stop_all)
        signal.signal(signal.SIGINT, self.stop_all)
        while self.waiting or self.running:
            self.start_ready()
            if self.running:
                self.wait()
        wall = time.time() - self.start

        # TIMES
        # Start, wall and processor seconds of each check, from which its load is set
        with open(self.log_dir / "times.txt", "w") as output:
            output.write(f"{'check':28s} {'start':>6s} {'wall':>6s} {'cpu':>6s} {'busy':>5s} {'load':>4s}\n")
            for run in sorted(self.finished, key=lambda run: run.start):
                busy = run.processor_seconds / max(run.seconds, 1)
                output.write(f"{label(run.check):28s} {run.start - self.start:6.0f} {run.seconds:6.0f} "
                             f"{run.processor_seconds:6.0f} {busy:5.1f} {run.check.load:4d}\n")
        with open(self.log_dir / "shared.txt", "w") as output:
            for (check, other), common in sorted(self.waits.items()):
                output.write(f"{check} waited for {other}, with {len(common)} targets in common: {' '.join(common[:3])}\n")
        print(f"wall time {wall:.0f} s on {self.threads} threads")
        print(f"{len(self.finished) - len(self.failed)} passed, {len(self.failed)} failed")
        return 1 if self.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("only", nargs="*", help="run these checks and those they need")
    parser.add_argument("--threads", type=int,
                        help="threads for all checks together, bound to as many processors (default: all this may run on)")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds after which a check is stopped and fails")
    parser.add_argument("--list", help="a list file of checks in place of the project's")
    parser.add_argument("--makefile", help="a makefile for the checks in place of the project's")
    parser.add_argument("--log-dir", default="build/checks")
    args = parser.parse_args()

    try:
        checks = select(read_list(args.list) if args.list else CHECKS, args.only)
    except (ListError, OSError) as error:
        print(f"run_checks: {error}", file=sys.stderr)
        return 1

    # THREADS
    # nproc counts the processors this process may run on. Fewer threads bind the
    # runner and every check to the first of them.
    processors = sorted(os.sched_getaffinity(0))
    threads = args.threads or len(processors)
    if threads < len(processors):
        os.sched_setaffinity(0, processors[:threads])

    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    make = ["make"] + (["-f", args.makefile] if args.makefile else [])
    return Runner(checks, threads, args.timeout, make, log_dir).run()


if __name__ == "__main__":
    sys.exit(main())
