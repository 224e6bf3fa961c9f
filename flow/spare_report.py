#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys

REGISTERS = ("DFF*", "SDF*", "ASYNC_DFF*")
TIE_CLASSES = ("TIEHIGH", "TIELOW")
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+|tie)$")


class InputError(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = None
        self.size = None
        self.directions = {}
        self.uses = {}


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            return source.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def lef_words(path):
    return re.sub(r"#[^\n]*", "", read_text(path)).split()


def read_lefs(paths):
    macros = {}
    for path in paths:
        words = lef_words(path)
        if "MACRO" not in words and "LAYER" not in words:
            raise InputError(f"{path} has no LAYER or MACRO section")
        index = 0
        while index < len(words):
            if words[index] == "PROPERTYDEFINITIONS":
                index = closing(path, words, index, "PROPERTYDEFINITIONS")
                continue
            if words[index] != "MACRO":
                index += 1
                continue
            macro = Macro(words[index + 1])
            try:
                index = read_macro(path, words, index + 2, macro)
            except (ValueError, IndexError):
                raise InputError(f"MACRO {macro.name} in {path} not understood")
            macros[macro.name] = macro
    return macros


def closing(path, words, index, name):
    for at in range(index + 1, len(words) - 1):
        if words[at] == "END" and words[at + 1] == name:
            return at + 2
    raise InputError(f"{name} in {path} is not closed")


def read_macro(path, words, index, macro):
    pin = None
    while index < len(words):
        word = words[index]
        if word == "END" and index + 1 < len(words) and words[index + 1] == macro.name:
            break
        if word == "MACRO":
            raise InputError(f"MACRO {macro.name} in {path} is not closed")
        if word == "PIN":
            pin = words[index + 1]
            index += 2
            continue
        if pin is None and word == "CLASS" and macro.cls is None:
            macro.cls = " ".join(words[index + 1:words.index(";", index)])
        elif pin is None and word == "SIZE":
            if words[index + 2] != "BY":
                raise ValueError
            macro.size = (float(words[index + 1]), float(words[index + 3]))
        elif pin is not None and word == "DIRECTION":
            macro.directions[pin] = words[index + 1]
        elif pin is not None and word == "USE":
            macro.uses[pin] = words[index + 1]
        elif pin is not None and word == "END" and index + 1 < len(words) and words[index + 1] == pin:
            if pin not in macro.directions:
                raise InputError(f"PIN {pin} of MACRO {macro.name} in {path} has no DIRECTION")
            pin = None
            index += 2
            continue
        index += 1
    else:
        raise InputError(f"MACRO {macro.name} in {path} is not closed")
    if macro.size is None or macro.cls is None:
        raise InputError(f"MACRO {macro.name} in {path} has no SIZE or CLASS")
    return index + 2


# DEF
# Sections are cut out whole and split at ';'. Each statement must read exactly,
# and the count in its section header must match, so that a cut or edited file
# stops the report.

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.place = None


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"no {name} section, or no END {name}, in {path}")
    statements = [item.split() for item in match.group(2).split(";")]
    statements = [words for words in statements if words]
    if len(statements) != int(match.group(1)):
        raise InputError(f"{name} of {path} declares {match.group(1)} and holds {len(statements)}")
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"unparsed statement in {name} of {path}: {' '.join(words[:8])}")
    return statements


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"no UNITS DISTANCE MICRONS in {path}")
    units = float(units.group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)

    components = {}
    for words in section(text, "COMPONENTS", path):
        if len(words) < 3:
            raise InputError(f"unparsed component in {path}: {' '.join(words)}")
        component = Component(words[1], words[2])
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    if words[at + 1] != "(" or words[at + 4] != ")":
                        raise ValueError
                    x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
                    component.place = (x, y, words[at + 5])
                except (ValueError, IndexError):
                    raise InputError(f"unparsed placement of {words[1]} in {path}")
        components[component.name] = component

    ports = {}
    for words in section(text, "PINS", path):
        at = words.index("DIRECTION") + 1 if "DIRECTION" in words else None
        if at is not None and at >= len(words):
            raise InputError(f"unparsed direction of port {words[1]} in {path}")
        ports[words[1]] = words[at] if at else "INOUT"

    # Routing follows the first '+' of a net and is not read.
    nets = {}
    for words in section(text, "NETS", path):
        name = words[1]
        head = words[2:words.index("+")] if "+" in words else words[2:]
        if len(head) % 4:
            raise InputError(f"unparsed connections of net {name} in {path}")
        pins = []
        for at in range(0, len(head), 4):
            opening, owner, pin, end = head[at:at + 4]
            if opening != "(" or end != ")":
                raise InputError(f"unparsed connections of net {name} in {path}")
            if owner == "PIN" and pin not in ports:
                raise InputError(f"net {name} in {path} names a port {pin} that PINS lacks")
            if owner != "PIN" and owner not in components:
                raise InputError(f"net {name} in {path} names an instance {owner} that COMPONENTS lacks")
            pins.append((owner, pin))
        nets[name] = pins
    return design.group(1) if design else "?", components, ports, nets


def plain(name):
    return name.replace("\\", "")


# SETTINGS

def read_mix(text):
    words = text.split()
    if not words or len(words) % 2:
        raise InputError(f"spare mix not understood: {text!r}")
    mix = {}
    for master, count in zip(words[0::2], words[1::2]):
        if not count.isdigit() or int(count) == 0 or master in mix:
            raise InputError(f"spare mix not understood at {master} {count}")
        mix[master] = int(count)
    return mix


# LEVEL

def outline(component, macros):
    width, height = macros[component.master].size
    x, y, orient = component.place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(component, macros):
    x1, y1, x2, y2 = outline(component, macros)
    return (x1 + x2) / 2, (y1 + y2) / 2


def area(component, macros):
    width, height = macros[component.master].size
    return width * height


class Level:
    def __init__(self, components, ports, nets, macros, physical):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.macros = macros
        unknown = sorted({c.master for c in components.values() if c.master not in macros})
        if unknown:
            raise InputError(f"no LEF gives the master {', '.join(unknown[:4])}"
                             f"{' and others' if len(unknown) > 4 else ''}")
        self.net_of = {}
        for net, pins in nets.items():
            for owner, pin in pins:
                if owner != "PIN":
                    self.net_of[(owner, pin)] = net
        self.physical = {name for name, c in components.items()
                         if any(fnmatch.fnmatchcase(c.master, pattern) for pattern in physical)}
        self.blocks = {name for name, c in components.items() if macros[c.master].cls.startswith("BLOCK")}

    def direction(self, owner, pin):
        if owner == "PIN":
            return self.ports[pin]
        macro = self.macros[self.components[owner].master]
        if pin not in macro.directions:
            raise InputError(f"{plain(owner)} ({macro.name}) has no pin {pin}")
        return macro.directions[pin]

    def drives(self, owner, pin):
        """A port drives its net from outside, so its input direction counts here."""
        way = self.direction(owner, pin)
        return way == "INOUT" or way == ("INPUT" if owner == "PIN" else "OUTPUT")

    def is_tie(self, owner):
        return owner != "PIN" and self.macros[self.components[owner].master].cls.split()[-1] in TIE_CLASSES

    def signal_pins(self, name, direction):
        macro = self.macros[self.components[name].master]
        return sorted(pin for pin, way in macro.directions.items()
                      if way == direction and macro.uses.get(pin) not in ("POWER", "GROUND"))

    def standard(self, names):
        return [name for name in names if name not in self.physical and name not in self.blocks]


# CHECKS

def check_inputs(level, spares):
    faults = []
    count = 0
    for name in spares:
        for pin in level.signal_pins(name, "INPUT") + level.signal_pins(name, "INOUT"):
            count += 1
            net = level.net_of.get((name, pin))
            if net is None:
                faults.append(f"{name} {pin} is on no net")
                continue
            drivers = [(owner, other) for owner, other in level.nets[net]
                       if (owner, other) != (name, pin) and level.drives(owner, other)]
            if not drivers:
                faults.append(f"{name} {pin} is on net {plain(net)}, which nothing drives")
            for owner, other in drivers:
                if owner == "PIN" or not level.is_tie(owner):
                    what = f"port {other}" if owner == "PIN" else \
                        f"{plain(owner)} {other} ({level.components[owner].master})"
                    faults.append(f"{name} {pin} is on net {plain(net)}, driven by {what}, not a tie cell")
    return count, faults


def check_outputs(level, spares):
    faults = []
    count = 0
    for name in spares:
        for pin in level.signal_pins(name, "OUTPUT"):
            count += 1
            net = level.net_of.get((name, pin))
            if net is None:
                continue
            loads = [f"port {other}" if owner == "PIN" else f"{plain(owner)} {other}"
                     for owner, other in level.nets[net] if (owner, other) != (name, pin)]
            if loads:
                faults.append(f"{name} {pin} drives {', '.join(loads[:3])} on net {plain(net)}")
    return count, faults


def islands_of(level, spares):
    islands = {}
    strays = []
    for name in spares:
        match = SPARE_NAME.fullmatch(name)
        if not match:
            strays.append(name)
            continue
        islands.setdefault(int(match.group(1)), {})[match.group(2)] = name
    return islands, strays


def check_island(level, index, members, mix, tie_cell):
    faults = []
    tie = members.get("tie")
    if tie is None:
        faults.append(f"island {index} has no spare_{index}_tie")
    elif level.components[tie].master != tie_cell:
        faults.append(f"spare_{index}_tie is a {level.components[tie].master}, not a {tie_cell}")
    else:
        outputs = level.signal_pins(tie, "OUTPUT")
        nets = {level.net_of.get((tie, pin)) for pin in outputs}
        if nets != {f"spare_{index}_low"}:
            found = ", ".join(sorted(plain(net) for net in nets if net)) or "no net"
            faults.append(f"spare_{index}_tie drives {found}, not net spare_{index}_low")
    cells = {int(key): name for key, name in members.items() if key != "tie"}
    wanted = sum(mix.values())
    found = {}
    for name in cells.values():
        master = level.components[name].master
        found[master] = found.get(master, 0) + 1
    short = [f"{mix[m] - found.get(m, 0)} {m}" for m in mix if found.get(m, 0) < mix[m]]
    extra = [f"{n - mix.get(m, 0)} {m}" for m, n in sorted(found.items()) if n > mix.get(m, 0)]
    if short:
        faults.append(f"island {index} has {len(cells)} of {wanted} cells, short of {', '.join(short)}")
    if extra:
        faults.append(f"island {index} has cells beyond its mix: {', '.join(extra)}")
    if sorted(cells) != list(range(len(cells))):
        gaps = sorted(set(range(max(cells) + 1)) - set(cells)) if cells else []
        faults.append(f"island {index} numbers its cells with gaps at {', '.join(map(str, gaps[:5]))}")
    return faults


# REPORT

def table(lines, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if i == 0 else str(value).rjust(width)
                 for i, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append("")


def report(lines, args, design, level, mix):
    components = level.components
    spare_names = sorted((name for name in components if name.startswith("spare_")),
                         key=lambda n: [int(p) if p.isdigit() else p for p in re.split(r"(\d+)", n)])
    islands, strays = islands_of(level, spare_names)
    ties = [name for name in spare_names if name.endswith("_tie")]
    spares = [name for name in spare_names if name not in ties]

    unplaced = [plain(name) for name in level.standard(components) if components[name].place is None]
    if unplaced:
        raise InputError(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    lines.append(f"Spare cells of {design}, from {args.def_file}")
    lines.append("")
    lines.append(f"Island mix of {sum(mix.values())} cells and a {args.tie_cell} tie, reach {args.reach:.1f} um. "
                 f"Physical-only cells ({' '.join(args.physical.split())}) and macros are left out of the cell "
                 f"counts and areas. Registers are {', '.join(REGISTERS)}, spares left out.")
    lines.append("")

    # SPARES BY MASTER
    placed = {}
    for name in spare_names:
        placed[components[name].master] = placed.get(components[name].master, 0) + 1
    rows = [(master, count, placed.pop(master, 0)) for master, count in mix.items()]
    rows.append((f"{args.tie_cell} (island tie)", 1, placed.pop(args.tie_cell, 0)))
    rows += [(f"{master} (not in the mix)", 0, count) for master, count in sorted(placed.items())]
    rows.append(("total", sum(mix.values()) + 1, len(spare_names)))
    lines.append("Spares by master")
    lines.append("")
    table(lines, ("master", "island", "placed"), rows)

    # CELLS AND AREA
    standard = level.standard(components)
    spare_set = set(spare_names)
    own = [name for name in standard if name not in spare_set]
    own_area = sum(area(components[name], level.macros) for name in own)
    spare_area = sum(area(components[name], level.macros) for name in spare_names)
    total_area = own_area + spare_area
    share = 100 * spare_area / total_area if total_area else 0.0
    lines.append("Standard cells")
    lines.append("")
    table(lines, ("cells", "count", "area um2", "share"), [
        ("without spares", len(own), f"{own_area:.2f}", f"{100 - share:.2f}%"),
        ("spares and island ties", len(spare_names), f"{spare_area:.2f}", f"{share:.2f}%"),
        ("with spares", len(own) + len(spare_names), f"{total_area:.2f}", "100.00%"),
    ])

    checks = ["Checks", ""]
    failures = []

    def check(name, faults, detail):
        if faults:
            more = f" and {len(faults) - 4} more" if len(faults) > 4 else ""
            checks.append(f"FAIL {name}: {'; '.join(faults[:4])}{more}")
            failures.append(name)
        else:
            checks.append(f"PASS {name}: {detail}")

    if not spare_names:
        lines.append("No spares, so no island, pin or reach figures.")
        lines.append("")
        check("spares", ["no instance named spare_*"], "")
        lines.extend(checks)
        return f"spares: FAIL no spares in {len(own)} cells"

    check("spares", [], f"{len(spares)} spare cells and {len(ties)} island ties")

    # ISLANDS
    full = {}
    rows = []
    island_faults = [f"{plain(name)} is not named spare_<k>_<n> or spare_<k>_tie" for name in strays]
    for index in sorted(islands):
        members = islands[index]
        faults = check_island(level, index, members, mix, args.tie_cell)
        island_faults += faults
        boxes = [outline(components[name], level.macros) for name in members.values()]
        low_x, low_y = min(b[0] for b in boxes), min(b[1] for b in boxes)
        high_x, high_y = max(b[2] for b in boxes), max(b[3] for b in boxes)
        middle = ((low_x + high_x) / 2, (low_y + high_y) / 2)
        if not faults:
            full[index] = middle
        rows.append((index, f"{middle[0]:.2f}", f"{middle[1]:.2f}", f"{high_x - low_x:.2f} x {high_y - low_y:.2f}",
                     len(members), "yes" if not faults else "no"))
    lines.append("Islands, centre and extent of the cells' bounding box")
    lines.append("")
    table(lines, ("island", "x um", "y um", "extent um", "cells", "full"), rows)

    # REACH
    registers = [name for name in own
                 if any(fnmatch.fnmatchcase(components[name].master, pattern) for pattern in REGISTERS)]
    distances = []
    for name in registers:
        x, y = centre(components[name], level.macros)
        if full:
            distance, island = min((abs(x - cx) + abs(y - cy), index) for index, (cx, cy) in full.items())
            distances.append((distance, island, name))
    distances.sort(reverse=True)
    beyond = [item for item in distances if item[0] > args.reach]
    lines.append("Reach, Manhattan distance from a register's centre to the nearest full island's centre")
    lines.append("")
    rows = [("registers", len(registers)), ("full islands", len(full))]
    if distances:
        distance, island, name = distances[0]
        rows += [("farthest register", plain(name)), ("its nearest full island", island),
                 ("distance um", f"{distance:.2f}"), ("registers beyond reach", len(beyond))]
    rows.append(("limit um", f"{args.reach:.2f}"))
    table(lines, ("item", "value"), rows)

    # CHECKS
    inputs, input_faults = check_inputs(level, spares)
    outputs, output_faults = check_outputs(level, spares)
    check("inputs", input_faults, f"{inputs} spare input pins, each on a net driven by tie cells alone")
    check("outputs", output_faults, f"{outputs} spare output pins, none loaded")
    check("islands", island_faults, f"{len(islands)} islands, each full")
    if not registers:
        reach_faults = ["no register in the level"]
    elif not full:
        reach_faults = ["no full island"]
    else:
        reach_faults = [f"{plain(name)} is {distance:.2f} um from island {island}, the nearest full one, "
                        f"limit {args.reach:.1f} um" for distance, island, name in beyond]
    farthest = f", the farthest {plain(distances[0][2])} {distances[0][0]:.2f} um from island {distances[0][1]}" \
        if distances else ""
    check("reach", reach_faults, f"{len(registers)} registers{farthest}, limit {args.reach:.1f} um")

    lines.extend(checks)

    figures = f"{len(spare_names)} cells in {len(islands)} islands ({len(full)} full), {share:.2f}% of the cell area"
    if distances:
        figures += f", reach {distances[0][0]:.2f} of {args.reach:.1f} um"
    if failures:
        return f"spares: FAIL {', '.join(failures)}; {figures}"
    return f"spares: PASS {figures}"


def main():
    parser = argparse.ArgumentParser(description="Report and check the spare cell islands of a routed level.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--mix", required=True, help="master and count pairs of one island")
    parser.add_argument("--tie-cell", required=True)
    parser.add_argument("--reach", required=True, type=float, help="um from any register to a full island")
    parser.add_argument("--physical", required=True, help="patterns of the physical-only cells")
    parser.add_argument("--report", help="file for the whole report; the checks go to the terminal too")
    args = parser.parse_args()

    lines = []
    try:
        mix = read_mix(args.mix)
        physical = args.physical.split()
        if not physical:
            raise InputError("no patterns of physical-only cells")
        macros = read_lefs(args.lefs.split())
        for master in list(mix) + [args.tie_cell]:
            if master not in macros:
                raise InputError(f"no LEF gives the spare master {master}")
        design, components, ports, nets = read_def(args.def_file)
        level = Level(components, ports, nets, macros, physical)
        verdict = report(lines, args, design, level, mix)
    except InputError as error:
        lines.append(f"FAIL input: {error}")
        verdict = "spares: FAIL the inputs could not be read"
    lines.append(verdict)

    if args.report:
        with open(args.report, "w") as output:
            output.write("\n".join(lines) + "\n")
        lines = [line for line in lines if re.match(r"(PASS|FAIL) ", line)] + [verdict]
    print("\n".join(lines))
    sys.exit(0 if verdict.startswith("spares: PASS") else 1)


if __name__ == "__main__":
    main()
