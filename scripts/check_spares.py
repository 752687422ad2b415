#!/usr/bin/env python3
"""Measures the spare cell groups of a placed or routed level: their contents, places, reach and ties."""

# For the plan's section "Release 1.3: revision A of the 1.2 GHz grade, with spare cells and a
# metal-only reset fix", paragraph "Spare cells", and for finding S5 of the design review's section
# "Release 1.3 revision A review" (three asynchronous flops side by side).

import argparse
import gzip
import math
import re
import sys
import time
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
SPARE_LIKE = re.compile(r"^spare_|[./]spare_\d+_")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MASTER = re.compile(r"(\w+)_ASAP7_75t_(L|SL|R)")

# Role of each spare and the base name of its master
ROLES = {
    "inv0": "INVx2", "inv1": "INVx2", "buf0": "BUFx2", "buf1": "BUFx2",
    "nand0": "NAND2x1", "nand1": "NAND2x1", "nor0": "NOR2x1", "nor1": "NOR2x1",
    "and": "AND2x2", "or": "OR2x2", "ao21": "AO21x1", "oa21": "OA21x2", "ao22": "AO22x1", "xor": "XOR2x1",
    "dff": "DFFHQNx1", "asr0": "DFFASRHQNx1", "asr1": "DFFASRHQNx1", "asr2": "DFFASRHQNx1",
    "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
PLAIN_GROUP = [role for role in ROLES if role not in ("asr1", "asr2")]
SYNCHRONIZER_GROUP = list(ROLES)
SYNCHRONIZER_FLOPS = ("asr0", "asr1", "asr2")
FLOPS = ("dff",) + SYNCHRONIZER_FLOPS
TIE_OUTPUT = {"TIEHIx1": "H", "TIELOx1": "L"}
ASYNCHRONOUS_PINS = ("SETN", "RESETN")

GROUP_SPREAD = 10.0
SYNCHRONIZER_SPREAD = 5.0
HISTOGRAM = (10, 15, 20, 25, 30)

# Cells that carry no logic: fill, decap, taps, endcaps and antenna diodes
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "CORE FEEDTHRU"}
ROTATED = {"E", "W", "FE", "FW"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
                "STYLES"}
CONNECTION = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)(?:\s+\+\s*SYNTHESIZED)?\s*\)|(\+)|(;)|(\S+)")


class InputError(Exception):
    pass


def open_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        return opener(path, "rt")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror or error}")


# LEF: size, class and signal pins of each master

class Lef:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = {}
        for path in paths:
            self.read(path)
        if not self.size:
            raise InputError("no MACRO with a SIZE in the LEF files")

    def read(self, path):
        macro = pin = None
        properties = False
        with open_text(path) as handle:
            try:
                lines = list(handle)
            except (OSError, UnicodeDecodeError) as error:
                raise InputError(f"{path}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if properties or key == "PROPERTYDEFINITIONS":
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "MACRO":
                    if len(words) < 2:
                        raise InputError(f"{path}:{number}: MACRO without a name")
                    macro = words[1]
                    self.kind[macro] = "CORE"
                    self.pins[macro] = {}
                continue
            if key == "END" and len(words) > 1:
                if words[1] == macro and pin is None:
                    if macro not in self.size:
                        raise InputError(f"{path}:{number}: MACRO {macro} has no SIZE")
                    macro = None
                elif words[1] == pin:
                    pin = None
                continue
            if pin is not None:
                if key == "DIRECTION" and len(words) > 1:
                    self.pins[macro][pin]["direction"] = words[1]
                elif key == "USE" and len(words) > 1:
                    self.pins[macro][pin]["use"] = words[1]
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                self.pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif key == "CLASS":
                self.kind[macro] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                try:
                    self.size[macro] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed SIZE of {macro}")
        if macro is not None:
            raise InputError(f"{path}: MACRO {macro} has no END")

    def signal_pins(self, master):
        return {name: pin["direction"] for name, pin in self.pins[master].items()
                if pin["use"] not in ("POWER", "GROUND")}


# DEF: components and net connections, read line by line

class Layout:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.design = None
        self.units = None
        self.components = {}
        self.nets = {}
        self.net_of = {}
        self.declared = {}
        self.heading = False
        self.read()

    def fail(self, number, text):
        raise InputError(f"{self.path}:{number}: {text}")

    def read(self):
        section = None
        ended = False
        pending = ""
        net = None
        with open_text(self.path) as handle:
            try:
                for number, line in enumerate(handle, 1):
                    if section is None:
                        words = line.split()
                        if not words or words[0].startswith("#"):
                            continue
                        key = words[0]
                        if key == "END" and words[1:2] == ["DESIGN"]:
                            ended = True
                            break
                        if key in DEF_SECTIONS:
                            section = key
                            if key in ("COMPONENTS", "NETS"):
                                self.declared[key] = self.count(words, number)
                        elif key == "DESIGN" and len(words) > 1:
                            self.design = words[1]
                        elif key == "UNITS":
                            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                                self.fail(number, f"unparsed UNITS: {line.strip()}")
                            self.units = float(words[3])
                        elif not key.isupper() or not key.isalpha():
                            self.fail(number, f"unparsed line outside any section: {line.strip()[:80]}")
                        continue

                    stripped = line.strip()
                    if stripped.startswith("END ") or stripped == "END":
                        if stripped.split()[1:2] != [section]:
                            if section in ("COMPONENTS", "NETS"):
                                self.fail(number, f"unparsed line in {section}: {stripped[:80]}")
                            continue
                        if pending.strip() or net is not None:
                            self.fail(number, f"{section} ends inside a statement")
                        section = None
                        continue
                    if section == "COMPONENTS":
                        pending += line
                        if ";" in line:
                            *statements, pending = pending.split(";")
                            for statement in statements:
                                self.component(statement, number)
                    elif section == "NETS":
                        net = self.net_line(line, net, number)
            except (OSError, UnicodeDecodeError, EOFError) as error:
                raise InputError(f"{self.path}: {error}")

        if not ended:
            raise InputError(f"{self.path}: no END DESIGN, the file is cut short")
        if self.units is None:
            raise InputError(f"{self.path}: no UNITS DISTANCE MICRONS")
        for key, found in (("COMPONENTS", len(self.components)), ("NETS", len(self.nets))):
            if key not in self.declared:
                raise InputError(f"{self.path}: no {key} section")
            if self.declared[key] != found:
                raise InputError(f"{self.path}: {key} declares {self.declared[key]} entries, {found} were read")
        for (instance, pin), name in self.net_of.items():
            if instance not in self.components and instance not in ("PIN", "*"):
                raise InputError(f"{self.path}: net {name} names {instance}, which is not a component")

    def count(self, words, number):
        if len(words) < 2 or not words[1].isdigit():
            self.fail(number, f"{words[0]} without a count")
        return int(words[1])

    def component(self, statement, number):
        words = statement.split()
        if not words:
            return
        if len(words) < 3 or words[0] != "-":
            self.fail(number, f"unparsed component: {' '.join(words)[:80]}")
        name, master = words[1], words[2]
        if name in self.components:
            self.fail(number, f"component {name} appears twice")
        if master not in self.lef.size:
            self.fail(number, f"master {master} of {name} is in no LEF")
        place = None
        for status in ("PLACED", "FIXED", "COVER", "FIRM"):
            if status in words:
                index = words.index(status)
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
                except (IndexError, ValueError):
                    self.fail(number, f"unparsed place of {name}")
                place = (x / self.units, y / self.units, orient)
                break
        self.components[name] = (master, place)

    def net_line(self, line, net, number):
        """Reads one line of the NETS section and returns the net still open after it, if any.

        Only the connections at the head of a net are tokenized, and its wiring is skipped up to
        the ';', because the wiring is most of a routed DEF."""
        text = line
        while text:
            if net is None:
                stripped = text.strip()
                if not stripped:
                    return None
                if not stripped.startswith("-"):
                    self.fail(number, f"unparsed line in NETS: {stripped[:80]}")
                words = stripped[1:].split(None, 1)
                if not words:
                    self.fail(number, "net without a name")
                net = words[0]
                if net in self.nets:
                    self.fail(number, f"net {net} appears twice")
                self.nets[net] = []
                self.heading = True
                text = words[1] if len(words) > 1 else ""
            if not self.heading:
                if ";" not in text:
                    return net
                text = text.split(";", 1)[1]
                net = None
                continue
            rest = ""
            for match in CONNECTION.finditer(text):
                instance, pin, _, end, word = match.groups()
                if instance is not None:
                    self.nets[net].append((instance, pin))
                    self.net_of[(instance, pin)] = net
                    continue
                if word is not None:
                    self.fail(number, f"unparsed word {word!r} in the connections of {net}")
                self.heading = False
                if end is not None:
                    rest = text[match.end():]
                    net = None
                else:
                    rest = text[match.start():]
                break
            else:
                return net
            text = rest
        return net


# Groups

class Group:
    def __init__(self, index):
        self.index = index
        self.cells = {}

    @property
    def synchronizer(self):
        return "asr1" in self.cells or "asr2" in self.cells


def centre_and_box(layout, name):
    master, place = layout.components[name]
    width, height = layout.lef.size[master]
    x, y, orient = place
    if orient in ROTATED:
        width, height = height, width
    return (x + width / 2, y + height / 2), (x, y, x + width, y + height)


class Check:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, text):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)


def classify(layout, check):
    """Spare groups, and the placed logic cells that the groups must reach."""
    groups = {}
    logic = []
    unplaced = []
    for name, (master, place) in layout.components.items():
        found = SPARE_NAME.fullmatch(name)
        if found:
            index, role = found.groups()
            groups.setdefault(index, Group(index)).cells[role] = name
            continue
        if SPARE_LIKE.search(name):
            check.fail(f"{name} is named like a spare but not as spare_<group>_<role>")
        kind = layout.lef.kind[master]
        if kind in PHYSICAL_CLASSES or not kind.startswith("CORE"):
            continue
        if place is None:
            unplaced.append(name)
            continue
        logic.append(name)
    if unplaced:
        check.fail(f"{len(unplaced)} logic cells are not placed, such as {sorted(unplaced)[:3]}")
    return [groups[key] for key in sorted(groups, key=int)], logic


def check_contents(layout, check, groups):
    """Roles, masters, places and spread of each group."""
    flavours = Counter()
    for group in groups:
        label = f"group {group.index}"
        wanted = SYNCHRONIZER_GROUP if group.synchronizer else PLAIN_GROUP
        missing = [role for role in wanted if role not in group.cells]
        extra = sorted(role for role in group.cells if role not in wanted)
        if missing:
            check.fail(f"{label}: missing {' '.join(missing)}")
        if extra:
            check.fail(f"{label}: extra {' '.join(extra)}")

        placed = []
        for role, name in sorted(group.cells.items()):
            master, place = layout.components[name]
            found = MASTER.fullmatch(master)
            if role in ROLES and (not found or found.group(1) != ROLES[role]):
                check.fail(f"{label}: {name} is {master}, not {ROLES[role]}")
            elif found:
                flavours[FLAVOURS[found.group(2)]] += 1
                if group.synchronizer and role in SYNCHRONIZER_FLOPS and found.group(2) != "SL":
                    check.fail(f"{label}: {name} is {master}, a synchronizer flop must be SLVT")
            if place is None:
                check.fail(f"{label}: {name} is not placed")
                continue
            placed.append(centre_and_box(layout, name))

        if not placed:
            group.centre = None
            check.say(f"{label}: {len(group.cells)} cells, none placed")
            continue
        group.centre = (sum(c[0] for c, _ in placed) / len(placed), sum(c[1] for c, _ in placed) / len(placed))
        box = (min(b[0] for _, b in placed), min(b[1] for _, b in placed),
               max(b[2] for _, b in placed), max(b[3] for _, b in placed))
        width, height = box[2] - box[0], box[3] - box[1]
        kind = ", synchronizer" if group.synchronizer else ""
        check.say(f"{label}: {len(group.cells)} cells{kind}, centre {group.centre[0]:.2f} {group.centre[1]:.2f}, "
                  f"box {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} ({width:.2f} x {height:.2f} um)")
        if width > GROUP_SPREAD or height > GROUP_SPREAD:
            check.fail(f"{label}: its cells spread over {width:.2f} x {height:.2f} um, over {GROUP_SPREAD:g} um")
    return flavours


def check_synchronizers(layout, check, groups, expected):
    synchronizers = [group for group in groups if group.synchronizer]
    check.say(f"synchronizer groups: {len(synchronizers)} (expected {expected})")
    if len(synchronizers) != expected:
        check.fail(f"synchronizer groups: {len(synchronizers)}, expected {expected}")
    for group in synchronizers:
        centres = {}
        for role in SYNCHRONIZER_FLOPS:
            name = group.cells.get(role)
            if name and layout.components[name][1] is not None:
                centres[role] = centre_and_box(layout, name)[0]
        if len(centres) < len(SYNCHRONIZER_FLOPS):
            continue
        apart = max(math.dist(centres[a], centres[b]) for a in centres for b in centres)
        check.say(f"group {group.index}: synchronizer flops within {apart:.2f} um of each other")
        if apart > SYNCHRONIZER_SPREAD:
            check.fail(f"group {group.index}: synchronizer flops {apart:.2f} um apart, "
                       f"over {SYNCHRONIZER_SPREAD:g} um")


def check_reach(layout, check, groups, logic, limit):
    """Distance from each logic cell's centre to the nearest group centre."""
    centres = [(group.index, group.centre) for group in groups if group.centre is not None]
    if not centres:
        check.say("largest distance: none, no placed spare group")
        check.fail("largest distance: no placed spare group to measure from")
        return
    if not logic:
        check.fail("largest distance: no placed logic cell to measure")
        return
    worst = (-1.0, None, None, None)
    within = [0] * len(HISTOGRAM)
    beyond = 0
    for name in logic:
        (x, y), _ = centre_and_box(layout, name)
        nearest, index = min(((x - gx) ** 2 + (y - gy) ** 2, g) for g, (gx, gy) in centres)
        distance = math.sqrt(nearest)
        for slot, bound in enumerate(HISTOGRAM):
            if distance <= bound:
                within[slot] += 1
        if distance > limit:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, (x, y), index)
    distance, name, (x, y), index = worst
    check.say(f"largest distance: {distance:.1f} um (cell {name} at {x:.1f} {y:.1f}, nearest group {index})")
    check.say("logic cells within " + ", ".join(f"{bound} um: {count}" for bound, count in zip(HISTOGRAM, within))
              + f" (of {len(logic)})")
    if distance > limit:
        check.fail(f"largest distance: {distance:.1f} um from {name} to group {index}, over {limit:g} um "
                   f"({beyond} of {len(logic)} logic cells beyond)")


def drivers(layout, net):
    found = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            found.append((instance, pin))
        elif instance != "*":
            master = layout.components[instance][0]
            if layout.lef.pins[master].get(pin, {}).get("direction") == "OUTPUT":
                found.append((instance, pin))
    return found


def is_tie_net(layout, net):
    return any(instance in layout.components
               and layout.lef.kind[layout.components[instance][0]] in ("CORE TIEHIGH", "CORE TIELOW")
               for instance, _ in layout.nets.get(net, []))


def check_connections(layout, check, groups, clock_pattern):
    """Inputs on the group's own ties, outputs open, flops on a clock."""
    pins_of = defaultdict(dict)
    for (instance, pin), net in layout.net_of.items():
        if SPARE_NAME.fullmatch(instance):
            pins_of[instance][pin] = net
    clocks = Counter()
    for group in groups:
        label = f"group {group.index}"
        members = set(group.cells.values())
        ties = {}
        for role in ("tiehi", "tielo"):
            value = TIE_OUTPUT[ROLES[role]]
            name = group.cells.get(role)
            net = pins_of[name].get(value) if name else None
            if name and net is None:
                check.fail(f"{label}: {name} {value} is unconnected")
            if net is None:
                continue
            ties[role] = net
            if drivers(layout, net) != [(name, value)]:
                check.fail(f"{label}: its {role} net {net} has other drivers {drivers(layout, net)}")
            outside = [f"{i} {p}" for i, p in layout.nets[net] if i not in members]
            if outside:
                check.fail(f"{label}: its {role} net {net} reaches {outside[0]} outside the group")

        for role, name in sorted(group.cells.items()):
            master = layout.components[name][0]
            if role in ("tiehi", "tielo"):
                continue
            signals = layout.lef.signal_pins(master)
            for pin in sorted(set(pins_of[name]) - set(signals)):
                check.fail(f"{label}: {name} has no pin {pin}, yet net {pins_of[name][pin]} names it")
            for pin, direction in sorted(signals.items()):
                net = pins_of[name].get(pin)
                if direction == "OUTPUT":
                    if net is not None and len(layout.nets[net]) > 1:
                        check.fail(f"{label}: {name} {pin} drives net {net} ({len(layout.nets[net])} pins)")
                    continue
                if net is None:
                    check.fail(f"{label}: {name} {pin} is unconnected")
                    continue
                if role in FLOPS and pin == "CLK":
                    clocks[net] += 1
                    if is_tie_net(layout, net):
                        check.fail(f"{label}: {name} CLK on the tie net {net}")
                    elif not drivers(layout, net):
                        check.fail(f"{label}: {name} CLK on net {net}, which has no driver")
                    elif clock_pattern and not (clock_pattern.fullmatch(net)
                                                or clock_pattern.fullmatch(re.sub(r"\\(.)", r"\1", net))):
                        check.fail(f"{label}: {name} CLK on net {net}, not on {clock_pattern.pattern}")
                    continue
                if pin in ASYNCHRONOUS_PINS:
                    if net != ties.get("tiehi"):
                        check.fail(f"{label}: {name} {pin} on net {net}, not on the group's tie-high")
                    continue
                if net not in ties.values():
                    check.fail(f"{label}: {name} {pin} on net {net}, not on a tie of the group")
    return clocks


def write_report(path, lines):
    if not path:
        return
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"spare check: cannot write {path}: {error.strerror}", file=sys.stderr)
        sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--level", required=True, help="level name for the report")
    parser.add_argument("--max-distance", type=float, default=25.0,
                        help="largest distance in um from a logic cell to the nearest group centre")
    parser.add_argument("--min-groups", type=int, default=1, help="fewest spare groups (default 1)")
    parser.add_argument("--sync-groups", type=int, default=0, help="number of synchronizer groups expected (default 0)")
    parser.add_argument("--clock-net", help="regular expression that each spare flop's CLK net must match in full")
    parser.add_argument("--report", help="file to write the report to, besides the standard output")
    parser.add_argument("--expect", action="append", default=[],
                        help="for a bad case: a failure that must be reported; the run then passes only if each is")
    args = parser.parse_args()
    try:
        clock_pattern = re.compile(args.clock_net) if args.clock_net else None
    except re.error as error:
        parser.error(f"--clock-net: {error}")

    started = time.perf_counter()
    try:
        lef = Lef(args.lef)
        layout = Layout(args.def_file, lef)
    except InputError as error:
        # A stale report from an earlier run must not stand for this one
        write_report(args.report, [f"spare check: FAIL, not checked: {error}"])
        print(f"spare check: FAIL, not checked: {error}", file=sys.stderr)
        sys.exit(2)
    parse_time = time.perf_counter() - started

    check = Check()
    check.say(f"level: {args.level} (design {layout.design}, {len(layout.components)} components, "
              f"{len(layout.nets)} nets, read in {parse_time:.1f} s)")
    groups, logic = classify(layout, check)
    check.say(f"spare groups: {len(groups)}")
    if len(groups) < args.min_groups:
        check.fail(f"spare groups: {len(groups)}, fewer than {args.min_groups}")
    flavours = check_contents(layout, check, groups)
    check_synchronizers(layout, check, groups, args.sync_groups)
    check_reach(layout, check, groups, logic, args.max_distance)
    clocks = check_connections(layout, check, groups, clock_pattern)

    spares = [name for group in groups for name in group.cells.values()]
    spare_area = sum(math.prod(lef.size[layout.components[name][0]]) for name in spares)
    logic_area = sum(math.prod(lef.size[layout.components[name][0]]) for name in logic)
    share = 100.0 * len(spares) / len(logic) if logic else 0.0
    area_share = 100.0 * spare_area / logic_area if logic_area else 0.0
    check.say(f"spare cells: {len(spares)} ({share:.1f}% of {len(logic)} logic cells)")
    check.say(f"spare area: {spare_area:.2f} um2 ({area_share:.1f}% of {logic_area:.1f} um2 of logic cells)")
    check.say("spare flavours: " + (", ".join(f"{kind} {count}" for kind, count in sorted(flavours.items()))
                                    or "none"))
    shown = ", ".join(f"{net}: {count} flops" for net, count in clocks.most_common(5))
    more = f" and {len(clocks) - 5} more" if len(clocks) > 5 else ""
    check.say(f"spare flop clock nets: {len(clocks)}{' (' + shown + more + ')' if clocks else ''}")

    lines = check.lines + [f"FAIL {text}" for text in check.failures]
    lines.append(f"spare check: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} failures)")
    if args.expect:
        unseen = [text for text in args.expect if not any(text in line for line in check.failures)]
        for text in unseen:
            lines.append(f"bad case: expected a failure with '{text}', none was reported")
        lines.append(f"bad case: {'caught' if check.failures and not unseen else 'MISSED'}")
    print("\n".join(lines))
    write_report(args.report, lines)
    if args.expect:
        sys.exit(0 if check.failures and not unseen else 1)
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
