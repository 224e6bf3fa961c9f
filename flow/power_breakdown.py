#!/usr/bin/env python3
"""Lane power by unit, from sign-off's per-instance power and the routed netlist.

Reads the table of instances that sign-off's power check writes (instance, cell,
internal, switching, leakage and total power in watts) and the final netlist of
the same run. Registers and clock gates go to a unit by their names. Every other
logic cell goes to the units of the registers that its output reaches through
logic (its fan-out cone), in equal shares where it reaches several; cells that
reach only output ports go to the port unit. Clock tree cells are those on the
nets from the clock pins to the registers' clock pins. Spare cells and their tie
cells (instances named spare_*) are a unit and a class of their own.

Prints the table by unit and by class (register, clock tree, logic, hold buffers,
spares), in mW, as reStructuredText, and the spares' share of the total and of the
leakage. Fails if an instance of the table is missing from the netlist or
the other way round, if a line of either file is not understood, or if the units
do not add up to the total.

usage: power_breakdown.py INSTANCES.tsv FINAL.v [--label NAME]
       [--before INSTANCES.tsv FINAL.v --before-label NAME]

With --before, prints the two runs side by side instead.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK"}
NO_POWER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
SPARE = re.compile(r"^spare_")
CLASSES = ("registers", "clock tree", "logic", "hold buffers", "spares")
STAGED_WORDS_PER_CLUSTER = 6


def unit_of_register(name):
    """The unit that a register or a clock gate belongs to, from its name."""
    base = name.split("$")[0]
    m = re.match(r"cluster\[(\d+)\]\.(ring|mac)\.", base)
    if m:
        kind = "gain ring" if m.group(2) == "ring" else "multiply-accumulator"
        return f"{kind} {m.group(1)}"
    m = re.match(r"segment\.staged_words\[(\d+)\]", base)
    if m:
        return f"staging for ring {int(m.group(1)) // STAGED_WORDS_PER_CLUSTER}"
    m = re.match(r"segment\.data_word\[(\d+)\]", base)
    if m:
        return f"staging for ring {int(m.group(1)) // STAGED_WORDS_PER_CLUSTER}"
    if base.startswith("segment."):
        return "segment control"
    if base.startswith("output_side."):
        return "output FIFO and delivery"
    if re.match(r"(busy|index|take_delay)\[", base) or base in ("busy", "take_delay"):
        return "input sequence"
    if re.match(r"(spine_sample|spine_sample_valid|spine_sample_first|word_valid|word_data|reset_n|reset_for_lane_n|spine_hold)\b", base):
        return "boundary registers"
    return None


def parse_netlist(path):
    """Instances with their cell and pin connections, and the port names."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split("endmodule")[0]
    ports = set()
    instances = {}
    for statement in body.split(";"):
        s = " ".join(statement.split())
        if not s:
            continue
        head = s.split(" ", 1)[0]
        if head in ("module", "wire", "assign"):
            if head == "module":
                m = re.match(r"module\s+\S+\s*\((.*)\)\s*$", s)
                if not m:
                    raise SystemExit(f"power_breakdown: module header not understood: {s[:120]}")
            continue
        if head in ("input", "output", "inout"):
            names = re.sub(r"\[[^\]]*\]", "", s.split(" ", 1)[1])
            for n in names.split(","):
                ports.add(n.strip().split()[-1])
            continue
        m = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", s)
        if not m:
            raise SystemExit(f"power_breakdown: netlist statement not understood: {s[:160]}")
        cell, name, pins = m.group(1), m.group(2), m.group(3)
        name = name[1:] if name.startswith("\\") else name
        conns = {}
        for pm in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = pm.group(2)
            net = net[1:] if net.startswith("\\") else net
            conns[pm.group(1)] = net.strip()
        instances[name] = (cell, conns)
    if not instances:
        raise SystemExit("power_breakdown: no instances in the netlist")
    return instances, ports


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def analyse(instances_path, netlist_path):
    """Units and classes of one run: (units, classes, tree_by_unit, total)."""
    power = {}
    with open(instances_path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_breakdown: unexpected header in {instances_path}: {header}")
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_breakdown: line {number} of {instances_path} not understood")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                raise SystemExit(f"power_breakdown: line {number} of {instances_path} not understood")
            power[fields[0]] = (fields[1], values)
    if not power:
        raise SystemExit("power_breakdown: the instance table is empty")

    instances, ports = parse_netlist(netlist_path)
    # Fill, decap and tap cells are not in the netlist; they must draw nothing.
    missing = sorted(n for n in set(power) - set(instances)
                     if not (NO_POWER.match(power[n][0]) and power[n][1][3] == 0.0))
    extra = sorted(n for n in set(instances) - set(power))
    if missing or extra:
        raise SystemExit(f"power_breakdown: {len(missing)} instances of the table not in the netlist "
                         f"({missing[:3]}), {len(extra)} of the netlist not in the table ({extra[:3]})")

    spares = {name for name in instances if SPARE.match(name)}

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, conns) in instances.items():
        for pin, net in conns.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # CLOCK TREE: from the clock pins forward through buffers, inverters and gates
    # to the registers' clock pins.
    clock_cells = set()
    frontier = [n for n in ("core_clk", "lane_clk") if n in ports]
    if not frontier:
        raise SystemExit("power_breakdown: no clock port in the netlist")
    seen_nets = set()
    while frontier:
        net = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if name in spares:
                continue
            if REGISTER.match(cell) and not cell.startswith("ICG"):
                continue
            if cell.startswith("ICG") and pin != "CLK":
                continue
            if name in clock_cells:
                continue
            clock_cells.add(name)
            for opin, onet in instances[name][1].items():
                if opin in OUTPUT_PINS and onet:
                    frontier.append(onet)

    registers = {}
    for name, (cell, _) in instances.items():
        if REGISTER.match(cell) and not cell.startswith("ICG") and name not in spares:
            unit = unit_of_register(name)
            if unit is None:
                raise SystemExit(f"power_breakdown: register {name} ({cell}) belongs to no unit")
            registers[name] = unit

    # Registers below each clock tree cell, for the tree's share by unit.
    below = {}

    def sinks_below(name):
        if name in below:
            return below[name]
        below[name] = collections.Counter()
        result = collections.Counter()
        for opin, onet in instances[name][1].items():
            if opin not in OUTPUT_PINS or not onet:
                continue
            for lname, lpin in loads.get(onet, []):
                if lname in registers and lpin in CLOCK_PINS:
                    result[registers[lname]] += 1
                elif lname in clock_cells:
                    result.update(sinks_below(lname))
        below[name] = result
        return result

    # LOGIC: share each cell among the units whose registers its output reaches.
    reach = collections.defaultdict(set)
    for reg, unit in registers.items():
        cell, conns = instances[reg]
        stack = [net for pin, net in conns.items() if pin not in OUTPUT_PINS and pin not in CLOCK_PINS and net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            d = drivers.get(net)
            if d is None or d in registers or d in clock_cells:
                continue
            if unit in reach[d] and len(seen) > 1:
                pass
            reach[d].add(unit)
            dcell, dconns = instances[d]
            stack.extend(n for p, n in dconns.items() if p not in OUTPUT_PINS and n)
    for name, (cell, conns) in instances.items():
        if name in registers or name in clock_cells or name in spares or NO_POWER.match(cell):
            continue
        if cell.startswith("ICG"):
            reach[name] = {unit_of_register(name) or "clock tree"}
        if not reach.get(name):
            outs = [n for p, n in conns.items() if p in OUTPUT_PINS]
            reach[name] = {"port buffers and output logic"}

    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0, 0.0])  # reg, clock, logic, int, sw, leak
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    total = [0.0, 0.0, 0.0, 0.0]
    tree_by_unit = collections.defaultdict(float)
    for name, (cell, values) in power.items():
        internal, switching, leakage, tot = values
        for i in range(4):
            total[i] += values[i]
        if name not in instances:
            continue
        if name in spares:
            share = {"spare cells": 1.0}
            kind = "spares"
        elif name in clock_cells:
            share = {"clock tree": 1.0}
            kind = "clock tree"
            served = sinks_below(name)
            count = sum(served.values())
            for u, n in served.items():
                tree_by_unit[u] += tot * n / count if count else 0.0
        elif name in registers:
            share = {registers[name]: 1.0}
            kind = "registers"
        else:
            targets = reach[name]
            share = {u: 1.0 / len(targets) for u in targets}
            kind = "hold buffers" if re.match(r"(eco_)?hold\d", name) else "logic"
        c = classes[kind]
        c[0] += 1
        c[1] += internal
        c[2] += switching
        c[3] += leakage
        c[4] += tot
        column = {"registers": 0, "clock tree": 1}.get(kind, 2)
        for u, f in share.items():
            e = units[u]
            e[column] += tot * f
            e[3] += internal * f
            e[4] += switching * f
            e[5] += leakage * f

    summed = sum(e[0] + e[1] + e[2] for e in units.values())
    if abs(summed - total[3]) > 1e-6 * max(1.0, abs(total[3])) + 1e-9:
        raise SystemExit(f"power_breakdown: units add to {summed*1e3:.4f} mW, the table to {total[3]*1e3:.4f} mW")

    return units, classes, tree_by_unit, total


def print_tables(units, classes, tree_by_unit, total, label):
    mw = lambda w: f"{w * 1e3:.3f}"
    print(f"Power by unit{label}, mW")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - unit\n     - registers\n     - clock tree\n     - logic\n     - total\n     - share\n     - tree by sinks")
    order = sorted(units.items(), key=lambda kv: -(kv[1][0] + kv[1][1] + kv[1][2]))
    for u, e in order:
        t = e[0] + e[1] + e[2]
        print(f"   * - {u}\n     - {mw(e[0])}\n     - {mw(e[1])}\n     - {mw(e[2])}\n     - {mw(t)}\n     - {100*t/total[3]:.1f}%\n     - {mw(tree_by_unit.get(u, 0.0)) if u != 'clock tree' else ''}")
    print(f"   * - total\n     - \n     - \n     - \n     - {mw(total[3])}\n     - 100%\n     - {mw(sum(tree_by_unit.values()))}")
    print()
    print(f"Power by class{label}, mW")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - class\n     - cells\n     - internal\n     - switching\n     - leakage\n     - total")
    for k in CLASSES:
        c = classes.get(k, [0, 0, 0, 0, 0])
        print(f"   * - {k}\n     - {c[0]}\n     - {mw(c[1])}\n     - {mw(c[2])}\n     - {c[3]*1e3:.4f}\n     - {mw(c[4])}")
    print(f"   * - total\n     - {sum(c[0] for c in classes.values())}\n     - {mw(total[0])}\n     - {mw(total[1])}\n     - {total[2]*1e3:.4f}\n     - {mw(total[3])}")
    print()
    print(spare_share(classes, total, label))


def spare_share(classes, total, label):
    cells, _, _, leakage, power = classes.get("spares", [0, 0.0, 0.0, 0.0, 0.0])
    return (f"Spares{label}: {cells} cells, {power * 1e6:.3f} uW or {100 * power / total[3]:.3f}% of the total, "
            f"{leakage * 1e6:.3f} uW or {100 * leakage / total[2]:.3f}% of the leakage")


def print_comparison(before, after, before_label, after_label):
    """Power by unit and by class of two runs, side by side, in mW."""
    mw = lambda w: f"{w * 1e3:.3f}"
    b_units, b_classes, b_tree, b_total = before
    a_units, a_classes, a_tree, a_total = after
    names = sorted(set(b_units) | set(a_units),
                   key=lambda u: -(sum(b_units[u][:3]) if u in b_units else 0.0))
    print(f"Power by unit, {before_label} and {after_label}, mW (each unit with its tree share by sinks)")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(f"   * - unit\n     - {before_label}\n     - {after_label}\n     - change")
    for u in names:
        if u == "clock tree":
            continue
        b = sum(b_units[u][:3]) + b_tree.get(u, 0.0) if u in b_units else 0.0
        a = sum(a_units[u][:3]) + a_tree.get(u, 0.0) if u in a_units else 0.0
        change = f"{100 * (a - b) / b:+.0f}%" if b else "new"
        print(f"   * - {u}\n     - {mw(b)}\n     - {mw(a)}\n     - {change}")
    print(f"   * - total\n     - {mw(b_total[3])}\n     - {mw(a_total[3])}\n     - {100 * (a_total[3] - b_total[3]) / b_total[3]:+.1f}%")
    print()
    print(f"Power by class, {before_label} and {after_label}, mW")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(f"   * - class\n     - cells, {before_label}\n     - cells, {after_label}\n     - {before_label}\n     - {after_label}\n     - change")
    for k in CLASSES:
        b = b_classes.get(k, [0, 0, 0, 0, 0])
        a = a_classes.get(k, [0, 0, 0, 0, 0])
        change = f"{100 * (a[4] - b[4]) / b[4]:+.0f}%" if b[4] else "new" if a[4] else ""
        print(f"   * - {k}\n     - {b[0]}\n     - {a[0]}\n     - {mw(b[4])}\n     - {mw(a[4])}\n     - {change}")
    for i, k in ((0, "internal"), (1, "switching"), (2, "leakage")):
        b, a = b_total[i], a_total[i]
        print(f"   * - {k}\n     - \n     - \n     - {b*1e3:.4f}\n     - {a*1e3:.4f}\n     - {100 * (a - b) / b:+.0f}%")
    print()
    print(spare_share(b_classes, b_total, f" ({before_label})"))
    print()
    print(spare_share(a_classes, a_total, f" ({after_label})"))


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("instances")
    ap.add_argument("netlist")
    ap.add_argument("--label", default="")
    ap.add_argument("--before", nargs=2, metavar=("INSTANCES", "NETLIST"),
                    help="an earlier run to compare with, unit by unit")
    ap.add_argument("--before-label", default="before")
    args = ap.parse_args()
    after = analyse(args.instances, args.netlist)
    if args.before:
        before = analyse(*args.before)
        print_comparison(before, after, args.before_label, args.label or "after")
    else:
        label = f" ({args.label})" if args.label else ""
        print_tables(*after, label)


if __name__ == "__main__":
    main()
