#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import gzip
import pathlib
import re
import sys
from collections import defaultdict

# Targets of each level, from the plan's floorplan and test sections. Pin groups are port
# prefixes, each with the die edges it may use; ports of no group may use any edge.
TARGETS = {
    "rcm_slice": {
        "utilization": (63.0, 3.0),
        "pin_groups": [("", {"north"})],
        "signal_layers": {"M3", "M5"},
        "supply_layer": "M6",
        "top_layer": "M6",
        "clock": ("north", 2.0),
        "macros": "pins inward",
        "chains": [(f"scan_in[{c}]", f"scan_out[{c}]") for c in range(4)],
    },
    "rcm_top": {
        "utilization": None,
        "pin_groups": [("w_", {"west"}), ("e_", {"east"}), ("n_axi_", {"north"}), ("n_pwr_", {"north"}),
                       ("clk", {"west"})],
        "signal_layers": None,
        "supply_layer": "M9",
        "top_layer": "M7",
        "clock": ("west", 30.0),
        "macros": "slice rows",
        "channel_um": 12.0,
        "chains": [(f"scan_in[{c}]", f"scan_out[{c}]") for c in range(32, 38)],
    },
}
CLOCK_PORT = "clk"
SCAN_ENABLE = "scan_en"
SCAN_FLOP = re.compile(r"^SDFH")
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^DLL")
SYNCHRONIZER_FIRST = re.compile(r"(^|\.)u_sync\w*\.stage(\\?\[0\\?\]|_0_)")

DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Lef:
    """Sizes, classes and pin boxes of the masters."""

    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.size[name] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"CLASS\s+(\w+)", body)
            self.kind[name] = kind.group(1) if kind else "CORE"
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                boxes = [tuple(float(v) for v in box) for box in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                if boxes:
                    self.pins[name][pin.group(1)] = boxes


class Def:
    """Die, components, pins and net connections of a DEF."""

    def __init__(self, path):
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        self.name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.components = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.net_of = {}
        self.routed_layers = set()
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return found.group(1) if found else ""

    @staticmethod
    def statements(body):
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith("-"):
                yield statement[1:].strip()

    def read_components(self, body):
        for statement in self.statements(body):
            words = statement.split()
            name, master = words[0], words[1]
            place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
                self.components[name] = (master, location, DEF_ORIENTS[place.group(4)])
            else:
                self.components[name] = (master, None, None)

    def read_pins(self, body):
        for statement in self.statements(body):
            name = statement.split()[0]
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            ports = []
            for port in re.split(r"\+\s*PORT", statement)[1:] or [statement]:
                layers = re.findall(r"\+\s*LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
                for layer, x1, y1, x2, y2 in layers:
                    if not place:
                        continue
                    x, y = int(place.group(2)), int(place.group(3))
                    box = self.turn([int(x1), int(y1), int(x2), int(y2)], place.group(4))
                    ports.append((layer, tuple((v + offset) / self.units for v, offset in zip(box, (x, y, x, y)))))
            self.pins[name] = (use.group(1) if use else "SIGNAL", ports)

    @staticmethod
    def turn(box, orient):
        x1, y1, x2, y2 = box
        if orient == "N":
            return [x1, y1, x2, y2]
        if orient == "S":
            return [-x2, -y2, -x1, -y1]
        if orient == "W":
            return [-y2, x1, -y1, x2]
        if orient == "E":
            return [y1, -x2, y2, -x1]
        if orient == "FN":
            return [-x2, y1, -x1, y2]
        if orient == "FS":
            return [x1, -y2, x2, -y1]
        raise ValueError(f"pin orientation {orient}")

    def read_nets(self, body):
        for statement in self.statements(body):
            name = statement.split()[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                self.nets[name].append((inst, pin))
                self.net_of[(inst, pin)] = name
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))


def read_settings(path, settings=None):
    """The exported settings of a flow configuration and of the stage files that it includes."""
    settings = {} if settings is None else settings
    path = pathlib.Path(path)
    root = path.resolve().parent.parent.parent
    for line in path.read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
        included = re.match(r"\s*-?include\s+(\S+)", line)
        if included:
            read_settings(included.group(1).replace("$(ROOT)", str(root)), settings)
    return settings


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_box(lef, master, location, orient):
    width, height = lef.size[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def pin_side(lef, master, orient):
    """The side of the placed macro on which its signal pins lie."""
    width, height = lef.size[master]
    xs = [(box[0] + box[2]) / 2 for boxes in lef.pins[master].values() for box in boxes]
    ys = [(box[1] + box[3]) / 2 for boxes in lef.pins[master].values() for box in boxes]
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    side = min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))[1]
    flips = {"R0": {}, "MY": {"west": "east", "east": "west"}, "MX": {"north": "south", "south": "north"},
             "R180": {"west": "east", "east": "west", "north": "south", "south": "north"}}
    return flips[orient].get(side, side)


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def check_settings(check, settings, targets):
    layer = settings.get("MAX_ROUTING_LAYER")
    top = targets["top_layer"]
    if layer is None:
        check.fail("routing: the flow's settings give no MAX_ROUTING_LAYER")
    elif LAYER_ORDER.index(layer) > LAYER_ORDER.index(top):
        check.fail(f"routing: MAX_ROUTING_LAYER is {layer}, above {top}")
    else:
        check.note(f"routing: signals up to {layer}")


def check_outline(check, design, settings):
    die = [float(v) for v in settings.get("DIE_AREA", "").split()]
    if len(die) == 4 and any(abs(a - b) > 0.001 for a, b in zip(die, design.die)):
        check.fail(f"outline: the die is {design.die}, the settings give {tuple(die)}")


def check_utilization(check, design, lef, settings, judged, target):
    if "CORE_AREA" not in settings:
        core = [design.die[0], design.die[1], design.die[2], design.die[3]]
    else:
        core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for master, _, _ in design.components.values():
        if master not in lef.size:
            missing.add(master)
            continue
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        width, height = lef.size[master]
        used += width * height
    if missing:
        check.fail(f"utilization: no LEF size for {sorted(missing)[:5]}")
        return
    percent = 100.0 * used / core_area
    check.note(f"utilization: {percent:.1f}% of the core ({used:.0f} of {core_area:.0f} um2)")
    if judged and target and abs(percent - target[0]) > target[1]:
        check.fail(f"utilization: {percent:.1f}%, the target is {target[0]}% within {target[1]} points")


def check_macros(check, design, lef, settings, targets):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    middle = (design.die[0] + design.die[2]) / 2
    keepouts = []
    boxes = {}
    for name, (master, location, orient) in sorted(design.components.items()):
        if lef.kind.get(master) != "BLOCK":
            continue
        if location is None:
            check.fail(f"macros: {name} is not placed")
            continue
        if orient not in ("R0", "MY", "MX", "R180"):
            check.fail(f"macros: {name} is turned {orient}, so its pins cross their tracks")
            continue
        box = placed_box(lef, master, location, orient)
        boxes[name] = (box, orient)
        keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
        if targets["macros"] != "pins inward":
            continue
        side = pin_side(lef, master, orient)
        centre = (box[0] + box[2]) / 2
        inward = box[0] < middle < box[2] or (side == "east") == (centre < middle)
        if side not in ("east", "west") or not inward:
            check.fail(f"macros: {name} ({orient}) has its pins on its {side} side, away from the middle")
        else:
            check.note(f"macros: {name} {orient} at {location}, pins on its {side} side")
    if targets["macros"] == "slice rows":
        check_slice_rows(check, design, boxes, targets["channel_um"])
    for name, (master, location, orient) in design.components.items():
        if lef.kind.get(master) == "BLOCK" or location is None or master not in lef.size:
            if location is None and lef.kind.get(master) != "BLOCK":
                check.fail(f"placement: {name} is not placed")
            continue
        box = placed_box(lef, master, location, orient)
        for macro, keepout in keepouts:
            if overlap(box, keepout):
                check.fail(f"keep-outs: {name} lies within the halo of {macro}")


def check_slice_rows(check, design, boxes, channel):
    """Slices 2c and 2c+1 in column c, west to east, the lower one R0 and the upper one MX so
    that both pin edges face the spine, with channels of at most the given width."""
    slices = {int(found.group(1)): value for name, value in boxes.items()
              if (found := re.fullmatch(r"u_slice(\d+)", name))}
    if sorted(slices) != list(range(8)):
        check.fail(f"macros: slices {sorted(slices)} placed, not u_slice0 to u_slice7")
        return
    x1, y1, x2, y2 = design.die
    for column in range(4):
        (lower, lower_orient), (upper, upper_orient) = slices[2 * column], slices[2 * column + 1]
        if lower_orient != "R0" or upper_orient != "MX":
            check.fail(f"macros: column {column} has u_slice{2 * column} {lower_orient} and "
                       f"u_slice{2 * column + 1} {upper_orient}, not R0 below and MX above")
        if not lower[3] <= upper[1] or abs(lower[0] - upper[0]) > 0.001:
            check.fail(f"macros: u_slice{2 * column + 1} does not stand right above u_slice{2 * column}")
        if column and slices[2 * column - 2][0][2] >= lower[0]:
            check.fail(f"macros: column {column} is not east of column {column - 1}")
    gaps = [("west edge", slices[0][0][0] - x1), ("east edge", x2 - slices[6][0][2])]
    gaps += [(f"columns {c - 1} and {c}", slices[2 * c][0][0] - slices[2 * c - 2][0][2]) for c in range(1, 4)]
    gaps += [("south edge", min(slices[2 * c][0][1] for c in range(4)) - y1),
             ("north edge", y2 - max(slices[2 * c + 1][0][3] for c in range(4)))]
    for where, gap in gaps:
        if gap > channel + 0.001:
            check.fail(f"macros: the channel at the {where} is {gap:.2f} um, over {channel} um")
    spine = min(slices[2 * c + 1][0][1] for c in range(4)) - max(slices[2 * c][0][3] for c in range(4))
    check.note("macros: channels " + ", ".join(f"{where} {gap:.2f}" for where, gap in gaps)
               + f" um; spine {spine:.2f} um")


def edge_of(box, die):
    x1, y1, x2, y2 = die
    edges = [edge for edge, on in (("north", box[3] >= y2 - 0.001), ("south", box[1] <= y1 + 0.001),
                                    ("west", box[0] <= x1 + 0.001), ("east", box[2] >= x2 - 0.001)) if on]
    return edges[0] if edges else "inside"


def check_pins(check, design, targets):
    x1, y1, x2, y2 = design.die
    layers = targets["signal_layers"]
    top = LAYER_ORDER.index(targets["top_layer"])
    supply = defaultdict(int)
    for name, (use, ports) in sorted(design.pins.items()):
        if not ports:
            check.fail(f"pins: {name} is not placed")
            continue
        groups = [edges for prefix, edges in targets["pin_groups"] if name.startswith(prefix)]
        for layer, box in ports:
            if use in ("POWER", "GROUND"):
                if layer != targets["supply_layer"]:
                    supply[(name, layer)] += 1
                continue
            edge = edge_of(box, design.die)
            if groups and edge not in groups[0]:
                check.fail(f"pins: {name} on the {edge} edge, not on the {' or '.join(sorted(groups[0]))} edge")
            elif edge == "inside":
                check.fail(f"pins: {name} lies inside the die")
            if layers and layer not in layers:
                check.fail(f"pins: {name} on {layer}, not on {' or '.join(sorted(layers))}")
            elif LAYER_ORDER.index(layer) > top:
                check.fail(f"pins: {name} on {layer}, above {targets['top_layer']}")
    for (name, layer), count in sorted(supply.items()):
        check.fail(f"pins: supply pin {name} on {layer}, not on {targets['supply_layer']} ({count} shapes)")
    if CLOCK_PORT in design.pins and design.pins[CLOCK_PORT][1]:
        edge, limit = targets["clock"]
        box = design.pins[CLOCK_PORT][1][0][1]
        if edge in ("north", "south"):
            offset = abs((box[0] + box[2]) / 2 - (x1 + x2) / 2)
        else:
            offset = abs((box[1] + box[3]) / 2 - (y1 + y2) / 2)
        if offset > limit:
            check.fail(f"pins: {CLOCK_PORT} lies {offset:.1f} um from the middle of the {edge} edge, over {limit} um")
    elif CLOCK_PORT not in design.pins:
        check.fail(f"pins: no {CLOCK_PORT} port")


def check_chains(check, design, targets):
    masters = {name: master for name, (master, _, _) in design.components.items()}
    flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    if not flops:
        check.fail("chains: no scan flop")
        return

    def onward(inst, pin):
        """The net after a buffer or an inverter that a pin is the input of, and whether it inverts."""
        master = masters.get(inst, "")
        if pin == "A" and (inst, "Y") in design.net_of:
            if PASSING.match(master):
                return design.net_of[(inst, "Y")], 0
            if INVERTING.match(master):
                return design.net_of[(inst, "Y")], 1
        return None, 0

    def following(net, seen, inverted=0):
        """Scan inputs, lockup latches and output ports that a net reaches through buffers and inverters."""
        found = []
        for inst, pin in design.nets[net]:
            if inst == "PIN":
                if design.pins.get(pin, ("", []))[0] == "SIGNAL" and pin.startswith("scan_out"):
                    found.append(("port", pin, inverted))
                continue
            if inst in flops and pin == "SI":
                found.append(("flop", inst, inverted))
            elif LOCKUP.match(masters.get(inst, "")) and pin == "D":
                found.append(("lockup", inst, inverted))
            else:
                after, flip = onward(inst, pin)
                if after is not None and after not in seen:
                    seen.add(after)
                    found.extend(following(after, seen, inverted ^ flip))
        return found

    lengths = {}
    chained = set()
    for chain, (port_in, port_out) in enumerate(targets["chains"]):
        net = design.net_of.get(("PIN", port_in))
        if net is None:
            check.fail(f"chains: {port_in} has no net")
            continue
        length, last, ended, inversions = 0, None, None, 0
        while ended is None:
            steps = following(net, {net})
            if len(steps) != 1:
                check.fail(f"chains: chain {chain} forks or stops after {length} flops ({steps[:3]})")
                break
            kind, name, inverted = steps[0]
            inversions += inverted
            if kind == "port":
                ended = name
            elif kind == "lockup":
                net = design.net_of.get((name, "Q"))
            else:
                if name in chained:
                    check.fail(f"chains: {name} is on two chains or on a loop")
                    break
                chained.add(name)
                length += 1
                last = name
                net = design.net_of.get((name, "QN"))
            if net is None and ended is None:
                check.fail(f"chains: chain {chain} stops at {name}")
                break
        if ended is not None:
            if ended != port_out:
                check.fail(f"chains: chain {chain} from {port_in} ends at {ended}")
            if last and SYNCHRONIZER_FIRST.search(last):
                check.fail(f"chains: chain {chain} ends on a synchronizer's first stage, {last}")
            lengths[chain] = length
            if inversions:
                check.note(f"chains: chain {chain} inverts {inversions} times between flops")
    if lengths:
        check.note("chains: lengths " + " ".join(f"{c}:{n}" for c, n in sorted(lengths.items())))
        if max(lengths.values()) - min(lengths.values()) > 1:
            check.fail(f"chains: lengths {sorted(lengths.values())} differ by more than one flop")
    loose = flops - chained
    if loose:
        check.fail(f"chains: {len(loose)} scan flops on no chain, such as {sorted(loose)[:3]}")

    # Every scan enable pin hangs on scan_en, through buffers and pairs of inverters
    enabled, inverted = set(), set()
    start = design.net_of.get(("PIN", SCAN_ENABLE))
    todo = [(start, 0)] if start else []
    seen = {start}
    while todo:
        net, parity = todo.pop()
        for inst, pin in design.nets[net]:
            if inst in flops and pin == "SE":
                (inverted if parity else enabled).add(inst)
                continue
            after, flip = onward(inst, pin)
            if after is not None and after not in seen:
                seen.add(after)
                todo.append((after, parity ^ flip))
    if inverted:
        check.fail(f"chains: {len(inverted)} scan flops get {SCAN_ENABLE} inverted, such as {sorted(inverted)[:3]}")
    if flops - enabled - inverted:
        check.fail(f"chains: {len(flops - enabled - inverted)} scan flops whose SE is not on {SCAN_ENABLE}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--settings", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--routed", action="store_true",
                        help="a routed level: the tree and repair have added cells since placement, so the "
                             "utilization, whose target is the placed one, is only reported")
    parser.add_argument("--expect", action="append", default=[],
                        help="for a bad case: a failure that must be reported; the run then passes only if each is")
    args = parser.parse_args()

    lef = Lef(args.lef)
    design = Def(args.def_file)
    settings = read_settings(args.settings)
    check = Check()
    if design.name not in TARGETS:
        sys.exit(f"floorplan check: no targets for the design {design.name}")
    targets = TARGETS[design.name]

    check_settings(check, settings, targets)
    check_outline(check, design, settings)
    check_utilization(check, design, lef, settings, not args.routed, targets["utilization"])
    check_macros(check, design, lef, settings, targets)
    check_pins(check, design, targets)
    check_chains(check, design, targets)
    top = LAYER_ORDER.index(targets["top_layer"])
    above = {layer for layer in design.routed_layers if LAYER_ORDER.index(layer) > top}
    if above:
        check.fail(f"routing: signal wires on {sorted(above)}, above {targets['top_layer']}")

    for line in check.notes:
        print(line)
    for line in check.failures:
        print("FAIL " + line)
    print(f"floorplan check: {'FAIL' if check.failures else 'PASS'} ({len(check.failures)} failures)")
    if args.expect:
        unseen = [text for text in args.expect if not any(text in line for line in check.failures)]
        for text in unseen:
            print(f"bad case: expected a failure with '{text}', none was reported")
        print(f"bad case: {'caught' if not unseen else 'MISSED'}")
        sys.exit(1 if unseen else 0)
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
