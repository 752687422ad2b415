#!/usr/bin/env python3
"""Lists every sequential cell of a final netlist that is not a scan flop in one of its level's chains."""

# For the plan's section "Release 1.3: revision A of the 1.2 GHz grade, with spare cells and a
# metal-only reset fix" (spare flops are in no chain, and A1's synchronizer flops are untested
# logic) and finding S7 of the design review's section "Release 1.3 revision A review".

import argparse
import gzip
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
SPARE_FLOP_ROLES = ("dff", "asr0", "asr1", "asr2")

# chain 0 scan_in[32] scan_out[32] flops 1779 lockups 0 first NAME last NAME
CHAIN_LINE = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) lockups (\d+) first (\S+) last (\S+)")

# spare spare_0_asr2 (DFFASRHQNx1_ASAP7_75t_SL, group 0 at 265.7 173.9, 14.5 um away): reset register
ECO_SPARE = re.compile(r"spare (\S+) \(([^()]*)\): (.+)")
ECO_COUNT = re.compile(r"spares used: (\d+)")

SPARE_REASON = "not in a chain by design; output open, no function"
UNTESTED_REASON = ("scan_mode selects A0's synchronizer and holds the clamp enables and n_pwr_req high, "
                   "and this flop has no scan twin")
UNSCANNED_REASON = "asynchronous set and clear, left out of the chains by the flow"
MEMORY_REASON = "not scanned; covered by the March C- BIST"
BLOCK_REASON = "hardened block; its flops are checked at its own level, its chains pass its scan ports"

LIBERTY_ITEM = re.compile(
    r"^[ \t]*(cell|pin|bus|ff|ff_bank|latch|latch_bank|memory|direction|function|clock_gating_integrated_cell)"
    r"[ \t]*(?:\(([^)]*)\)|:[ \t]*\"?([^\";]*)\"?[ \t]*;)", re.M)

VERILOG_TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
                           r"|([()\[\]{},;.:=#]))", re.S)


class InputError(Exception):
    pass


def open_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        return opener(path, "rt", encoding="utf-8")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror or error}")


# Liberty: sequential kind of each cell, its pins' directions and output functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.functions = {}
        self.truth = False

    def direction(self, pin):
        base = pin.split("[")[0]
        return self.directions.get(pin) or self.directions.get(base)

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_scan_flop(self):
        return self.kind == "ff" and self.directions.get("SI") == "input" and self.directions.get("SE") == "input"

    # Truth table of a one-output logic cell: its inputs, the table as a bit mask over every input
    # combination, each input's mask and the full mask
    def table(self):
        if self.truth is False:
            self.truth = None
            outputs = self.outputs()
            if not self.kind and len(outputs) == 1 and self.functions.get(outputs[0]):
                inputs = self.inputs()
                rows = 1 << len(inputs)
                full = (1 << rows) - 1
                masks = {pin: sum(1 << row for row in range(rows) if (row >> index) & 1)
                         for index, pin in enumerate(inputs)}
                tree = parse_function(self.functions[outputs[0]], self.name)
                self.truth = (evaluate(tree, masks, full, self.name), masks, full)
        return self.truth


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*&+|^'])")


def parse_function(text, cell):
    """A Liberty function as nested tuples: ("not", x), ("and", x, y), ("or", ...), ("xor", ...), names and 0 or 1."""
    words = []
    position = 0
    while position < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{cell}: function {text!r} not read")
        words.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return words[index] if index < len(words) else None

    def factor():
        nonlocal index
        word = peek()
        if word is None:
            raise InputError(f"{cell}: function {text!r} ends early")
        index += 1
        if word == "!":
            term = ("not", factor())
        elif word == "(":
            term = either()
            if peek() != ")":
                raise InputError(f"{cell}: function {text!r} lacks a ')'")
            index += 1
        elif word in ("0", "1"):
            term = int(word)
        elif re.fullmatch(r"[A-Za-z_]\w*", word):
            term = word
        else:
            raise InputError(f"{cell}: function {text!r}: unexpected {word!r}")
        while peek() == "'":
            index += 1
            term = ("not", term)
        return term

    def both():
        nonlocal index
        term = factor()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                index += 1
            term = ("and", term, factor())
        return term

    def one_of():
        nonlocal index
        term = both()
        while peek() == "^":
            index += 1
            term = ("xor", term, both())
        return term

    def either():
        nonlocal index
        term = one_of()
        while peek() in ("+", "|"):
            index += 1
            term = ("or", term, one_of())
        return term

    tree = either()
    if index != len(words):
        raise InputError(f"{cell}: function {text!r} not read to its end")
    return tree


def evaluate(tree, masks, full, cell):
    if isinstance(tree, int):
        return full if tree else 0
    if isinstance(tree, str):
        if tree not in masks:
            raise InputError(f"{cell}: function names {tree}, which is no input")
        return masks[tree]
    if tree[0] == "not":
        return full ^ evaluate(tree[1], masks, full, cell)
    left, right = evaluate(tree[1], masks, full, cell), evaluate(tree[2], masks, full, cell)
    if tree[0] == "and":
        return left & right
    if tree[0] == "or":
        return left | right
    return left ^ right


def rows_where(cell, known):
    """The table's rows in which the known inputs have their values."""
    _, masks, full = cell.table()
    rows = full
    for pin, value in known.items():
        rows &= masks[pin] if value else full ^ masks[pin]
    return rows


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            try:
                text = stream.read()
            except (OSError, EOFError, UnicodeDecodeError) as error:
                raise InputError(f"{path}: {error}")
        cell = None
        pin = None
        found = 0
        for match in LIBERTY_ITEM.finditer(text):
            key = match.group(1)
            if key == "cell":
                name = match.group(2).strip().strip('"')
                cell = cells.setdefault(name, Cell(name))
                pin = None
                found += 1
            elif cell is None:
                continue
            elif key in ("pin", "bus"):
                pin = match.group(2).strip().strip('"')
            elif key in ("direction", "function") and pin is not None:
                value = (match.group(3) or "").strip()
                if key == "direction":
                    cell.directions[pin] = value
                else:
                    cell.functions[pin] = value
            elif key in ("ff", "ff_bank"):
                cell.kind = "ff"
            elif key in ("latch", "latch_bank") and cell.kind != "clock_gate":
                cell.kind = "latch"
            elif key == "memory":
                cell.kind = "memory"
            elif key == "clock_gating_integrated_cell":
                cell.kind = "clock_gate"
        if not found:
            raise InputError(f"{path}: no cell found")
    return cells


# Netlist: one flat module, its ports, instances and the nets between them

class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.driver = {}


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: unparsed text: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1):
            continue
        token = match.group(2) or match.group(3) or match.group(4) or match.group(5)
        result.append(token)
    return result


def read_netlist(path):
    with open_text(path) as stream:
        text = stream.read()
    words = tokens(text, path)
    netlist = Netlist()
    widths = {}
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(words) or words[position] != value:
            found = words[position] if position < len(words) else "end of file"
            raise InputError(f"{path}: expected {value!r}, found {found!r}")
        position += 1

    def take():
        nonlocal position
        if position >= len(words):
            raise InputError(f"{path}: unexpected end of file")
        position += 1
        return words[position - 1]

    def name_of(word):
        return word[1:] if word.startswith("\\") else word

    def range_of():
        if words[position] != "[":
            return None
        expect("[")
        high = int(take())
        expect(":")
        low = int(take())
        expect("]")
        return high, low

    def bits(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    # One connection, as a list of net bits, most significant first
    def expression():
        nonlocal position
        word = take()
        if word == "{":
            items = []
            while True:
                items += expression()
                word = take()
                if word == "}":
                    return items
                if word != ",":
                    raise InputError(f"{path}: expected ',' or '}}' in a concatenation, found {word!r}")
        if re.fullmatch(r"\d+'[bB][01]+", word):
            return [f"1'b{bit}" for bit in word.split("'")[1][1:]]
        if re.fullmatch(r"\d+'.*|\d+", word):
            raise InputError(f"{path}: constant {word} not read (binary constants only)")
        if word.startswith("\\"):
            net = word
        elif re.fullmatch(r"[A-Za-z_][\w$]*", word):
            net = word
        else:
            raise InputError(f"{path}: unexpected {word!r} in a connection")
        if position < len(words) and words[position] == "[":
            expect("[")
            high = int(take())
            if words[position] == ":":
                expect(":")
                low = int(take())
                expect("]")
                return [f"{net}[{bit}]" for bit in bits(high, low)]
            expect("]")
            return [f"{net}[{high}]"]
        if net in widths:
            return [f"{net}[{bit}]" for bit in bits(*widths[net])]
        return [net]

    expect("module")
    netlist.module = name_of(take())
    while words[position] != ";":
        position += 1
    expect(";")
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            declared = range_of()
            while True:
                name = take()
                if declared:
                    widths[name] = declared
                if word != "wire":
                    for bit in ([f"{name}[{index}]" for index in bits(*declared)] if declared else [name]):
                        netlist.ports[bit] = word
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    raise InputError(f"{path}: expected ',' or ';' after {name}, found {separator!r}")
            continue
        if word == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise InputError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.instances[f"assign {target}"] = ("assign", {"Y": target, "A": source})
            continue

        # An instance: MASTER NAME ( .PIN(EXPRESSION), ... );
        master = word
        if words[position] == "#":
            raise InputError(f"{path}: parameters of {master} not read")
        instance = name_of(take())
        expect("(")
        pins = {}
        while words[position] != ")":
            expect(".")
            pin = take()
            expect("(")
            connected = [] if words[position] == ")" else expression()
            expect(")")
            if len(connected) == 1:
                pins[pin] = connected[0]
            else:
                for offset, net in enumerate(connected):
                    pins[f"{pin}[{len(connected) - 1 - offset}]"] = net
            if words[position] == ",":
                position += 1
        expect(")")
        expect(";")
        if instance in netlist.instances:
            raise InputError(f"{path}: instance {instance} twice")
        netlist.instances[instance] = (master, pins)
    return netlist


def connect(netlist, cells):
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = ("port", port)
        elif direction == "output":
            netlist.loads[port].append(("port", port))
    assign = Cell("assign")
    assign.directions = {"A": "input", "Y": "output"}
    assign.functions = {"Y": "A"}
    cells["assign"] = assign
    unknown = []
    for instance, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            unknown.append(master)
            continue
        for pin, net in pins.items():
            if net.startswith("1'b"):
                continue
            direction = cell.direction(pin)
            if direction == "input":
                netlist.loads[net].append((instance, pin))
            elif direction == "output":
                if net in netlist.driver:
                    raise InputError(f"net {net} has two drivers: {netlist.driver[net]} and {instance}/{pin}")
                netlist.driver[net] = (instance, pin)
            else:
                raise InputError(f"{instance} ({master}): pin {pin} has no direction in the Liberty")
    return sorted(set(unknown))


# Constants: tie cells, and the ports that a test mode holds

def value_of(net, constants):
    if net.startswith("1'b"):
        return int(net[-1])
    return constants.get(net)


def propagate_constants(netlist, cells, held):
    constants = {}
    queue = []
    for port, value in held.items():
        if netlist.ports.get(port) != "input":
            raise InputError(f"no input port {port} to hold at {value}")
        constants[port] = value
        queue.append(port)
    for instance, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.table() is not None and not cell.inputs():
            net = pins.get(cell.outputs()[0])
            if net:
                constants[net] = cell.table()[0] & 1
                queue.append(net)
    while queue:
        net = queue.pop()
        for instance, _ in netlist.loads.get(net, []):
            if instance == "port":
                continue
            master, pins = netlist.instances[instance]
            cell = cells[master]
            output = pins.get(cell.outputs()[0]) if cell.table() is not None else None
            if not output or output in constants:
                continue
            known = {pin: value_of(pins[pin], constants) for pin in cell.inputs() if pin in pins}
            rows = rows_where(cell, {pin: value for pin, value in known.items() if value is not None})
            truth = cell.table()[0]
            if truth & rows in (0, rows):
                constants[output] = 1 if truth & rows else 0
                queue.append(output)
    return constants


def pass_through(netlist, cells, instance, pin, constants):
    """'buffer' or 'inverter' when a logic cell passes PIN to its output whatever its other free inputs are."""
    master, pins = netlist.instances[instance]
    cell = cells[master]
    if cell.table() is None or not pins.get(cell.outputs()[0]):
        return None
    known = {}
    for other in cell.inputs():
        value = value_of(pins[other], constants) if other in pins and other != pin else None
        if value is not None:
            known[other] = value
    truth, masks, _ = cell.table()
    rows = rows_where(cell, known)
    low, high = rows & ~masks[pin], rows & masks[pin]
    if truth & low == 0 and truth & high == high:
        return "buffer"
    if truth & low == low and truth & high == 0:
        return "inverter"
    return None


# Chains

def read_chains(path):
    chains = []
    with open_text(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = CHAIN_LINE.fullmatch(line.strip())
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            port = int(match.group(2))
            if int(match.group(3)) != port:
                raise InputError(f"{path}:{number}: chain from scan_in[{port}] ends on scan_out[{match.group(3)}]")
            chains.append({"port": port, "flops": int(match.group(4)), "lockups": int(match.group(5)),
                           "first": match.group(6).replace("\\", ""), "last": match.group(7).replace("\\", "")})
    if not chains:
        raise InputError(f"{path}: no chain")
    return chains


def trace_chain(netlist, cells, port, constants):
    """Follows scan_in[PORT] in shift, through every cell that passes it, from element to element to scan_out[PORT]."""
    elements = []
    gates = []
    seen = set()
    net = f"scan_in[{port}]"
    if net not in netlist.ports:
        return elements, gates, f"no port scan_in[{port}]"
    while True:
        reached = []
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in netlist.loads.get(current, []):
                if instance == "port":
                    if pin == f"scan_out[{port}]":
                        reached.append(("end", pin))
                    continue
                master, pins = netlist.instances[instance]
                cell = cells[master]
                if cell.is_scan_flop() and pin == "SI":
                    reached.append(("flop", instance))
                elif cell.kind == "latch" and pin == "D":
                    reached.append(("lockup", instance))
                elif pass_through(netlist, cells, instance, pin, constants):
                    if len(cell.inputs()) > 1:
                        gates.append((instance, master, pin))
                    stack.append(pins[cell.outputs()[0]])
        if len(reached) != 1:
            names = ", ".join(name for _, name in reached) or "no element"
            return elements, gates, f"after {len(elements)} elements net {net} reaches {names}"
        kind, instance = reached[0]
        if kind == "end":
            return elements, gates, None
        if instance in seen:
            return elements, gates, f"{instance} is reached twice"
        seen.add(instance)
        elements.append((kind, instance))
        master, pins = netlist.instances[instance]
        outputs = [pins[pin] for pin in cells[master].outputs() if pins.get(pin)]
        if len(outputs) != 1:
            return elements, gates, f"{instance} has {len(outputs)} connected outputs"
        net = outputs[0]


# Untested logic: what only the flops that the ECO connected drive

def untested_logic(netlist, cells, sources, constants):
    controllable_nets = set()

    # A net is scan-controllable when it is not held by the test mode and its fan-in reaches a port,
    # a scan flop, a block or a memory other than through the untested logic
    def controllable(net, untested):
        if net in controllable_nets:
            return True
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited or current in untested or value_of(current, constants) is not None:
                continue
            visited.add(current)
            driver = netlist.driver.get(current)
            if driver is None:
                continue
            instance, _ = driver
            if instance == "port":
                controllable_nets.add(net)
                return True
            master, pins = netlist.instances[instance]
            cell = cells[master]
            if cell.is_scan_flop() or cell.kind == "memory" or master in BLOCKS:
                controllable_nets.add(net)
                return True
            if cell.kind:
                continue
            stack += [pins[pin] for pin in cell.inputs() if pin in pins]
        return False

    untested = set()
    logic = []
    inputs = []
    queue = []
    for instance in sources:
        master, pins = netlist.instances[instance]
        queue += [pins[pin] for pin in cells[master].outputs() if pins.get(pin)]
    while queue:
        net = queue.pop(0)
        if net in untested:
            continue
        untested.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                inputs.append((f"port {pin}", net, "output port"))
                continue
            master, pins = netlist.instances[instance]
            cell = cells[master]
            if cell.kind or master in BLOCKS or cell.table() is None:
                inputs.append((f"{instance}/{pin}", net, master))
                continue
            others = [pins[other] for other in cell.inputs() if other != pin and other in pins]
            if any(controllable(other, untested) for other in others):
                inputs.append((f"{instance}/{pin}", net, master))
                continue
            if instance not in [name for name, _ in logic]:
                logic.append((instance, master))
            output = pins.get(cell.outputs()[0])
            if output:
                queue.append(output)
    return logic, inputs


def read_eco_report(path):
    spares = {}
    count = None
    with open_text(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("spare "):
                match = ECO_SPARE.fullmatch(line)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed line: {line}")
                spares[match.group(1)] = match.group(3)
            elif line.startswith("spares used"):
                match = ECO_COUNT.fullmatch(line)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed line: {line}")
                count = int(match.group(1))
    if count is None:
        raise InputError(f"{path}: no line 'spares used: N'")
    if count != len(spares):
        raise InputError(f"{path}: {len(spares)} spare lines, but 'spares used: {count}'")
    return spares


def enable_source(netlist, cells, net, constants):
    """The port or cell that drives a net through cells that pass it, and whether it arrives inverted."""
    inverted = False
    for _ in range(1000):
        if not net:
            return "nothing"
        if value_of(net, constants) is not None:
            return f"constant {value_of(net, constants)}"
        driver = netlist.driver.get(net)
        if driver is None:
            return f"undriven net {net}"
        instance, pin = driver
        if instance == "port":
            return f"port {pin}" + (" inverted" if inverted else "")
        master, pins = netlist.instances[instance]
        cell = cells[master]
        passing = [(other, pass_through(netlist, cells, instance, other, constants)) for other in cell.inputs()]
        passing = [(other, kind) for other, kind in passing if kind]
        if cell.table() is None or len(passing) != 1:
            return f"{instance} ({master})"
        inverted ^= passing[0][1] == "inverter"
        net = pins.get(passing[0][0])
    return f"a loop at {net}"


BLOCKS = set()


def held_ports(settings):
    held = {}
    for setting in settings:
        match = re.fullmatch(r"(\w+(?:\[\d+\])?)=([01])", setting)
        if not match:
            raise InputError(f"--hold {setting}: PORT=0 or PORT=1 expected")
        held[match.group(1)] = int(match.group(2))
    return held


def check(args):
    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist)
    BLOCKS.update(args.block)
    failures = []
    lines = [f"scan coverage of {netlist.module} ({args.netlist})"]

    unknown = connect(netlist, cells)
    if unknown:
        raise InputError(f"masters not in the Liberty: {', '.join(unknown)}")
    test = held_ports(args.hold)
    shift = {**test, **held_ports(args.shift)}
    test_constants = propagate_constants(netlist, cells, test)
    shift_constants = propagate_constants(netlist, cells, shift)
    lines.append(f"held in test: {', '.join(f'{port}={value}' for port, value in test.items()) or 'none'}; "
                 f"in shift also: {', '.join(args.shift) or 'none'}")

    # Chains, traced in the netlist in shift and held to the report
    chains = read_chains(args.chains)
    in_chain = {}
    for chain in chains:
        elements, gates, fault = trace_chain(netlist, cells, chain["port"], shift_constants)
        flops = [name for kind, name in elements if kind == "flop"]
        lockups = [name for kind, name in elements if kind == "lockup"]
        lines.append(f"chain scan_in[{chain['port']}]: {len(flops)} flops, {len(lockups)} lockup latches traced; "
                     f"report {chain['flops']} and {chain['lockups']}")
        for instance, master, pin in gates:
            lines.append(f"chain scan_in[{chain['port']}] passes {instance}/{pin} ({master}), "
                         f"a gate that the held ports open")
        if fault:
            failures.append(f"chain scan_in[{chain['port']}]: {fault}")
        elif (len(flops), len(lockups)) != (chain["flops"], chain["lockups"]):
            failures.append(f"chain scan_in[{chain['port']}]: traced {len(flops)} flops and {len(lockups)} lockups, "
                            f"the report {chain['flops']} and {chain['lockups']}")
        elif flops[0] != chain["first"] or flops[-1] != chain["last"]:
            failures.append(f"chain scan_in[{chain['port']}]: traced from {flops[0]} to {flops[-1]}, "
                            f"the report from {chain['first']} to {chain['last']}")
        for _, name in elements:
            in_chain[name] = chain["port"]

    eco = read_eco_report(args.eco_report) if args.eco_report else {}

    # Every sequential cell by class
    classes = defaultdict(list)
    untested_flops = []
    for instance, (master, pins) in sorted(netlist.instances.items()):
        cell = cells[master]
        if master in BLOCKS:
            classes["block"].append((instance, master, BLOCK_REASON))
            continue
        if not cell.kind:
            continue
        if instance in in_chain:
            classes["chain"].append((instance, master, f"scan_in[{in_chain[instance]}]"))
            if instance in args.unscanned:
                failures.append(f"{instance}, named as left out of the chains, is in chain scan_in[{in_chain[instance]}]")
            continue
        spare = SPARE_NAME.fullmatch(instance)
        spare_flop = spare and spare.group(2) in SPARE_FLOP_ROLES and cell.kind == "ff"
        driving = [pins[pin] for pin in cell.outputs() if pins.get(pin) and netlist.loads.get(pins[pin])]
        if cell.kind == "memory":
            classes["memory"].append((instance, master, MEMORY_REASON))
        elif cell.kind == "clock_gate":
            source = enable_source(netlist, cells, pins.get("SE"), {})
            classes["clock gate"].append((instance, master, f"test enable from {source}"))
            if source not in [f"port {port}" for port in args.test_enable]:
                failures.append(f"clock gate {instance}: test enable from {source}, "
                                f"not from port {' or '.join(args.test_enable)}")
        elif spare_flop and not driving:
            classes["spare"].append((instance, master, SPARE_REASON))
        elif instance in args.unscanned and cell.kind == "ff":
            classes["untested"].append((instance, master, f"{UNSCANNED_REASON}; {UNTESTED_REASON}"))
            untested_flops.append(instance)
        elif spare_flop and instance in eco:
            classes["untested"].append((instance, master, f"{eco[instance]}; {UNTESTED_REASON}"))
            untested_flops.append(instance)
        elif spare_flop:
            classes["other"].append((instance, master, "spare flop that drives logic, named by no ECO report"))
        elif cell.is_scan_flop():
            classes["other"].append((instance, master, "scan flop in no chain"))
        else:
            classes["other"].append((instance, master, f"{cell.kind} that is not a scan flop in a chain"))

    # The ECO report's flops must be the connected ones
    for name, purpose in sorted(eco.items()):
        if name not in netlist.instances:
            failures.append(f"ECO report names {name}, which the netlist lacks")
            continue
        spare = SPARE_NAME.fullmatch(name)
        if spare and spare.group(2) in SPARE_FLOP_ROLES and name not in untested_flops:
            failures.append(f"ECO report names {name} ({purpose}), whose output is open")

    for name in args.unscanned:
        if name not in netlist.instances:
            failures.append(f"{name}, named as left out of the chains, is not in the netlist")

    logic, inputs = untested_logic(netlist, cells, untested_flops, test_constants)

    for label in ("spare", "untested", "clock gate", "memory", "block", "other"):
        for instance, master, reason in classes[label]:
            lines.append(f"{label}: {instance} ({master}): {reason}")
    for instance, master in logic:
        lines.append(f"untested logic: {instance} ({master}): driven only by the untested flops")
    for pin, net, master in inputs:
        lines.append(f"untested input: {pin} ({master}) on {net}: driven only by the untested flops")
    for instance, master, reason in classes["other"]:
        failures.append(f"{instance} ({master}): {reason}")
    if args.untested is not None and len(classes["untested"]) != args.untested:
        failures.append(f"{len(classes['untested'])} untested flops, {args.untested} expected")

    scan_flops = sum(1 for master, _ in netlist.instances.values() if cells[master].is_scan_flop())
    chained = sum(1 for name in in_chain if cells[netlist.instances[name][0]].is_scan_flop())
    lines.append(f"scan flops: {scan_flops}, {chained} of them in the {len(chains)} chains")
    lines.append(f"not in a chain: {len(classes['spare'])} spare flops, {len(classes['untested'])} untested flops "
                 f"with {len(logic)} untested cells and {len(inputs)} untested inputs, "
                 f"{len(classes['clock gate'])} clock gates, {len(classes['memory'])} memories, "
                 f"{len(classes['block'])} blocks, {len(classes['other'])} other")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching's chain report of the level")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every master")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--eco-report", help="report of a metal-only ECO, with its 'spare NAME (...): purpose' lines")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="flop that the flow leaves out of the chains, untested with what only it drives")
    parser.add_argument("--untested", type=int, help="number of untested flops expected")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through scan test")
    parser.add_argument("--shift", action="append", default=[], help="PORT=VALUE held in shift")
    parser.add_argument("--test-enable", action="append", default=None,
                        help="port that may drive a clock gate's test enable (scan_en and scan_mode by default)")
    parser.add_argument("--report", help="file for the listing")
    parser.add_argument("--expect", action="append", default=[],
                        help="a bad case: the check must fail with a failure holding this text")
    args = parser.parse_args()
    args.test_enable = args.test_enable or ["scan_en", "scan_mode"]

    try:
        lines, failures = check(args)
    except InputError as error:
        lines, failures = [], [str(error)]
    verdict = [f"scan coverage: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)"]
    status = 1 if failures else 0
    if args.expect:
        missing = [text for text in args.expect if not any(text in failure for failure in failures)]
        verdict += [f"bad case: no failure holds {text!r}" for text in missing]
        status = 1 if missing or not failures else 0
        verdict.append(f"bad case: {'caught' if status == 0 else 'missed'}")
    failed = [f"FAIL {failure}" for failure in failures]
    if args.report:
        with open(args.report, "w", encoding="utf-8") as output:
            output.write("\n".join(lines + failed + verdict) + "\n")

    # The listing of spares, clock gates, blocks and memories stays in the report
    shown = [line for line in lines if not line.startswith(("spare:", "clock gate:", "block:", "memory:", "other:"))]
    if len(failed) > 40:
        failed = failed[:40] + [f"... {len(failed) - 40} more failures" + (f" in {args.report}" if args.report else "")]
    print("\n".join(shown + failed + verdict))
    return status


if __name__ == "__main__":
    sys.exit(main())
