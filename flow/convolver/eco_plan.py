#!/usr/bin/env python3
"""Map the clear mask of release 3.2 onto the spare islands of the routed 3.1 top."""
import argparse
import collections
import re
import sys

# PATCH
# Mask bit of each sticky status register, as the interface lays them out
STICKY = ['strobe_error_q', 'sample_error_q', 'packet_error_q', 'segment_dropped_q', 'ingest_overflow_q'] + \
    [f'underrun_q[{k}]' for k in range(8)] + [f'lane_overflow_q[{k}]' for k in range(8)]
HEAD = 'ingest.head_q[{}]'
OPCODE_BITS = (92, 93, 94, 95)

# Spare functions and the masters that carry them. A pin named None stays on the
# island's tie net, which is low.
FUNCTIONS = {
    'nand2': [('NAND2x1_ASAP7_75t_R', ('A', 'B')), ('OAI21x1_ASAP7_75t_R', ('A1', 'B')),
              ('AOI21x1_ASAP7_75t_R', ('A1', 'A2'))],
    'nor2': [('NOR2x1_ASAP7_75t_R', ('A', 'B'))],
    'inv': [('INVx1_ASAP7_75t_R', ('A',)), ('NOR2x1_ASAP7_75t_R', ('A',))],
    'aoi21': [('AOI21x1_ASAP7_75t_R', ('A1', 'A2', 'B'))],
    'buf': [('BUFx2_ASAP7_75t_R', ('A',))],
    'oai21': [('OAI21x1_ASAP7_75t_R', ('A1', 'A2', 'B'))],
}

OUTPUT_PIN = 'Y'

# Wire cost of the plan's reach figures at SS: ps per um of net and per um squared,
# and per spare input pin
WIRE_PS_PER_UM = 1.125
WIRE_PS_PER_UM2 = 0.0014
PIN_PS = 4.0

# Spare buffers carry a net about every REPEAT_UM, and a buffer of the zero test's
# tree drives at most BROADCAST_FANOUT loads. A leaf gate within LEAF_REACH_UM of
# its register takes the one-gate form.
REPEAT_UM = 35.0
BROADCAST_FANOUT = 4
LEAF_REACH_UM = 15.0


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
            master, name, body = match.groups()
            if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*?)\)', body))
            self.cells[name.lstrip('\\')] = (master, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in ('Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'L', 'H'):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def find(self, prefix):
        found = [name for name in self.cells if name.startswith(prefix)]
        if len(found) != 1:
            raise SystemExit(f'eco plan: {prefix!r} matches {len(found)} cells, not one')
        return found[0]


def repeater(master):
    return master.startswith(('BUF', 'HB'))


def inverter(master):
    return master.startswith('INV')


def placements(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                places[match.group(1).replace('\\', '')] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# CLEAR NET
# The clear reaches each sticky register through buffers, at most one inverter and
# the register's next-state gate. Its root is the one gate output that reaches all
# 21 registers so and whose own inputs come from the opcode bits of the head beat.
def clear_entries(netlist, register):
    master, pins = netlist.cells[register]
    entries = []
    seen = set()

    def back(net, depth, through):
        if net not in netlist.driver or depth > 4:
            return
        name, _ = netlist.driver[net]
        cell_master, cell_pins = netlist.cells[name]
        if cell_master.startswith(('SDF', 'DFF', 'ICG')) or name in seen:
            return
        seen.add(name)
        if repeater(cell_master) or inverter(cell_master):
            back(cell_pins['A'], depth, through)
            return
        for pin, source in cell_pins.items():
            if pin == OUTPUT_PIN:
                continue
            root, inversions = source, 0
            while root in netlist.driver:
                driver, _ = netlist.driver[root]
                driver_master = netlist.master(driver)
                if repeater(driver_master):
                    root = netlist.cells[driver][1]['A']
                elif inverter(driver_master):
                    root = netlist.cells[driver][1]['A']
                    inversions += 1
                else:
                    break
            entries.append((name, pin, source, root, inversions % 2))
            back(source, depth + 1, through + [name])

    back(pins['D'], 0, [])
    return entries


def opcode_root(netlist, net, heads):
    """True where the net's fan-in, within four gates, holds every opcode register."""
    reached = set()
    frontier = [net]
    for _ in range(5):
        following = []
        for item in frontier:
            if item not in netlist.driver:
                continue
            name, _ = netlist.driver[item]
            if name in heads:
                reached.add(name)
                continue
            if netlist.master(name).startswith(('SDF', 'DFF')):
                continue
            following += [source for pin, source in netlist.cells[name][1].items() if pin != OUTPUT_PIN]
        frontier = following
    return reached >= heads


# ZERO TESTS OF THE 3.1 LOGIC
# The length check already tests groups of header bits for zero. A net whose fan-in
# holds only mask registers, and which reads 1 exactly when all of them are 0 on 400
# random patterns and on each single bit set, stands in for its group.
GATES = {
    'NAND': lambda v: not all(v.values()), 'NOR': lambda v: not any(v.values()),
    'AND': lambda v: all(v.values()), 'OR': lambda v: any(v.values()),
    'INV': lambda v: not v['A'], 'BUF': lambda v: v['A'],
}


def evaluate(netlist, net, qn_bits, values):
    if net in qn_bits:
        return not values[qn_bits[net]]
    name, _ = netlist.driver[net]
    master, pins = netlist.cells[name]
    inputs = {pin: evaluate(netlist, source, qn_bits, values) for pin, source in pins.items() if pin != OUTPUT_PIN}
    return GATES[re.match(r'[A-Z]+', master).group(0)](inputs)


def support(netlist, net, qn_bits, memo, depth=0):
    if net in qn_bits:
        return frozenset([qn_bits[net]])
    if net not in netlist.driver or depth > 6:
        return None
    if net in memo:
        return memo[net]
    name, _ = netlist.driver[net]
    master, pins = netlist.cells[name]
    memo[net] = None
    if re.match(r'[A-Z]+', master).group(0) not in GATES:
        return None
    found = frozenset()
    for pin, source in pins.items():
        if pin == OUTPUT_PIN:
            continue
        inputs = support(netlist, source, qn_bits, memo, depth + 1)
        if inputs is None:
            return None
        found |= inputs
    memo[net] = found
    return found


def zero_tests(netlist, qn_bits):
    import random
    generator = random.Random(1)
    memo = {}
    tests = []
    for net in netlist.driver:
        if net in qn_bits or netlist.driver[net][0].startswith('spare_'):
            continue
        bits = support(netlist, net, qn_bits, memo)
        if not bits or len(bits) < 4:
            continue
        patterns = [{bit: False for bit in bits}] + [{bit: bit == one for bit in bits} for one in bits]
        patterns += [{bit: generator.random() < 0.2 for bit in bits} for _ in range(400)]
        if all(evaluate(netlist, net, qn_bits, values) == (not any(values.values())) for values in patterns):
            tests.append((len(bits), net, bits))
    # The largest groups first, and no bit twice
    chosen = []
    covered = set()
    for size, net, bits in sorted(tests, key=lambda test: (-test[0], test[1])):
        if not bits & covered:
            chosen.append((net, bits))
            covered |= bits
    return chosen


# SPARES
class Islands:
    def __init__(self, netlist, places):
        self.free = collections.defaultdict(list)      # island -> [(cell, master)]
        self.tie = {}
        self.centre = {}
        members = collections.defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            match = re.match(r'spare_(\d+)_(\w+)$', name)
            if not match:
                continue
            island = int(match.group(1))
            members[island].append(places[name])
            if match.group(2) == 'tie':
                self.tie[island] = pins['L']
                continue
            self.free[island].append((name, master))
        for island, points in members.items():
            self.centre[island] = centre(points)
        for island, cells in self.free.items():
            tie = self.tie[island]
            for name, master in cells:
                pins = netlist.cells[name][1]
                loaded = [pin for pin, net in pins.items() if pin == OUTPUT_PIN and netlist.loads.get(net)]
                tied = all(net == tie for pin, net in pins.items() if pin not in (OUTPUT_PIN, 'QN', 'Q', 'GCLK', 'H', 'L'))
                if loaded or not tied:
                    raise SystemExit(f'eco plan: spare {name} is not free: loaded {loaded}, tied {tied}')
        self.used = {}

    def take(self, function, near, same_island=None):
        best = None
        for island, cells in self.free.items():
            if same_island is not None and island != same_island:
                continue
            for index, (name, master) in enumerate(cells):
                for choice, (function_master, pins) in enumerate(FUNCTIONS[function]):
                    if master != function_master:
                        continue
                    key = (distance(self.centre[island], near), choice)
                    if best is None or key < best[0]:
                        best = (key, island, index, name, master, pins)
        if best is None:
            return None
        _, island, index, name, master, pins = best
        del self.free[island][index]
        return island, name, master, pins

    def capacity(self, island, functions):
        pool = list(self.free[island])
        for function in functions:
            for index, (name, master) in enumerate(pool):
                if any(master == m for m, _ in FUNCTIONS[function]):
                    del pool[index]
                    break
            else:
                return False
        return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--avoid', help='spares that an earlier round gave up')
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    places = placements(args.def_file)
    islands = Islands(netlist, places)
    if args.avoid:
        import os
        avoided = set(open(args.avoid).read().split()) if os.path.exists(args.avoid) else set()
        for island in islands.free:
            islands.free[island] = [cell for cell in islands.free[island] if cell[0] not in avoided]
        if avoided:
            print(f'eco plan: {len(avoided)} spares given up by earlier rounds: {" ".join(sorted(avoided))}')
    print(f'eco plan: {sum(len(c) for c in islands.free.values())} free spares in {len(islands.free)} islands')

    # REGISTERS
    registers = [netlist.find(f'status.{name}') for name in STICKY]
    heads = [netlist.find(HEAD.format(bit)) for bit in range(len(STICKY))]
    opcode = {netlist.find(HEAD.format(bit)) for bit in OPCODE_BITS}

    # CLEAR ENTRY OF EACH REGISTER
    entries = {register: clear_entries(netlist, register) for register in registers}
    roots = None
    for register in registers:
        found = {entry[3] for entry in entries[register]}
        roots = found if roots is None else roots & found
    roots = [root for root in sorted(roots) if opcode_root(netlist, root, opcode)]
    if len(roots) != 1:
        raise SystemExit(f'eco plan: the clear root is not unique: {roots}')
    clear_root = roots[0]
    print(f'eco plan: clear root {clear_root}, driven by {netlist.driver[clear_root][0]}', flush=True)
    insertions = []
    for bit, register in enumerate(registers):
        found = [entry for entry in entries[register] if entry[3] == clear_root]
        if len(found) != 1:
            raise SystemExit(f'eco plan: {register} takes the clear at {len(found)} pins, not one')
        gate, pin, net, _, inverted = found[0]
        insertions.append((bit, register, gate, pin, net, inverted))

    # MAPPING
    # Each bit: y = m | zero as NAND2(m_n, nz); clear_n = NAND2(clear, y), with the clear
    # taken from the register's own branch of the clear tree through an inverter. Where
    # the register takes the clear itself, clear = AOI21(m_n, nz, clear_n).
    cells = []       # (cell, master, {pin: net}, island)
    nets = {}        # new net -> driver position
    counter = collections.Counter()

    def new_net(stem):
        counter[stem] += 1
        return f'eco_{stem}_{counter[stem]}'

    def place(function, near, pins_in, output, same_island=None):
        taken = islands.take(function, near, same_island)
        if taken is None:
            raise SystemExit(f'eco plan: no spare {function} left near {near}')
        island, name, master, pin_names = taken
        connection = {pin: net for pin, net in zip(pin_names, pins_in)}
        connection[OUTPUT_PIN] = output
        cells.append((name, master, connection, island, function))
        return island

    # LEAVES
    # Each register keeps its branch of the clear tree and takes its masked clear
    # from spares beside its gate, where the clear, the mask bit and the zero test
    # meet in one gate: clear_n = OAI21(m, zero, clear). Where no island near the
    # gate has an OAI21 free, clear_n = NAND2(clear, NAND2(m_n, INV(zero))).
    rewired = []
    leaves = {}       # bit -> (mask load net, mask polarity inverted, zero load net, island)
    connections = []  # (source net, load net name)
    for bit, register, gate, pin, net, inverted in insertions:
        near = places[gate]
        candidates = sorted(islands.free, key=lambda island: distance(islands.centre[island], near))
        needs = ['oai21', 'inv', 'inv']
        island = next((i for i in candidates if distance(islands.centre[i], near) <= LEAF_REACH_UM
                       and islands.capacity(i, needs)), None)
        output = new_net(f'clear{bit}')
        clear_n = output if inverted else new_net(f'clear_n{bit}')
        zero_load = new_net(f'zero{bit}')
        if island is not None:
            mask_load = new_net(f'mask_n{bit}')
            mask = new_net(f'mask{bit}')
            if inverted:
                clear = new_net(f'clear_root{bit}')
                place('inv', near, [net], clear, island)
            else:
                clear = net
            place('inv', near, [mask_load], mask, island)
            place('oai21', near, [mask, zero_load, clear], clear_n, island)
            if not inverted:
                place('inv', near, [clear_n], output, island)
        else:
            needs = ['nand2', 'nand2', 'inv', 'inv']
            island = next((i for i in candidates if islands.capacity(i, needs)), None)
            if island is None:
                raise SystemExit(f'eco plan: no island can take bit {bit}')
            mask_load = new_net(f'mask_n{bit}')
            any_net = new_net(f'any{bit}')
            named = new_net(f'named{bit}')
            place('inv', near, [zero_load], any_net, island)
            place('nand2', near, [mask_load, any_net], named, island)
            if inverted:
                clear = new_net(f'clear_root{bit}')
                place('inv', near, [net], clear, island)
                place('nand2', near, [clear, named], clear_n, island)
            else:
                place('nand2', near, [net, named], clear_n, island)
                place('inv', near, [clear_n], output, island)
        rewired.append((gate, pin, net, output))
        leaves[bit] = (mask_load, zero_load, islands.centre[island])

    # OR TREES
    # NAND2 and NOR2 in turn, with an inverter where polarities meet. An item is
    # (net, inverted): inverted nets are low when their bit is set.
    def or_tree(items, anchor, inverted_out, stem, same_island=None):
        level = sorted(items, key=lambda item: not item[1])
        depth = 0
        while len(level) > 1:
            following = []
            pairs = list(level)
            while len(pairs) >= 2:
                (a, ia), (b, ib) = pairs.pop(0), pairs.pop(0)
                if ia != ib:
                    output = new_net(f'{stem}_polarity')
                    place('inv', anchor, [b], output, same_island)
                    b, ib = output, ia
                output = new_net(f'{stem}_level{depth}')
                place('nand2' if ia else 'nor2', anchor, [a, b], output, same_island)
                following.append((output, not ia))
            level = following + pairs
            depth += 1
        net, inverted = level[0]
        if inverted != inverted_out:
            output = new_net(f'{stem}_out')
            place('inv', anchor, [net], output, same_island)
            net = output
        return net

    # ZERO TEST
    # zero = no mask bit set: the zero tests that the 3.1 logic already has, and the
    # other bits from their QN nets, in one tree near the head registers. A tree of
    # all 21 QN nets alone came out deeper and later.
    head_nets = []
    for bit, head in enumerate(heads):
        pins = netlist.cells[head][1]
        if 'QN' not in pins:
            raise SystemExit(f'eco plan: {head} has no QN')
        head_nets.append((pins['QN'], places[head]))
    qn_bits = {qn: bit for bit, (qn, _) in enumerate(head_nets)}
    existing = zero_tests(netlist, qn_bits)
    covered = set()
    for net, bits in existing:
        covered |= bits
        print(f'eco plan: zero test of bits {sorted(bits)} taken from net {net}')
    heart = centre([point for _, point in head_nets])
    items = [(net, True) for net, bits in existing]                  # high when zero: an inverted OR
    items += [(net, True) for bit, (net, _) in enumerate(head_nets) if bit not in covered]
    zero_root = or_tree(items, heart, True, 'zero')
    zero_island = next(i for name, master, connection, i, function in cells
                       if connection.get(OUTPUT_PIN) == zero_root)
    zero_point = islands.centre[zero_island]
    trunk = new_net('zero_trunk')
    place('buf', zero_point, [zero_root], trunk, zero_island)

    # ZERO BROADCAST
    # A tree of spare buffers: a set of loads that spans more than REPEAT_UM is split
    # in two along its longer side, and each half gets a buffer between the driver
    # and its centre.
    def broadcast(source_net, source_point, loads, stem):
        near = sorted([load for load in loads if distance(source_point, load[1]) <= REPEAT_UM],
                      key=lambda load: distance(source_point, load[1]))[:BROADCAST_FANOUT - 1]
        for load_net, _ in near:
            connections.append((source_net, load_net))
        loads = [load for load in loads if load not in near]
        if not loads:
            return
        points = [point for _, point in loads]
        span = max(max(p[0] for p in points) - min(p[0] for p in points),
                   max(p[1] for p in points) - min(p[1] for p in points))
        if len(loads) == 1 or (span <= REPEAT_UM and len(loads) <= BROADCAST_FANOUT) or len(near) >= BROADCAST_FANOUT - 1:
            halves = [loads]
        else:
            axis = 0 if max(p[0] for p in points) - min(p[0] for p in points) >= \
                max(p[1] for p in points) - min(p[1] for p in points) else 1
            ordered = sorted(loads, key=lambda load: load[1][axis])
            middle = len(ordered) // 2
            halves = [ordered[:middle], ordered[middle:]]
        for half in halves:
            target = centre([point for _, point in half])
            step = min(1.0, REPEAT_UM / max(distance(source_point, target), 1e-6))
            point = (source_point[0] + (target[0] - source_point[0]) * step,
                     source_point[1] + (target[1] - source_point[1]) * step)
            buffered = new_net(stem)
            island = place('buf', point, [source_net], buffered)
            broadcast(buffered, islands.centre[island], half, stem)

    broadcast(trunk, zero_point, [(zero_load, point) for _, zero_load, point in leaves.values()], 'zero_branch')

    # MASK BITS
    # Each bit leaves its head register's QN through a spare buffer beside it, and
    # spare buffers about every REPEAT_UM carry it to its leaf.
    for bit in range(len(heads)):
        qn, point = head_nets[bit]
        mask_load, _, leaf = leaves[bit]
        net = qn
        if distance(point, leaf) > REPEAT_UM:
            here = point
            hops = int(distance(here, leaf) // REPEAT_UM)
            for hop in range(hops + 1):
                fraction = hop / (hops + 1)
                target = (here[0] + (leaf[0] - here[0]) * fraction, here[1] + (leaf[1] - here[1]) * fraction)
                repeated = new_net(f'mask_repeat{bit}')
                place('buf', target, [net], repeated)
                net = repeated
        connections.append((net, mask_load))

    # A load net named by a bit stands for its source: merge them
    alias = {load: source for source, load in connections}

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    # PLANNED CLEAR PATH
    # Each register's clear now detours through two spares of its island: the wire out
    # to the island and back costs by the plan's reach figures, and the spares' own
    # delays belong to the new logic, which the plan does not count.
    estimates = {}
    for bit, register, gate, pin, net, inverted in insertions:
        island = next(i for name, master, connection, i, function in cells
                      if connection.get(OUTPUT_PIN) == f'eco_clear{bit}_1')
        reach = distance(islands.centre[island], places[gate])
        estimates[register] = (reach, 2 * WIRE_PS_PER_UM * reach + 4 * WIRE_PS_PER_UM2 * reach ** 2 + 2 * PIN_PS)

    # PLAN
    with open(args.out, 'w') as plan:
        for register, (reach, cost) in estimates.items():
            plan.write(f'register {register} {reach:.1f} {cost:.1f}\n')
        for name, master, connection, island, function in cells:
            for pin, net in connection.items():
                plan.write(f'connect {name} {pin} {resolve(net)}\n')
        for gate, pin, old, new in rewired:
            plan.write(f'connect {gate} {pin} {resolve(new)}\n')

    # ESTIMATE
    pins_of = collections.defaultdict(list)
    for name, master, connection, island, function in cells:
        for pin, net in connection.items():
            pins_of[resolve(net)].append(places[name])
    for gate, pin, old, new in rewired:
        pins_of[resolve(new)].append(places[gate])
    for qn, point in head_nets:
        if qn in pins_of:
            pins_of[qn].append(point)
    added = 0.0
    for net, points in pins_of.items():
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        added += max(xs) - min(xs) + max(ys) - min(ys)
    used = collections.Counter(island for *_, island, _ in cells)
    print(f'eco plan: {len(cells)} spares in {len(used)} islands, {len(rewired)} register gates rewired, '
          f'planned added wire {added:.0f} um (half perimeter)')
    for island in sorted(used):
        kinds = collections.Counter(master.split('_')[0] for _, master, _, i, _ in cells if i == island)
        print(f'eco plan: island {island} at {islands.centre[island][0]:.1f} {islands.centre[island][1]:.1f}: '
              + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())))
    for bit, register, gate, pin, net, inverted in insertions:
        print(f'eco plan: bit {bit} {register} at {gate}/{pin} ({"inverted" if inverted else "true"} clear)')


if __name__ == '__main__':
    main()
