#!/usr/bin/env python3
"""Checks the BIST select value that each slice mode's case analysis fixes on the netlist."""

import argparse
import fnmatch
import gzip
import itertools
import pathlib
import re
import sys

# bist_select that each mode must fix: the slice's logic owns the SRAMs in func and views
EXPECTED = {"func": 0, "views": 0, "mbist": 1}
SELECT_PORT = "bist_sel"
VALUES = {"0": 0, "1": 1, "zero": 0, "one": 1}


class CheckError(Exception):
    pass


# Liberty: pin directions and functions, and the state of each flop

def liberty_lines(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        yield from handle


def read_liberty(paths):
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for path in paths:
        for line in liberty_lines(path):
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and cell is None:
                cell = {"pins": {}, "state": None}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None and pin is None and depth == cell_depth + 1:
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                match = re.match(r"\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
                if match:
                    cell["state"] = {"names": match.groups(), "next": None}
            if cell is not None and cell["state"] is not None and pin is None:
                match = re.match(r'\s*next_state\s*:\s*"([^"]*)"', line)
                if match:
                    cell["state"]["next"] = match.group(1)
            if pin is not None and depth == pin_depth + 1:
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = pin = None
    return cells


def evaluate(expression, values):
    """Value of a Liberty boolean function: ! and ' for not, * & or a space for and, + | for or, ^ for xor."""
    tokens = re.findall(r"[A-Za-z_][\w\[\].]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() | value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def product():
        value = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= factor()
        return value

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            return 1 - factor()
        if token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function: {expression}")
        elif token in ("0", "1"):
            value = int(token)
        elif token is not None and token in values:
            value = values[token]
        else:
            raise CheckError(f"Liberty function {expression!r} names {token!r}, which we can't evaluate")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    value = either()
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty function: {expression}")
    return value


def flop_polarity(cells, cell_name, pin_name):
    """True where the flop's output pin gives the inverse of D, with scan enable at 0."""
    cell = cells.get(cell_name)
    if cell is None:
        raise CheckError(f"{cell_name} is in no Liberty file given")
    state = cell["state"]
    if state is None or state["next"] is None:
        raise CheckError(f"{cell_name} has no flop state in its Liberty")
    pin = cell["pins"].get(pin_name)
    if pin is None or pin["function"] is None:
        raise CheckError(f"{cell_name} has no output function on {pin_name}")
    inputs = [name for name, data in cell["pins"].items() if data["direction"] == "input"]
    if "D" not in inputs:
        raise CheckError(f"{cell_name} has no D input")
    # Scan enable is 0 in every mode checked here, and scan in must then not matter
    free = [name for name in inputs if name not in ("D", "SE")]
    outputs = set()
    for data in (0, 1):
        for others in itertools.product((0, 1), repeat=len(free)):
            values = dict(zip(free, others), D=data, SE=0)
            stored = evaluate(state["next"], values)
            values.update({state["names"][0]: stored, state["names"][1]: 1 - stored})
            outputs.add((data, evaluate(pin["function"], values)))
    if outputs == {(0, 0), (1, 1)}:
        return False
    if outputs == {(0, 1), (1, 0)}:
        return True
    raise CheckError(f"{cell_name}/{pin_name} follows D in neither polarity")


def buffer_polarity(cells, cell_name):
    """(input pin, output pin, inverted) of a buffer or inverter, None for any other cell."""
    cell = cells.get(cell_name)
    if cell is None or cell["state"] is not None:
        return None
    inputs = [name for name, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [name for name, data in cell["pins"].items() if data["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["pins"][outputs[0]]["function"] is None:
        return None
    function = cell["pins"][outputs[0]]["function"]
    table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
    if table == [0, 1]:
        return inputs[0], outputs[0], False
    if table == [1, 0]:
        return inputs[0], outputs[0], True
    return None


# Flat structural netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\"[^\"]*\"|\S", re.S)


def name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    tokens = [token for token in TOKEN.findall(pathlib.Path(path).read_text(errors="replace"))
              if not token.startswith(("//", "/*", "(*", '"'))]
    statements = []
    statement = []
    for token in tokens:
        if token == "endmodule":
            statements.append(["endmodule"])
            continue
        statement.append(token)
        if token == ";":
            statements.append(statement)
            statement = []
    module = None
    design = None
    for statement in statements:
        head = statement[0]
        if head == "module":
            module = {"name": name(statement[1]), "inputs": set(), "outputs": set(), "instances": {},
                      "aliases": {}}
            if module["name"] == top:
                design = module
            continue
        if module is None:
            continue
        if head == "endmodule":
            module = None
        elif head in ("input", "output", "inout"):
            words = [name(token) for token in statement[1:-1] if token not in (",", "wire")]
            if words and words[0] == "[":
                words = words[words.index("]") + 1:]
            module["inputs" if head == "input" else "outputs"].update(words)
        elif head == "assign":
            text = [name(token) for token in statement[1:-1]]
            if "=" in text:
                split = text.index("=")
                module["aliases"][" ".join(text[:split])] = " ".join(text[split + 1:])
        elif head not in ("wire", "reg", "supply0", "supply1", "tri"):
            cell = name(head)
            rest = statement[1:]
            if rest and rest[0] == "#":
                depth = 0
                for index, token in enumerate(rest):
                    depth += token == "("
                    depth -= token == ")"
                    if token == ")" and depth == 0:
                        rest = rest[index + 1:]
                        break
            if not rest or rest[0] == "(":
                raise CheckError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
            instance = name(rest[0])
            pins = {}
            index = 1
            while index < len(rest):
                if rest[index] == "." and index + 2 < len(rest):
                    pin = rest[index + 1]
                    depth = 0
                    words = []
                    index += 2
                    while index < len(rest):
                        token = rest[index]
                        depth += token == "("
                        depth -= token == ")"
                        if depth == 0 and token == ")":
                            break
                        if not (depth == 1 and token == "(" and not words):
                            words.append(name(token))
                        index += 1
                    pins[pin] = " ".join(words)
                index += 1
            module["instances"][instance] = {"cell": cell, "pins": pins}
    if design is None:
        raise CheckError(f"{path}: no module {top}")
    return design


def resolve(design, net):
    seen = set()
    while net in design["aliases"] and net not in seen:
        seen.add(net)
        net = design["aliases"][net]
    return net


def drivers(design, cells):
    found = {}
    for instance, data in design["instances"].items():
        pins = cells.get(data["cell"], {"pins": {}})["pins"]
        for pin, net in data["pins"].items():
            if pins.get(pin, {}).get("direction") == "output" and net:
                found[resolve(design, net)] = (instance, pin)
    return found


def data_path_inverted(design, cells, found, instance):
    """Whether the flop's D is the inverse of the select port, through buffers and inverters."""
    net = resolve(design, design["instances"][instance]["pins"].get("D", ""))
    inverted = False
    for _ in range(64):
        if net == SELECT_PORT and SELECT_PORT in design["inputs"]:
            return inverted
        if net not in found:
            break
        driver, _pin = found[net]
        buffer = buffer_polarity(cells, design["instances"][driver]["cell"])
        if buffer is None:
            raise CheckError(f"{instance}/D comes from {driver} ({design['instances'][driver]['cell']}), "
                             f"neither a buffer nor an inverter, so its polarity to {SELECT_PORT} is unknown")
        inverted ^= buffer[2]
        net = resolve(design, design["instances"][driver]["pins"].get(buffer[0], ""))
    raise CheckError(f"{instance}/D does not reach the port {SELECT_PORT} through buffers and inverters")


# RTL: the registers loaded from the select port

def select_registers(path):
    text = pathlib.Path(path).read_text()
    registers = re.findall(rf"^\s*(\w+)\s*<=\s*{SELECT_PORT}\s*;", text, re.M)
    if not registers:
        raise CheckError(f"{path}: no register loaded from {SELECT_PORT}")
    return registers


def register_flops(design, registers):
    flops = {}
    for register in registers:
        matches = [instance for instance in design["instances"]
                   if instance == register or instance.startswith(register + "$")
                   or instance == register + "_reg"]
        if not matches:
            raise CheckError(f"no flop of register {register} in the netlist")
        if len(matches) > 1:
            raise CheckError(f"more than one flop of register {register}: {', '.join(sorted(matches))}")
        flops[register] = matches[0]
    return flops


# Mode files: their case analysis and the files they source

CASE = re.compile(r"^set_case_analysis\s+(\S+)\s+(.*)$")
PORTS = re.compile(r"^\[get_ports\s+(\{[^}]*\}|[^\s\[\]$]+)\]$")
PINS = re.compile(r"^\[get_pins\s+(\{[^}]*\}|[^\s\[\]$]+)\]$")
OUTPUTS = re.compile(r'^\[get_pins\s+-of_objects\s+\[get_cells\s+(\{[^}]*\}|[^\s\[\]$]+)\]\s+'
                     r'-filter\s+(?:"direction\s*==\s*output"|\{direction\s*==\s*output\})\]$')


def patterns(text):
    return text.strip("{}").split()


def commands(path):
    lines = pathlib.Path(path).read_text().splitlines()
    number = 0
    while number < len(lines):
        start = number
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number]
        number += 1
        text = text.strip()
        if text and not text.startswith("#"):
            yield start + 1, text


def case_pins(design, cells, objects):
    """(instance, pin) or port names that one object query of set_case_analysis matches."""
    match = PORTS.match(objects)
    if match:
        ports = design["inputs"] | design["outputs"]
        return [("port", port) for pattern in patterns(match.group(1))
                for port in sorted(ports) if fnmatch.fnmatchcase(port, pattern)]
    found = []
    match = PINS.match(objects)
    if match:
        for pattern in patterns(match.group(1)):
            if "/" not in pattern:
                raise CheckError(f"pin pattern without a pin: {pattern}")
            cell_pattern, pin_pattern = pattern.rsplit("/", 1)
            for instance, data in design["instances"].items():
                if fnmatch.fnmatchcase(instance, cell_pattern):
                    pins = cells.get(data["cell"], {"pins": {}})["pins"]
                    found += [(instance, pin) for pin in pins if fnmatch.fnmatchcase(pin, pin_pattern)]
        return found
    match = OUTPUTS.match(objects)
    if match:
        for pattern in patterns(match.group(1)):
            for instance, data in design["instances"].items():
                if fnmatch.fnmatchcase(instance, pattern):
                    pins = cells.get(data["cell"], {"pins": {}})["pins"]
                    found += [(instance, pin) for pin, pin_data in pins.items()
                              if pin_data["direction"] == "output"]
        return found
    return None


def mode_cases(path, root, design, cells, notes, seen=None):
    """Every case analysis of a mode file and of the repository files it sources."""
    seen = seen if seen is not None else set()
    path = pathlib.Path(path)
    if path.resolve() in seen:
        return []
    seen.add(path.resolve())
    if not path.exists():
        raise CheckError(f"{path} is missing")
    cases = []
    for number, text in commands(path):
        where = f"{path}:{number}"
        if text.startswith("source "):
            target = text.split(None, 1)[1].strip()
            if "$" in target or "[" in target or " " in target:
                raise CheckError(f"{where}: unparsed source: {text}")
            target = pathlib.Path(target)
            if not target.is_absolute():
                target = root / target
            if root.resolve() not in target.resolve().parents:
                notes.append(f"{where}: {target} not read (outside the repository)")
                continue
            cases += mode_cases(target, root, design, cells, notes, seen)
            continue
        if not text.startswith("set_case_analysis"):
            continue
        match = CASE.match(text)
        if not match or match.group(1) not in VALUES:
            raise CheckError(f"{where}: unparsed line: {text}")
        pins = case_pins(design, cells, match.group(2).strip())
        if pins is None:
            raise CheckError(f"{where}: unparsed line: {text}")
        if not pins:
            raise CheckError(f"{where}: matches nothing in the netlist: {text}")
        cases += [(where, VALUES[match.group(1)], pin) for pin in pins]
    return cases


def check_mode(mode, path, root, design, cells, flops, paths):
    notes = []
    cases = mode_cases(path, root, design, cells, notes)
    for note in notes:
        print(f"{mode}: {note}")
    instances = {instance: register for register, instance in flops.items()}
    faults = []
    fixed = {}
    for where, value, (instance, pin) in cases:
        if instance not in instances:
            continue
        register = instances[instance]
        cell = design["instances"][instance]["cell"]
        direction = cells[cell]["pins"][pin]["direction"]
        if direction != "output":
            faults.append(f"{where}: case analysis on {instance}/{pin}, an {direction} of the flop, "
                          f"does not reach the select")
            continue
        inverted = flop_polarity(cells, cell, pin) ^ paths[register]
        select = value ^ inverted
        fixed.setdefault(register, []).append(select)
        polarity = "inverted" if inverted else "not inverted"
        line = (f"{where}: {value} on {instance}/{pin} ({cell}, {polarity}) fixes {register} at {select}")
        if select != EXPECTED[mode]:
            faults.append(f"{line}, and {mode} needs {EXPECTED[mode]}")
        else:
            print(f"{mode}: {line}")
    if not fixed and not faults:
        return [f"{path} has no case analysis on the BIST select flops"]
    for register in flops:
        if register not in fixed and not any(flops[register] + "/" in fault for fault in faults):
            faults.append(f"{path} leaves {register} ({flops[register]}) free")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("modes", nargs="+", metavar="MODE=SDC", help=f"modes: {', '.join(EXPECTED)}")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="a Liberty file, once for each")
    parser.add_argument("--rtl", default="rtl/slice/rcm_slice.sv", help="the slice's RTL, which names the select registers")
    parser.add_argument("--top", default="rcm_slice")
    parser.add_argument("--root", default=".", help="folder that relative source paths start from")
    args = parser.parse_args()

    try:
        modes = []
        for entry in args.modes:
            mode, _, path = entry.partition("=")
            if mode not in EXPECTED or not path:
                raise CheckError(f"not a mode and file: {entry}")
            modes.append((mode, path))
        for path in args.liberty:
            if not pathlib.Path(path).exists():
                raise CheckError(f"{path} is missing")
        cells = read_liberty(args.liberty)
        design = read_netlist(args.netlist, args.top)
        flops = register_flops(design, select_registers(args.rtl))
        found = drivers(design, cells)
        paths = {register: data_path_inverted(design, cells, found, instance) for register, instance in flops.items()}
        failed = 0
        for mode, path in modes:
            for fault in check_mode(mode, path, pathlib.Path(args.root), design, cells, flops, paths):
                print(f"{mode}: FAIL {fault}")
                failed += 1
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
