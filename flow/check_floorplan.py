#!/usr/bin/env python3
"""Hold a level's placed layout and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
import tomllib

# DEF AND LEF READING


def tokens_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|\S+', text)


def statements(words):
    """Split DEF section text into statements that begin with '-' and end with ';'."""
    current = []
    for word in words:
        current.append(word)
        if word == ";":
            yield current
            current = []


class Def:
    def __init__(self, path):
        words = tokens_of(path)
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.nets = {}
        self.rows = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "UNITS":
                self.units = float(words[index + 3])
                index += 4
            elif word == "ROW":
                x, y = self.um(words[index + 3]), self.um(words[index + 4])
                count, step = int(words[index + 7]), self.um(words[index + 11])
                self.rows.append((words[index + 2], x, y, count, step))
                index += 5
            elif word == "DIEAREA":
                numbers = [float(w) for w in words[index + 1:index + 11] if re.fullmatch(r"-?\d+", w)]
                self.die = [value / self.units for value in numbers[:4]]
                index += 1
            elif word in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and words[index + 2] == ";":
                end = words.index("END", index + 3)
                while words[end + 1] != word:
                    end = words.index("END", end + 1)
                body = words[index + 3:end]
                getattr(self, "_read_" + word.lower())(body)
                index = end + 2
            else:
                index += 1

    def um(self, value):
        return float(value) / self.units

    def _read_components(self, body):
        for item in statements(body):
            name, master = item[1], item[2]
            entry = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
            for at, word in enumerate(item):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["status"] = word
                    entry["x"] = self.um(item[at + 2])
                    entry["y"] = self.um(item[at + 3])
                    entry["orient"] = item[at + 5]
                elif word == "HALO":
                    start = at + 2 if item[at + 1] == "SOFT" else at + 1
                    entry["halo"] = [self.um(value) for value in item[start:start + 4]]
            self.components[name] = entry

    def _read_pins(self, body):
        for item in statements(body):
            name = item[1]
            entry = {"net": None, "direction": None, "use": None, "shapes": []}
            layer = None
            rect = None
            for at, word in enumerate(item):
                if word == "NET":
                    entry["net"] = item[at + 1]
                elif word == "DIRECTION":
                    entry["direction"] = item[at + 1]
                elif word == "USE":
                    entry["use"] = item[at + 1]
                elif word == "LAYER":
                    layer = item[at + 1]
                    numbers = [self.um(w) for w in item[at + 2:at + 10] if re.fullmatch(r"-?\d+", w)]
                    rect = numbers[:4]
                elif word in ("PLACED", "FIXED", "COVER") and rect is not None:
                    x, y = self.um(item[at + 2]), self.um(item[at + 3])
                    orient = item[at + 5]
                    entry["shapes"].append((layer, place_rect(rect, x, y, orient)))
            self.pins[name] = entry

    def _read_blockages(self, body):
        for item in statements(body):
            if item[1] == "LAYER":
                numbers = [self.um(w) for w in item if re.fullmatch(r"-?\d+", w)]
                self.blockages.append((item[2], numbers[:4]))

    def _read_specialnets(self, body):
        for item in statements(body):
            net = item[1]
            at = 0
            while at < len(item):
                if item[at] in ("ROUTED", "NEW") and at + 2 < len(item) and re.fullmatch(r"\d+", item[at + 2]):
                    layer, width = item[at + 1], self.um(item[at + 2])
                    points = []
                    scan = at + 3
                    while scan < len(item) and item[scan] not in ("NEW", ";"):
                        if item[scan] == "(":
                            points.append((item[scan + 1], item[scan + 2]))
                            scan += 4
                        else:
                            scan += 1
                    if len(points) >= 2 and "*" not in points[0] + points[1]:
                        (x1, y1), (x2, y2) = [(self.um(x), self.um(y)) for x, y in points[:2]]
                        half = width / 2
                        if y1 == y2:
                            self.special.append((net, layer, [min(x1, x2), y1 - half, max(x1, x2), y1 + half]))
                        elif x1 == x2:
                            self.special.append((net, layer, [x1 - half, min(y1, y2), x1 + half, max(y1, y2)]))
                    at = scan
                else:
                    at += 1

    def _read_nets(self, body):
        for item in statements(body):
            name = item[1]
            pins = []
            at = 2
            while at < len(item) and item[at] == "(":
                pins.append((item[at + 1], item[at + 2]))
                at += 4
            self.nets[name] = pins


def place_rect(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    if orient in ("S", "FS"):
        y1, y2 = -y2, -y1
    if orient in ("S", "FN"):
        x1, x2 = -x2, -x1
    return [x + x1, y + y1, x + x2, y + y2]


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.cls = {}
        self.directions = {}
        self.sites = {}
        for path in paths:
            words = tokens_of(path)
            index = 0
            macro = None
            pin = None
            while index < len(words):
                word = words[index]
                if word == "SITE" and macro is None and words[index + 2] != ";":
                    at = words.index("SIZE", index)
                    self.sites[words[index + 1]] = (float(words[at + 1]), float(words[at + 3]))
                if word == "MACRO":
                    macro = words[index + 1]
                    self.directions[macro] = {}
                elif macro and word == "SIZE" and words[index + 2] == "BY":
                    self.size[macro] = (float(words[index + 1]), float(words[index + 3]))
                elif macro and word == "CLASS" and pin is None:
                    self.cls.setdefault(macro, words[index + 1])
                elif macro and word == "PIN":
                    pin = words[index + 1]
                elif macro and pin and word == "DIRECTION":
                    self.directions[macro][pin] = words[index + 1]
                elif word == "END" and index + 1 < len(words):
                    if words[index + 1] == pin:
                        pin = None
                    elif words[index + 1] == macro:
                        macro = None
                index += 1


# SETTINGS


def query(level, name):
    result = subprocess.run(["tclsh", "flow/query.tcl", level, name], capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout.strip()


def tcl_list(text):
    return re.findall(r"\{[^}]*\}|\S+", text or "")


def plain(name):
    return name.replace("\\", "")


def glob_pattern(tcl_glob):
    """A Tcl glob with escaped brackets, as fnmatch reads it."""
    return tcl_glob.strip("{}").replace("\\[", "[[]").replace("\\]", "]")


# CHECKS


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, detail):
        print(f"NOTE {detail}")


def cell_area(layout, lef, physical):
    area = 0.0
    for entry in layout.components.values():
        master = entry["master"]
        if lef.cls.get(master) == "BLOCK" or any(fnmatch.fnmatchcase(master, pattern) for pattern in physical):
            continue
        width, height = lef.size[master]
        area += width * height
    return area


def edge_of(layout, pin):
    x_low, y_low, x_high, y_high = layout.die
    tolerance = 0.2
    sides = set()
    for _, (x1, y1, x2, y2) in pin["shapes"]:
        if y1 <= y_low + tolerance:
            sides.add("south")
        if y2 >= y_high - tolerance:
            sides.add("north")
        if x1 <= x_low + tolerance:
            sides.add("west")
        if x2 >= x_high - tolerance:
            sides.add("east")
    return sides


def check_outline(report, settings, floorplan, lef, physical):
    x_low, y_low, x_high, y_high = floorplan.die
    width, height = x_high - x_low, y_high - y_low
    aspect = settings.get("floor_aspect")
    if aspect:
        ratio = height / width
        report.check("outline", abs(ratio - float(aspect)) <= 0.005 * float(aspect),
                     f"die {width:.3f} x {height:.3f} um, height over width {ratio:.3f}, target {aspect}")
    fixed_width = settings.get("floor_die_width")
    if fixed_width:
        # A handed-off die is kept whatever the cell area, so the width is held to
        # it and the utilization only reported.
        report.check("die width", abs(width - float(fixed_width)) <= 0.001,
                     f"{width:.3f} um, kept at {fixed_width} um")
    target = settings.get("floor_utilization")
    if target and fixed_width:
        core = settings["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = cell_area(floorplan, lef, physical) / core_area
        report.note(f"utilization {100 * utilization:.1f}% of the core at the floorplan, in the kept die")
    elif target:
        core = settings["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = cell_area(floorplan, lef, physical) / core_area
        report.check("utilization", abs(utilization - float(target)) <= 0.015,
                     f"{100 * utilization:.1f}% of the core at the floorplan, target {100 * float(target):.0f}%")


def partitions_of(settings, layout, lef):
    """The partition instances in index order, with their boxes."""
    master = settings.get("partition")
    pattern = glob_pattern(settings.get("floor_partition_pattern") or "*")
    found = []
    for name, entry in layout.components.items():
        if entry["master"] == master and fnmatch.fnmatchcase(plain(name), pattern) and entry["x"] is not None:
            width, height = lef.size[master]
            if entry["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            found.append((plain(name), entry, [entry["x"], entry["y"], entry["x"] + width, entry["y"] + height]))
    return sorted(found, key=lambda item: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", item[0])])


def check_pins(report, settings, layout, lef):
    rules = []
    for side in ("north", "south", "east", "west"):
        for pattern in tcl_list(settings.get(f"floor_pins_{side}")):
            rules.append((pattern, side, None))
    partitions = partitions_of(settings, layout, lef)
    half = len(partitions) // 2
    for index, (name, entry, box) in enumerate(partitions):
        side = "north" if index < half else "south"
        for pattern in tcl_list(settings.get("floor_pins_partition")):
            rules.append((pattern.replace("%", str(index)), side, (box[0], box[2])))

    wrong = []
    unsided = []
    signal_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        wanted = [(side, span) for pattern, side, span in rules if fnmatch.fnmatchcase(name, pattern)]
        if not wanted:
            unsided.append(name)
            continue
        side, span = wanted[0]
        found = edge_of(layout, pin)
        if side not in found:
            wrong.append(f"{name} on {'/'.join(sorted(found)) or 'no edge'}, wants {side}")
        elif span is not None:
            x1, _, x2, _ = pin["shapes"][0][1]
            if x1 < span[0] or x2 > span[1]:
                wrong.append(f"{name} outside its partition's column")
    report.check("pin sides", not wrong and not unsided and signal_pins,
                 f"{len(signal_pins)} pins; " + "; ".join((wrong + [f"{n} has no side" for n in unsided])[:6]))

    centre = settings.get("floor_pin_centre")
    if centre:
        pin = layout.pins.get(centre)
        if pin is None or not pin["shapes"]:
            report.check("centre pin", False, f"{centre} is not placed")
        else:
            x1, _, x2, _ = pin["shapes"][0][1]
            middle = (layout.die[0] + layout.die[2]) / 2
            offset = (x1 + x2) / 2 - middle
            report.check("centre pin", abs(offset) <= 1.0, f"{centre} {offset:+.3f} um from the middle of its edge")
    centre = settings.get("floor_pin_centre_west")
    if centre and partitions:
        pin = layout.pins.get(centre)
        spine = (min(box[1] for _, _, box in partitions[:half]) + max(box[3] for _, _, box in partitions[half:])) / 2
        if pin is None or not pin["shapes"] or "west" not in edge_of(layout, pin):
            report.check("centre pin", False, f"{centre} is not on the west edge")
        else:
            _, y1, _, y2 = pin["shapes"][0][1]
            offset = (y1 + y2) / 2 - spine
            report.check("centre pin", abs(offset) <= 1.0, f"{centre} {offset:+.3f} um from the spine's centre line")


def check_macros(report, settings, layout, lef):
    macros = {name: entry for name, entry in layout.components.items() if lef.cls.get(entry["master"]) == "BLOCK"}
    orient_rules = tcl_list(settings.get("macro_orientations"))
    halo = float(settings.get("macro_halo") or 0)
    if not macros:
        report.check("macros", not orient_rules, "no macros in this level")
        return
    allowed = {}
    for pair in orient_rules:
        pattern, orients = pair.strip("{}").split(None, 1)
        allowed[pattern] = orients.split()
    names = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
    bad_orient = []
    unplaced = []
    no_halo = []
    for name, entry in macros.items():
        if entry["status"] not in ("PLACED", "FIXED"):
            unplaced.append(name)
            continue
        orient = names.get(entry["orient"], entry["orient"])
        rule = [orients for pattern, orients in allowed.items() if fnmatch.fnmatchcase(entry["master"], pattern)]
        if not rule or orient not in rule[0]:
            bad_orient.append(f"{plain(name)} {entry['master']} {orient}")
        if halo and (entry["halo"] is None or min(entry["halo"]) < halo - 1e-6):
            no_halo.append(plain(name))
    report.check("macro placement", not unplaced, f"{len(macros)} macros, {len(unplaced)} unplaced")
    report.check("macro orientation", not bad_orient, "; ".join(bad_orient[:6]) or "all as allowed")
    partitions = partitions_of(settings, layout, lef)
    if partitions:
        half = len(partitions) // 2
        problems = []
        for index, (name, entry, box) in enumerate(partitions):
            wanted = "N" if index < half else "FS"
            if entry["orient"] != wanted:
                problems.append(f"{name} is {names.get(entry['orient'])}, wants {names[wanted]}")
        channel = float(settings.get("floor_partition_channel") or 0)
        widest = 0.0
        for row in (partitions[:half], partitions[half:]):
            boxes = sorted(box for _, _, box in row)
            for west, east in zip(boxes, boxes[1:]):
                gap = east[0] - west[2]
                widest = max(widest, gap)
                if gap < 0 or gap > channel + 1e-6:
                    problems.append(f"channel of {gap:.2f} um between partitions, limit {channel}")
        if min(box[1] for _, _, box in partitions[:half]) < max(box[3] for _, _, box in partitions[half:]):
            problems.append("the north row is not above the south row")
        trajectory = sorted((plain(name), entry) for name, entry in macros.items()
                            if fnmatch.fnmatchcase(plain(name), glob_pattern(settings.get("sram_trajectory_pattern") or "-")))
        trajectory.sort(key=lambda item: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", item[0])])
        if len(trajectory) == len(partitions):
            for (name, entry), (_, _, box) in zip(trajectory, partitions):
                width = lef.size[entry["master"]][0]
                centre = entry["x"] + width / 2
                if not box[0] <= centre <= box[2]:
                    problems.append(f"{name} is not in its lane's column")
        else:
            problems.append(f"{len(trajectory)} trajectory SRAMs for {len(partitions)} partitions")
        report.check("partition rows", not problems,
                     "; ".join(problems[:6]) or f"{len(partitions)} partitions, channels up to {widest:.2f} um, "
                     "trajectory SRAMs in their lanes' columns")
    if halo:
        report.check("macro halos", not no_halo, f"{len(no_halo)} without a {halo} um halo")
        intruders = []
        for entry in layout.components.values():
            if entry["x"] is None or lef.cls.get(entry["master"]) in ("BLOCK", None):
                continue
            width, height = lef.size[entry["master"]]
            for name, macro in macros.items():
                macro_width, macro_height = lef.size[macro["master"]]
                if macro["orient"] in ("W", "E", "FW", "FE"):
                    macro_width, macro_height = macro_height, macro_width
                if (entry["x"] < macro["x"] + macro_width + halo and entry["x"] + width > macro["x"] - halo and
                        entry["y"] < macro["y"] + macro_height + halo and entry["y"] + height > macro["y"] - halo):
                    intruders.append(entry["master"])
                    break
        report.check("macro keep-outs", not intruders, f"{len(intruders)} cells inside a macro halo")


def check_layers(report, settings, level, pdn, placed):
    top = settings.get("floor_top_layer")
    limits_path = f"signoff/{level}.limits.toml"
    try:
        with open(limits_path, "rb") as source:
            limit = tomllib.load(source)["routing"]["top_layer"]
    except (OSError, KeyError):
        limit = None
    report.check("routing layers", top is not None and top == limit,
                 f"flow routes to {top}, limits ask {limit}")
    number = lambda layer: int(re.sub(r"\D", "", layer) or 0)
    high = [name for name, pin in placed.pins.items()
            if pin["use"] not in ("POWER", "GROUND") and any(number(l) > number(top) for l, _ in pin["shapes"])]
    report.check("pin layers", not high, f"{len(high)} signal pins above {top}")

    reserve_layer = settings.get("reserve_layer")
    if not reserve_layer:
        return
    share = float(settings["reserve_share"])
    x_low, y_low, x_high, y_high = placed.die
    bands = [rect for layer, rect in placed.blockages if layer == reserve_layer]
    full = [rect for rect in bands if rect[0] <= x_low + 1e-6 and rect[2] >= x_high - 1e-6]
    pitch = float(settings["reserve_pitch"])
    tracks = int((y_high - y_low) / pitch + 1e-6)
    kept = sum(int((rect[3] - rect[1]) / pitch + 1e-6) for rect in full)
    report.check("reserved tracks", kept >= share * tracks - 1 and len(full) == len(bands),
                 f"{kept} of {tracks} {reserve_layer} tracks in {len(full)} full-width bands, "
                 f"{100.0 * kept / max(tracks, 1):.1f}%, target {100 * share:.1f}%")
    crossing = [(net, rect) for net, layer, rect in pdn.special if layer == reserve_layer
                for band in bands if rect[1] < band[3] and rect[3] > band[1]]
    straps = [rect for net, layer, rect in pdn.special if layer == reserve_layer]
    report.check("straps outside reserved tracks", straps and not crossing,
                 f"{len(straps)} {reserve_layer} straps, {len(crossing)} in a reserved band")


def clock_source(layout, lef, driver_of, inst, pin):
    net = layout_net_of(layout, inst, pin)
    for _ in range(32):
        if net is None:
            return None
        port = [name for name, entry in layout.pins.items() if entry["net"] == net and entry["direction"] == "INPUT"]
        if port:
            return port[0]
        driver = driver_of.get(net)
        if driver is None:
            return None
        inst = driver
        pins = lef.directions.get(layout.components[inst]["master"], {})
        follow = [name for name in ("CLK", "A") if pins.get(name) == "INPUT"]
        if not follow:
            return None
        net = layout_net_of(layout, inst, follow[0])
    return None


def layout_net_of(layout, inst, pin):
    return layout.pin_net.get((inst, pin))


def check_scan(report, settings, layout, lef):
    chains = tcl_list(settings.get("scan_chains"))
    if not chains:
        report.check("scan chains", False, "no scan_chains setting")
        return
    wanted = dict(zip(chains[0::2], (int(n) for n in chains[1::2])))
    max_length = int(settings.get("scan_max_length") or 3000)
    exclude = [glob_pattern(pattern) for pattern in tcl_list(settings.get("scan_exclude_names"))]
    scan_in = settings.get("scan_in_port")
    scan_out = settings.get("scan_out_port")

    layout.pin_net = {}
    driver_of = {}
    readers = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            layout.pin_net[(inst, pin)] = net
            master = layout.components.get(inst, {}).get("master")
            direction = lef.directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                driver_of[net] = inst
            elif direction == "INPUT":
                readers.setdefault(net, []).append((inst, pin))

    # Spare scan flops stay off every chain until a fix stitches one in
    spare = re.compile(r"spare_\d+_\d+$")
    scan_flops = {name for name, entry in layout.components.items() if entry["master"].startswith("SDF")}
    spare_flops = {name for name in scan_flops if spare.match(plain(name))}
    port_nets = {name: entry["net"] for name, entry in layout.pins.items()}
    problems = []
    stitched = set()
    by_domain = {}
    index = 0
    ports_on = {}
    for name, entry in layout.pins.items():
        ports_on.setdefault(entry["net"], []).append(name)

    def repeater(inst):
        pins = lef.directions.get(layout.components[inst]["master"], {})
        return sorted(item for item in pins.items() if item[1] != "INOUT") == [("A", "INPUT"), ("Y", "OUTPUT")]

    def takes_other_clock(flop):
        """A flop whose data pin another clock's register drives through repeaters alone."""
        net = layout.pin_net.get((flop, "D"))
        for _ in range(32):
            source = driver_of.get(net)
            if source is None:
                return False
            if "CLK" in lef.directions.get(layout.components[source]["master"], {}):
                return (clock_source(layout, lef, driver_of, source, "CLK") !=
                        clock_source(layout, lef, driver_of, flop, "CLK"))
            if not repeater(source):
                return False
            net = layout.pin_net.get((source, "A"))
        return False

    def reached(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        found_flops, found_ports, nets, seen = [], [], [net], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            found_ports.extend(ports_on.get(net, []))
            for inst, pin in readers.get(net, []):
                if pin == "SI" and inst in scan_flops:
                    found_flops.append(inst)
                elif pin == "A" and repeater(inst):
                    nets.append(layout.pin_net.get((inst, "Y")))
        return found_flops, found_ports

    own_chains = sum(wanted.values())
    while index < own_chains and f"{scan_in}[{index}]" in layout.pins:
        net = port_nets[f"{scan_in}[{index}]"]
        chain = []
        while True:
            next_flops, ports = reached(net)
            if len(next_flops) != 1:
                if len(next_flops) > 1:
                    problems.append(f"chain {index} forks at {net}")
                break
            flop = next_flops[0]
            if flop in chain:
                problems.append(f"chain {index} loops at {plain(flop)}")
                break
            chain.append(flop)
            net = layout.pin_net.get((flop, "QN"))
        if not chain or f"{scan_out}[{index}]" not in ports:
            problems.append(f"chain {index} does not end on {scan_out}[{index}]")
        domains = {clock_source(layout, lef, driver_of, flop, "CLK") for flop in chain}
        if len(domains) != 1:
            problems.append(f"chain {index} mixes clock domains {sorted(str(d) for d in domains)}")
        domain = sorted(str(d) for d in domains)[0] if domains else None
        by_domain.setdefault(domain, []).append(len(chain))
        if len(chain) > max_length:
            problems.append(f"chain {index} holds {len(chain)} flops, over {max_length}")
        excluded = [plain(flop) for flop in chain if any(fnmatch.fnmatchcase(plain(flop), p) for p in exclude)]
        if excluded:
            problems.append(f"chain {index} holds synchronizer first stages such as {excluded[0]}")
        crossing = [plain(flop) for flop in chain if takes_other_clock(flop)]
        if crossing:
            problems.append(f"chain {index} holds flops that take another clock's register straight in, "
                            f"such as {crossing[0]}")
        stitched.update(chain)
        index += 1
    # Chains of hardened partitions pass through this level's ports
    partition = settings.get("partition")
    passed = 0
    while f"{scan_in}[{index}]" in layout.pins:
        nets, seen, reaches = [port_nets[f"{scan_in}[{index}]"]], set(), False
        while nets:
            net = nets.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in readers.get(net, []):
                if layout.components[inst]["master"] == partition and pin.startswith(scan_in):
                    reaches = True
                elif pin == "A" and repeater(inst):
                    nets.append(layout.pin_net.get((inst, "Y")))
        net, driven = port_nets.get(f"{scan_out}[{index}]"), False
        for _ in range(32):
            inst = driver_of.get(net)
            if inst is None:
                break
            if layout.components[inst]["master"] == partition:
                driven = True
                break
            if not repeater(inst):
                break
            net = layout.pin_net.get((inst, "A"))
        if not (reaches and driven):
            problems.append(f"{scan_in}[{index}] or {scan_out}[{index}] does not reach a partition")
        passed += 1
        index += 1

    for domain, count in wanted.items():
        if len(by_domain.get(domain, [])) != count:
            problems.append(f"{domain} has {len(by_domain.get(domain, []))} chains, wants {count}")
    for domain in by_domain:
        if domain not in wanted:
            problems.append(f"chains on {domain}, which has none planned")
    if spare_flops & stitched:
        problems.append(f"{len(spare_flops & stitched)} spare scan flops in a chain, "
                        f"such as {plain(sorted(spare_flops & stitched)[0])}")
    loose = scan_flops - spare_flops - stitched
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain, such as {plain(sorted(loose)[0])}")
    plain_excluded = [name for name, entry in layout.components.items()
                      if entry["master"].startswith("SDF") and any(fnmatch.fnmatchcase(plain(name), p) for p in exclude)]
    if plain_excluded:
        problems.append(f"{len(plain_excluded)} synchronizer first stages are scan flops")
    lengths = ", ".join(f"{domain}: {sorted(lengths)}" for domain, lengths in sorted(by_domain.items(), key=str))
    through = f", {passed} through partitions" if passed else ""
    report.check("scan chains", not problems,
                 "; ".join(problems[:6]) if problems else f"{own_chains} chains, {lengths}{through}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF right after the floorplan")
    parser.add_argument("--pdn", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after placement and scan stitch")
    parser.add_argument("--settings", help="settings of the level, as name=value lines, in place of flow/LEVEL")
    args = parser.parse_args()

    names = ["floor_aspect", "floor_utilization", "floor_die_width", "floor_pins_north", "floor_pins_south", "floor_pins_east",
             "floor_pins_west", "floor_pin_centre", "floor_top_layer", "macro_orientations", "macro_halo",
             "reserve_layer", "reserve_share", "scan_chains", "scan_max_length", "scan_exclude_names",
             "scan_in_port", "scan_out_port", "physical_cells", "lefs", "partition", "floor_partition_pattern",
             "floor_pins_partition", "floor_pin_centre_west", "floor_partition_channel", "sram_trajectory_pattern"]
    if args.settings:
        settings = {}
        with open(args.settings) as source:
            for line in source:
                if "=" in line and not line.startswith("#"):
                    key, value = line.split("=", 1)
                    settings[key.strip()] = value.strip()
    else:
        settings = {name: query(args.level, name) for name in names}
    settings = {key: value for key, value in settings.items() if value}

    settings["lefs"] = os.path.expandvars(settings["lefs"])
    lef = Lef(settings["lefs"].split())
    floorplan = Def(args.floorplan)
    pdn = Def(args.pdn)
    placed = Def(args.placed)
    physical = tcl_list(settings.get("physical_cells"))
    settings["core"] = core_box(floorplan, lef)
    if settings.get("reserve_layer"):
        settings["reserve_pitch"] = layer_pitch(settings["lefs"].split()[0], settings["reserve_layer"])

    report = Report()
    check_outline(report, settings, floorplan, lef, physical)
    check_pins(report, settings, placed, lef)
    check_macros(report, settings, placed, lef)
    check_layers(report, settings, args.level, pdn, placed)
    check_scan(report, settings, placed, lef)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


def core_box(layout, lef):
    """The core is the extent of the placement rows."""
    boxes = []
    for site, x, y, count, step in layout.rows:
        width, height = lef.sites[site]
        boxes.append((x, y, x + count * step, y + height))
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def layer_pitch(tech_lef, layer):
    words = tokens_of(tech_lef)
    for index, word in enumerate(words):
        if word == "LAYER" and words[index + 1] == layer:
            at = words.index("PITCH", index)
            return float(words[at + 1])
    raise SystemExit(f"check_floorplan: no layer {layer}")


if __name__ == "__main__":
    main()
