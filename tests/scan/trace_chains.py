#!/usr/bin/env python3
"""Trace every scan chain of a stitched netlist and write the shift testbench's view of it."""
import argparse
import collections
import fnmatch
import re
import sys

import liberty
import netlist

SCAN_FLOP = "SDF*"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_lists(path):
    """Chain lists of the stitch: index to the flop names in shift order."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                index = int(line.split()[1])
                chains[index] = []
            elif line.strip():
                chains[index].append(line.strip())
    return chains


class Design:
    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = {}
        self.kinds = {}
        for cell in cells.values():
            if fnmatch.fnmatch(cell.name, SCAN_FLOP):
                self.kinds[cell.name] = ("flop", None)
            elif not cell.sequential and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                (output, function), = cell.outputs.items()
                values = [liberty.evaluate(function, {cell.inputs[0]: value}) for value in (0, 1)]
                if values in ([0, 1], [1, 0]):
                    self.kinds[cell.name] = ("buffer" if values == [0, 1] else "inverter", (cell.inputs[0], output))

    def net_loads(self, module):
        """Input pins that each net reaches, and the assigns it feeds, per bit."""
        if module.name not in self.loads:
            loads = collections.defaultdict(list)
            for instance in module.instances:
                for pin, bits in instance[2].items():
                    for position, bit in enumerate(bits):
                        loads[bit].append((instance, pin, position))
            for target, source in module.assigns:
                loads[source].append((None, target, 0))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def next_stop(self, module, net):
        """The chain's next stop from a net, through buffers and inverters, with their counts."""
        loads = self.net_loads(module)
        stops = []
        frontier = [(net, 0, 0)]
        seen = {net}
        while frontier:
            current, inverters, buffers = frontier.pop()
            if current in module.bits(self.scan_out) and module.directions.get(self.scan_out) == "output":
                stops.append(("port", current, inverters, buffers))
            for instance, pin, position in loads.get(current, []):
                if instance is None:
                    following = [(pin, inverters, buffers)]
                else:
                    cell, name, pins = instance
                    kind, buffer_pins = self.kinds.get(cell, (None, None))
                    following = []
                    if kind == "flop" and pin == "SI":
                        stops.append(("flop", instance, inverters, buffers))
                    elif kind in ("buffer", "inverter") and pin == buffer_pins[0]:
                        output = pins.get(buffer_pins[1], [])
                        if output:
                            following = [(output[0], inverters + (kind == "inverter"), buffers + (kind == "buffer"))]
                    elif cell in self.modules and pin == self.scan_in:
                        port_bit = self.modules[cell].bits(pin)[position]
                        stops.append(("enter", (instance, port_bit), inverters, buffers))
                for state in following:
                    if state[0] not in seen:
                        seen.add(state[0])
                        frontier.append(state)
        return stops


class Trace:
    def __init__(self):
        self.flops = []           # (instance path, flop name)
        self.inverters = 0
        self.buffers = 0
        self.end = None
        self.fault = None


def trace_chain(design, top, start):
    trace = Trace()
    frames = []                   # (module, instance, path) of each partition the chain is inside
    module, path, net = top, "", start
    visited = set()
    while True:
        stops = design.next_stop(module, net)
        if len(stops) != 1:
            where = trace.flops[-1][1] if trace.flops else start
            if stops:
                trace.fault = f"{path}{where} reaches {len(stops)} scan inputs: " + ", ".join(map(describe, stops))
            else:
                trace.fault = f"{path}{where} reaches no scan input or output"
            return trace
        kind, what, inverters, buffers = stops[0]
        trace.inverters += inverters
        trace.buffers += buffers
        if kind == "flop":
            cell, name, pins = what
            if (path, name) in visited:
                trace.fault = f"the chain loops back to {path}{netlist.plain_name(name)}"
                return trace
            visited.add((path, name))
            trace.flops.append((path, netlist.plain_name(name)))
            trace.inverters += 1
            if not pins.get("QN"):
                trace.fault = f"{path}{netlist.plain_name(name)} drives nothing"
                return trace
            net = pins["QN"][0]
        elif kind == "enter":
            instance, port_bit = what
            cell, name, pins = instance
            frames.append((module, instance, path))
            path = f"{path}{netlist.plain_name(name)}/"
            module, net = design.modules[cell], port_bit
        elif frames:
            parent, instance, parent_path = frames.pop()
            port = what.split("[")[0]
            position = module.bits(port).index(what)
            module, path, net = parent, parent_path, instance[2][port][position]
        else:
            trace.end = what
            return trace


def describe(stop):
    kind, what = stop[0], stop[1]
    if kind == "flop":
        return netlist.plain_name(what[1])
    if kind == "enter":
        return f"{netlist.plain_name(what[0][1])}.{what[1]}"
    return what


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--chains", required=True, help="chain lists of the top's stitch")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=LISTS",
                        help="a partition module and its chain lists")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", default="*rst_n*", help="pattern of the reset ports")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include-dir", required=True, help="folder for the testbench's chains.svh and dut.svh")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = netlist.read(args.netlists)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in the netlists")
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    design = Design(modules, liberty.read_cells(args.lib, sorted(used - set(modules))), args.scan_in, args.scan_out)
    top = modules[args.top]

    # EXPECTED CHAINS
    # The scan ports take the own chains first, then those of each partition instance
    # in name order.
    own = read_lists(args.chains)
    expected = [own[index] for index in sorted(own)]
    origins = [f"{args.top} chain {index}" for index in sorted(own)]
    for item in args.partition:
        module_name, path = item.split("=")
        lists = read_lists(path)
        instances = sorted((name for cell, name, _ in top.instances if cell == module_name), key=natural_key)
        for instance in instances:
            for index in sorted(lists):
                expected.append([f"{netlist.plain_name(instance)}/{flop}" for flop in lists[index]])
                origins.append(f"{netlist.plain_name(instance)} chain {index}")
    scan_in = top.bits(args.scan_in)[::-1]
    scan_out = top.bits(args.scan_out)[::-1]
    if not len(scan_in) == len(scan_out) == len(expected):
        sys.exit(f"{len(scan_in)} scan inputs and {len(scan_out)} outputs for {len(expected)} listed chains")

    # TRACE
    lengths, inverts, faults = [], [], 0
    lines = [f"{'chain':>5}  {'listed as':32} {'listed':>6} {'traced':>6} {'inverters':>9} {'buffers':>7} {'output':>8}  trace"]
    for index, (start, finish) in enumerate(zip(scan_in, scan_out)):
        trace = trace_chain(design, top, start)
        traced = [path + name for path, name in trace.flops]
        if trace.fault:
            verdict = f"FAULT {trace.fault}"
        elif trace.end != finish:
            verdict = f"FAULT ends at {trace.end}"
        elif traced != expected[index]:
            first = next((position for position, (a, b) in enumerate(zip(traced, expected[index])) if a != b),
                         min(len(traced), len(expected[index])))
            verdict = f"FAULT leaves the list at flop {first}"
        else:
            verdict = "as listed"
        faults += verdict.startswith("FAULT")
        lengths.append(len(expected[index]))
        inverts.append(trace.inverters % 2)
        lines.append(f"{index:5d}  {origins[index]:32} {len(expected[index]):6d} {len(traced):6d} "
                     f"{trace.inverters - len(traced):9d} {trace.buffers:7d} "
                     f"{'inverted' if trace.inverters % 2 else 'same':>8}  {verdict}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # TESTBENCH VIEW
    # A chain that differs from its list still gets its view, so that the shift run
    # shows the fault too. The exit status is then 3.
    inputs = [port for port in top.ports if top.directions[port] == "input"]
    outputs = [port for port in top.ports if top.directions[port] == "output"]
    missing = [port for port in args.clock if port not in inputs]
    if missing:
        sys.exit(f"no clock port {' '.join(missing)} on {args.top}")
    connections = []
    for port in inputs:
        if port in args.clock:
            source = "scan_clk"
        elif fnmatch.fnmatch(port, args.reset):
            width = len(top.bits(port))
            source = f"{{{width}{{reset_n}}}}" if width > 1 else "reset_n"
        elif port == args.scan_enable:
            source = "1'b1"
        elif port == args.scan_in:
            source = "scan_in"
        else:
            source = "'0"
        connections.append(f"    .{port}({source})")
    for port in outputs:
        connections.append(f"    .{port}({'scan_out' if port == args.scan_out else ''})")
    with open(f"{args.include_dir}/chains.svh", "w") as handle:
        handle.write("// Generated by tests/scan/trace_chains.py.\n")
        handle.write(f"localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
    with open(f"{args.include_dir}/dut.svh", "w") as handle:
        handle.write("// Generated by tests/scan/trace_chains.py.\n")
        handle.write(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);\n")
    print(f"trace: {len(lengths)} chains, {sum(lengths)} flops listed, {faults} differ from the lists")
    return 3 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
