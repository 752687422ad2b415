#!/usr/bin/env python3
"""Checks the power intent against the final top netlist and its DEF."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

# Cell kinds by library cell name. The kit has no isolation cells, so a clamp is a plain gate, and
# the flow may only add buffers and inverters on the way.
CELL_KINDS = [
    ("and2", re.compile(r"^AND2x")),
    ("or2", re.compile(r"^OR2x")),
    ("buffer", re.compile(r"^(BUFx|HB\dx)")),
    ("inverter", re.compile(r"^INVx")),
]

# Registers and latches, where the trace of an enable's logic stops
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")

# Clamp gate for each pair of isolation sense and clamp value
CLAMP_GATES = {("low", "0"): "and2", ("high", "1"): "or2"}

# UPF commands that the check reads; the rest are parsed and listed as unchecked
CHECKED_COMMANDS = {
    "create_supply_port", "create_supply_net", "connect_supply_net", "create_supply_set",
    "create_power_domain", "associate_supply_set", "set_isolation",
}


class InputError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def cell_kind(cell):
    for kind, pattern in CELL_KINDS:
        if pattern.match(cell):
            return kind
    return None


# UPF as Tcl words

def tcl_commands(text):
    """Splits Tcl text into commands of words, with braces, quotes and continued lines."""
    commands = []
    words = []
    index = 0
    length = len(text)
    at_start = True
    while index < length:
        char = text[index]
        if char == "\\" and index + 1 < length and text[index + 1] == "\n":
            index += 2
            continue
        if char in " \t\r":
            index += 1
            continue
        if char in "\n;":
            if words:
                commands.append(words)
                words = []
            at_start = True
            index += 1
            continue
        if char == "#" and at_start and not words:
            while index < length and text[index] != "\n":
                index += 1
            continue
        at_start = False
        if char == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < length and depth:
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise InputError("unbalanced braces in the UPF")
            words.append(text[start:index - 1])
            continue
        if char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise InputError("unbalanced quotes in the UPF")
            words.append(text[index + 1:end])
            index = end + 1
            continue
        start = index
        while index < length and text[index] not in " \t\r\n;":
            if text[index] == "\\" and index + 1 < length and text[index + 1] == "\n":
                break
            index += 1
        words.append(text[start:index])
    if words:
        commands.append(words)
    return commands


# UPF options that take no value
FLAGS = {"-update", "-no_isolation", "-force_isolation", "-include_scope", "-reuse"}


def options(words):
    """Options of one command: -name value pairs, repeated names gathered in lists."""
    found = defaultdict(list)
    plain = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in FLAGS:
            found[word[1:]].append("")
            index += 1
        elif word.startswith("-") and index + 1 < len(words):
            found[word[1:]].append(words[index + 1])
            index += 2
        else:
            plain.append(word)
            index += 1
    return plain, found


def read_upf(path):
    with open(path) as handle:
        commands = tcl_commands(handle.read())
    upf = {
        "supply_ports": [], "supply_nets": [], "connections": [], "supply_sets": {},
        "domains": {}, "primary": {}, "isolation": [], "unchecked": defaultdict(int),
    }
    for words in commands:
        name = words[0]
        plain, opts = options(words)
        if name not in CHECKED_COMMANDS:
            upf["unchecked"][name] += 1
            continue
        if name == "create_supply_port":
            upf["supply_ports"].append(plain[0])
        elif name == "create_supply_net":
            upf["supply_nets"].append(plain[0])
        elif name == "connect_supply_net":
            for port in opts.get("ports", []):
                upf["connections"].extend((plain[0], item) for item in port.split())
        elif name == "create_supply_set":
            functions = {}
            for item in opts.get("function", []):
                role, net = item.split()
                functions[role] = net
            upf["supply_sets"][plain[0]] = functions
        elif name == "create_power_domain":
            upf["domains"][plain[0]] = " ".join(opts.get("elements", [])).split()
        elif name == "associate_supply_set":
            handle = opts["handle"][0]
            domain, _, role = handle.partition(".")
            if role != "primary":
                raise InputError(f"associate_supply_set {plain[0]}: handle {handle} is not a primary")
            upf["primary"][domain] = plain[0]
        elif name == "set_isolation":
            upf["isolation"].append({
                "name": plain[0],
                "domain": opts.get("domain", [""])[0],
                "elements": " ".join(opts.get("elements", [])).split(),
                "applies_to": opts.get("applies_to", ["both"])[0],
                "location": opts.get("location", ["self"])[0],
                "clamp": opts.get("clamp_value", [""])[0],
                "signal": opts.get("isolation_signal", [""])[0],
                "sense": opts.get("isolation_sense", ["high"])[0],
                "supply": opts.get("isolation_supply", [""])[0],
            })
    return upf


# LEF: sizes, pin directions and supply pins

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]
                if key == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}, "power": [], "ground": []}
                    macros[fields[1]] = macro
                elif macro is None:
                    continue
                elif key == "SIZE":
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif key == "PIN":
                    pin = fields[1]
                    macro["pins"][pin] = "INPUT"
                elif key == "DIRECTION" and pin:
                    macro["pins"][pin] = fields[1].rstrip(";")
                elif key == "USE" and pin:
                    use = fields[1].rstrip(";")
                    if use == "POWER":
                        macro["power"].append(pin)
                    elif use == "GROUND":
                        macro["ground"].append(pin)
                elif key == "END" and len(fields) > 1:
                    if pin and fields[1] == pin:
                        pin = None
    for macro in macros.values():
        for pin in macro["power"] + macro["ground"]:
            macro["pins"].pop(pin, None)
    return macros


def bus_widths(macro):
    widths = {}
    for pin in macro["pins"]:
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    return widths


# Flat structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


def read_netlist(path, top):
    with open_text(path) as handle:
        stream = list(tokens(handle.read()))
    modules = []
    ports = {}
    instances = {}
    aliases = []
    index = 0
    current = None
    while index < len(stream):
        token = stream[index]
        if token == "module":
            current = stream[index + 1]
            modules.append(current)
            while stream[index] != ";":
                index += 1
            index += 1
            continue
        if token == "endmodule":
            current = None
            index += 1
            continue
        if current != top:
            index += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            index += 1
            low = high = None
            if stream[index] == "[":
                high = int(stream[index + 1])
                low = int(stream[index + 3])
                index += 5
            while stream[index] != ";":
                name = stream[index]
                if name != ",":
                    if token != "wire":
                        if high is None:
                            ports[name] = token
                        else:
                            for bit in range(min(low, high), max(low, high) + 1):
                                ports[f"{name}[{bit}]"] = token
                index += 1
            index += 1
            continue
        if token == "assign":
            end = stream.index(";", index)
            left, right = stream[index + 1], stream[index + 3]
            if end != index + 4:
                raise InputError(f"{path}: assign of more than one bit near {left}")
            aliases.append((left, right))
            index = end + 1
            continue
        cell, name = token, stream[index + 1]
        index += 2
        if stream[index] != "(":
            raise InputError(f"{path}: cannot read the instance near {cell} {name}")
        index += 1
        pins = {}
        while stream[index] != ")":
            if stream[index] == ",":
                index += 1
                continue
            if stream[index] != ".":
                raise InputError(f"{path}: only connections by name are read, near {name}")
            pin = stream[index + 1]
            index += 3
            nets = []
            depth = 0
            while True:
                item = stream[index]
                index += 1
                if item == "{":
                    depth += 1
                elif item == "}":
                    depth -= 1
                elif item == ")" and depth == 0:
                    break
                elif item != ",":
                    nets.append(item)
            pins[pin] = nets
        index += 1
        if stream[index] != ";":
            raise InputError(f"{path}: missing ';' after instance {name}")
        index += 1
        instances[name] = (cell, pins)
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    return modules, ports, instances, aliases


class Netlist:
    """Pin-level connectivity of one flat module."""

    def __init__(self, path, top, macros):
        modules, self.ports, raw, aliases = read_netlist(path, top)
        self.others = [name for name in modules if name != top]
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pin_nets = {}
        self.unknown_cells = set()
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[find(left)] = find(right)

        for name, direction in self.ports.items():
            net = find(name)
            if direction == "input":
                self.drivers[net] = ("", name)
            else:
                self.loads[net].append(("", name))

        for name, (cell, pins) in raw.items():
            self.cells[name] = cell
            macro = macros.get(cell)
            if macro is None:
                self.unknown_cells.add(cell)
                continue
            widths = bus_widths(macro)
            for pin, nets in pins.items():
                if pin in widths and (len(nets) > 1 or pin not in macro["pins"]):
                    width = widths[pin]
                    if len(nets) != width:
                        raise InputError(f"{name}.{pin}: {len(nets)} nets for {width} bits")
                    bits = [(f"{pin}[{width - 1 - offset}]", net) for offset, net in enumerate(nets)]
                else:
                    bits = [(pin, nets[0])] if nets else []
                for bit, net in bits:
                    if re.match(r"^\d+'", net):
                        continue
                    net = find(net)
                    self.pin_nets[(name, bit)] = net
                    if macro["pins"].get(bit) == "OUTPUT":
                        self.drivers[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))

        self.outputs = {driver for driver in self.drivers.values() if driver[0]}
        self.by_instance = defaultdict(list)
        for (name, pin), net in self.pin_nets.items():
            self.by_instance[name].append((pin, net))

    def net_names(self):
        return set(self.drivers) | set(self.loads)

    def input_pins(self, name):
        return [(pin, net) for pin, net in self.by_instance.get(name, []) if (name, pin) not in self.outputs]

    def output_net(self, name):
        for pin, net in self.by_instance.get(name, []):
            if (name, pin) in self.outputs:
                return net
        return None


# DEF: rows, placement and supply connections

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    layout = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "special": defaultdict(set)}
    section = None
    with open_text(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        fields = statement.split()
        while len(fields) >= 2 and fields[0] == "END":
            if fields[1] == section:
                section = None
            fields = fields[2:]
        if not fields:
            continue
        key = fields[0]
        if key == "UNITS":
            layout["units"] = float(fields[3])
        elif key == "ROW":
            x, y = int(fields[3]), int(fields[4])
            count, step = int(fields[7]), int(fields[11])
            layout["rows"].append((y, x, x + count * step))
        elif key in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(fields) == 2:
            section = key
        if key != "-" or section is None:
            continue
        name = unescape(fields[1])
        if section == "COMPONENTS":
            cell = fields[2]
            place = None
            for index, word in enumerate(fields):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(fields[index + 2]), int(fields[index + 3]), fields[index + 5])
            layout["components"][name] = (cell, place)
        elif section == "PINS":
            net = fields[fields.index("NET") + 1] if "NET" in fields else name
            special = "SPECIAL" in fields
            use = fields[fields.index("USE") + 1] if "USE" in fields else "SIGNAL"
            layout["pins"][name] = (net, special, use)
        elif section == "SPECIALNETS":
            body = " ".join(fields[2:]).split("+")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                layout["special"][name].add((unescape(inst), pin))
    return layout


def box(layout, macros, name):
    cell, place = layout["components"][name]
    width, height = macros[cell]["size"]
    units = layout["units"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def supply_net_of(layout, name, pin):
    found = [net for net, members in layout["special"].items()
             if (name, pin) in members or ("*", pin) in members]
    return found


# Checks

class Report:
    def __init__(self):
        self.failures = 0

    def line(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures += 1

    def note(self, text):
        print("NOTE " + text)


def check_names(report, upf, netlist, layout):
    instances = netlist.cells
    for domain, elements in upf["domains"].items():
        missing = [element for element in elements if element != "." and element not in instances]
        report.line(not missing, f"domain {domain}: {len(elements)} elements resolve"
                    + (f"; missing {' '.join(missing)}" if missing else ""))
    for domain in upf["domains"]:
        supply = upf["primary"].get(domain)
        report.line(supply in upf["supply_sets"], f"domain {domain}: primary supply set {supply}")
    for name, functions in upf["supply_sets"].items():
        bad = [net for net in functions.values() if net not in upf["supply_nets"]]
        report.line(not bad and "power" in functions and "ground" in functions,
                    f"supply set {name}: power {functions.get('power')} ground {functions.get('ground')}")
    for port in upf["supply_ports"]:
        pin = layout["pins"].get(port)
        ok = pin is not None and pin[1] and pin[2] in ("POWER", "GROUND")
        report.line(ok, f"supply port {port}: " + ("a supply pin of the DEF" if ok else "no supply pin in the DEF"))
    for net in upf["supply_nets"]:
        report.line(net in layout["special"], f"supply net {net}: "
                    + ("a special net of the DEF" if net in layout["special"] else "not in the DEF"))
    for net, port in upf["connections"]:
        pin = layout["pins"].get(port)
        report.line(pin is not None and pin[0] == net, f"supply port {port} on net {net}")
    for strategy in upf["isolation"]:
        signal = strategy["signal"]
        prefix = signal.rpartition("/")[0]
        report.line(signal in netlist.net_names(), f"{strategy['name']}: isolation signal {signal} is a net")
        clamp_cells = [name for name in instances if name.startswith(prefix + "/")] if prefix else []
        report.line(bool(clamp_cells), f"{strategy['name']}: clamp instance {prefix or '(none named)'} "
                    f"has {len(clamp_cells)} cells")


def trace_enable(netlist, net, signal, seen=None):
    """Follows an enable back through buffers and inverters; gives (reached, inversions, cells)."""
    inversions = 0
    cells = []
    while net != signal:
        driver = netlist.drivers.get(net)
        if driver is None or not driver[0]:
            return False, inversions, cells, f"net {net} has no cell driver"
        name = driver[0]
        kind = cell_kind(netlist.cells[name])
        if kind not in ("buffer", "inverter"):
            return False, inversions, cells, f"net {net} is driven by {name} ({netlist.cells[name]})"
        cells.append(name)
        if kind == "inverter":
            inversions += 1
        inputs = netlist.input_pins(name)
        if len(inputs) != 1 or len(cells) > 64:
            return False, inversions, cells, f"cannot follow {name}"
        net = inputs[0][1]
    return True, inversions, cells, ""


def enable_cone(netlist, signal, switched, limit=2000):
    """Logic that makes an isolation signal, back to ports and registers.

    A switched element's output must never reach it, since that output floats while the element
    is off."""
    cells = set()
    ports = set()
    registers = set()
    switched_outputs = []
    pending = [signal]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        name, pin = driver
        if not name:
            ports.add(pin)
            continue
        if name in switched:
            switched_outputs.append(f"{name}/{pin}")
            continue
        if SEQUENTIAL.match(netlist.cells[name]):
            registers.add(name)
            continue
        if name in cells:
            continue
        cells.add(name)
        if len(cells) > limit:
            raise InputError(f"the logic of {signal} has more than {limit} cells")
        pending.extend(other for _, other in netlist.input_pins(name))
    return cells, ports, registers, switched_outputs


def check_isolation(report, upf, netlist, macros):
    always_on = {}
    ring_elements = set()
    isolated = set()
    switched = set()
    for elements in upf["domains"].values():
        if "." not in elements:
            switched.update(elements)
    for strategy in upf["isolation"]:
        label = strategy["name"]
        signal = strategy["signal"]
        prefix = signal.rpartition("/")[0] + "/"
        gate = CLAMP_GATES.get((strategy["sense"], strategy["clamp"]))
        settings_ok = (gate is not None and strategy["applies_to"] == "outputs"
                       and strategy["location"] == "parent" and prefix != "/")
        report.line(settings_ok, f"{label}: sense {strategy['sense']} clamp {strategy['clamp']} "
                    f"applies to {strategy['applies_to']} at {strategy['location']}")
        if not settings_ok:
            continue
        top_domains = [name for name, elements in upf["domains"].items() if "." in elements]
        supply = strategy["supply"] or (upf["primary"].get(top_domains[0]) if top_domains else None)
        report.line(supply in upf["supply_sets"], f"{label}: isolation supply {supply}")
        domain = upf["domains"].get(strategy["domain"], [])
        outside = [element for element in strategy["elements"] if element not in domain]
        report.line(not outside, f"{label}: elements in domain {strategy['domain']}")
        driver = netlist.drivers.get(signal)
        if driver and driver[0]:
            always_on[driver[0]] = supply
        if signal in netlist.net_names():
            cells, ports, registers, switched_outputs = enable_cone(netlist, signal, switched)
            always_on.update(dict.fromkeys(cells, supply))
            report.line(not switched_outputs, f"{label}: {signal} is made by {len(cells)} cells from "
                        f"ports {' '.join(sorted(ports)) or '(none)'} and {len(registers)} registers"
                        + (f"; it reads {' '.join(sorted(switched_outputs)[:10])} of a switched element"
                           if switched_outputs else ""))
        for element in strategy["elements"]:
            isolated.add(element)
            ring_elements.add(element)
            if element not in netlist.cells:
                report.line(False, f"{label}: element {element} is not an instance")
                continue
            macro = macros.get(netlist.cells[element], {"pins": {}})
            outputs = sorted((pin, netlist.pin_nets.get((element, pin)))
                             for pin, direction in macro["pins"].items() if direction == "OUTPUT")
            clamps = set()
            buffers = set()
            wrong = []
            unread = 0
            enable_nets = {}
            for pin, net in outputs:
                pending = [net] if net else []
                loads_seen = 0
                while pending:
                    current = pending.pop()
                    for inst, load_pin in netlist.loads.get(current, []):
                        loads_seen += 1
                        if not inst:
                            wrong.append(f"{element}/{pin} reaches port {load_pin}")
                            continue
                        kind = cell_kind(netlist.cells[inst])
                        if inst.startswith(prefix) and kind == gate:
                            clamps.add(inst)
                            for other_pin, other_net in netlist.input_pins(inst):
                                if other_pin != load_pin:
                                    enable_nets[(inst, other_pin)] = other_net
                        elif kind == "buffer" and inst not in ring_elements:
                            buffers.add(inst)
                            pending.append(netlist.output_net(inst))
                        else:
                            wrong.append(f"{element}/{pin} reaches {inst}/{load_pin} "
                                         f"({netlist.cells[inst]})")
                if not loads_seen:
                    unread += 1
            report.line(not wrong, f"{label}: {len(outputs)} outputs of {element} reach only "
                        f"{len(clamps)} cells of {prefix[:-1]} ({len(buffers)} buffers on the way, "
                        f"{unread} outputs open or unread)")
            for text in wrong[:20]:
                print("     " + text)
            if len(wrong) > 20:
                print(f"     ... and {len(wrong) - 20} more")
            bad_enable = []
            traced = {}
            for (inst, pin), net in sorted(enable_nets.items()):
                if net not in traced:
                    traced[net] = trace_enable(netlist, net, signal)
                reached, inversions, cells, reason = traced[net]
                always_on.update(dict.fromkeys(cells, supply))
                if not reached:
                    bad_enable.append(f"{inst}/{pin}: {reason}")
                elif inversions % 2:
                    bad_enable.append(f"{inst}/{pin}: {signal} arrives inverted")
            report.line(not bad_enable and bool(clamps), f"{label}: the other input of each of the "
                        f"{len(clamps)} clamp cells is {signal} through buffers and inverter pairs")
            for text in bad_enable[:20]:
                print("     " + text)
            always_on.update(dict.fromkeys(clamps, supply))
            always_on.update(dict.fromkeys(buffers, supply))
    loose = sorted(switched - isolated)
    report.line(not loose, f"every element of a switched domain has an isolation strategy"
                + (f"; none for {' '.join(loose)}" if loose else ""))
    return always_on, ring_elements


def check_layout(report, upf, netlist, layout, macros, always_on, ring_elements):
    primary = {domain: upf["supply_sets"].get(upf["primary"].get(domain), {}) for domain in upf["domains"]}
    top_domain = [domain for domain, elements in upf["domains"].items() if "." in elements]
    if len(top_domain) != 1:
        report.line(False, "exactly one domain holds the top ('.')")
        return
    top_supply = primary[top_domain[0]]
    ring_boxes = {}
    for element in sorted(ring_elements):
        if element not in layout["components"] or not layout["components"][element][1]:
            report.line(False, f"{element} is placed in the DEF")
            continue
        ring_boxes[element] = box(layout, macros, element)

    outside_rows = []
    inside_ring = []
    unplaced = []
    wrong_supply = []
    for name, supply_set in sorted(always_on.items()):
        supply = upf["supply_sets"].get(supply_set, {})
        component = layout["components"].get(name)
        if component is None or component[1] is None:
            unplaced.append(name)
            continue
        cell_box = box(layout, macros, name)
        if not any(row[0] == cell_box[1] and row[1] <= cell_box[0] and cell_box[2] <= row[2]
                   for row in layout["rows"]):
            outside_rows.append(name)
        inside_ring.extend(f"{name} in {element}" for element, ring_box in ring_boxes.items()
                           if overlaps(cell_box, ring_box))
        macro = macros[component[0]]
        for role, pins in (("power", macro["power"]), ("ground", macro["ground"])):
            for pin in pins:
                nets = supply_net_of(layout, name, pin)
                if nets != [supply.get(role)]:
                    wrong_supply.append(f"{name}/{pin} on {' '.join(nets) or 'no net'}")
    count = len(always_on)
    report.line(not unplaced, f"{count} clamp, buffer and enable cells are placed"
                + (f"; not {' '.join(unplaced[:10])}" if unplaced else ""))
    report.line(not outside_rows, f"{count} clamp, buffer and enable cells stand in the top's rows"
                + (f"; not {' '.join(outside_rows[:10])}" if outside_rows else ""))
    report.line(not inside_ring, f"{count} clamp, buffer and enable cells lie outside every switched element"
                + (f"; {'; '.join(inside_ring[:10])}" if inside_ring else ""))
    report.line(not wrong_supply, f"{count} clamp, buffer and enable cells have their supply pins on "
                "the nets of their isolation supply"
                + (f"; {'; '.join(wrong_supply[:10])}" if wrong_supply else ""))

    for domain, elements in upf["domains"].items():
        if "." in elements:
            continue
        supply = primary[domain]
        wrong = []
        for element in elements:
            component = layout["components"].get(element)
            if component is None:
                wrong.append(f"{element} not in the DEF")
                continue
            macro = macros[component[0]]
            for role, pins in (("power", macro["power"]), ("ground", macro["ground"])):
                for pin in pins:
                    nets = supply_net_of(layout, element, pin)
                    if nets != [supply.get(role)]:
                        wrong.append(f"{element}/{pin} on {' '.join(nets) or 'no net'}")
        report.line(not wrong, f"domain {domain}: {len(elements)} elements on {supply.get('power')} "
                    f"and {supply.get('ground')}" + (f"; {'; '.join(wrong[:10])}" if wrong else ""))

    ring = set().union(*(set(elements) for elements in upf["domains"].values() if "." not in elements))
    wrong = 0
    example = ""
    checked = 0
    for name, (cell, place) in layout["components"].items():
        if name in ring or cell not in macros:
            continue
        macro = macros[cell]
        for pin in macro["power"]:
            checked += 1
            if supply_net_of(layout, name, pin) != [top_supply.get("power")]:
                wrong += 1
                example = example or f" such as {name}/{pin}"
    report.line(wrong == 0, f"{checked} power pins of the top's own cells are on "
                f"{top_supply.get('power')}" + (f"; {wrong} are not{example}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True, help="final flat netlist of the top")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--top", default="rcm_top")
    args = parser.parse_args()

    try:
        upf = read_upf(args.upf)
        macros = read_lef(args.lef)
        netlist = Netlist(args.netlist, args.top, macros)
        layout = read_def(args.layout)
    except (OSError, InputError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 2

    report = Report()
    report.line(not netlist.unknown_cells, "every cell of the netlist has a LEF view"
                + (f"; not {' '.join(sorted(netlist.unknown_cells)[:10])}" if netlist.unknown_cells else ""))
    empty = [name for name in netlist.others if name not in macros]
    report.line(not empty, f"the netlist is flat" + (f"; it also defines {' '.join(empty[:5])}" if empty else ""))
    check_names(report, upf, netlist, layout)
    always_on, ring_elements = check_isolation(report, upf, netlist, macros)
    check_layout(report, upf, netlist, layout, macros, always_on, ring_elements)

    for command, count in sorted(upf["unchecked"].items()):
        report.note(f"{command} ({count}) parsed, not checked")
    print(f"{'PASS' if report.failures == 0 else 'FAIL'} check_upf: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
