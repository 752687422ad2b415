#!/usr/bin/env python3
"""Writes the reset benches' net lists of a top netlist: the clamp outputs and the top's flops."""

import argparse
import re
import sys

CLAMP_PREFIX = re.compile(r"^u_clamp(\d)/")
SLICE_INSTANCE = re.compile(r"^u_slice(\d)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASR|DHL|DLL)")
FLOP_OUTPUTS = ("QN", "Q")
GATE_OUTPUT = "Y"
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
SLICES = 8


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in re.finditer(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S",
                             text):
        yield match.group(0)


def read_file(path):
    with open(path, encoding="utf-8") as handle:
        return list(tokens(handle.read()))


def module_names(stream):
    return {stream[index + 1] for index, token in enumerate(stream[:-1]) if token == "module"}


def read_module(path, name, stream=None, ranges=None):
    """Returns the ports (name to direction and width) and instances of one module. ranges, where
    given, receives the most and least significant bit of each vector port and wire."""
    if stream is None:
        stream = read_file(path)
    ports = {}
    instances = {}
    index = 0
    inside = False
    while index < len(stream):
        token = stream[index]
        if token == "module":
            inside = stream[index + 1] == name
            while stream[index] != ";":
                index += 1
            index += 1
            continue
        if token == "endmodule":
            inside = False
        if not inside:
            index += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            width = 1
            bits = None
            index += 1
            if stream[index] == "[":
                bits = (int(stream[index + 1]), int(stream[index + 3]))
                width = abs(bits[0] - bits[1]) + 1
                index += 5
            while stream[index] != ";":
                if stream[index] != "," and token != "wire":
                    ports[stream[index]] = (token, width)
                if stream[index] != "," and bits and ranges is not None:
                    ranges[stream[index]] = bits
                index += 1
            index += 1
            continue
        if token == "assign":
            raise SystemExit(f"{path}: assign statements are not read ({name})")

        # cell instance: type, name, then .pin(net) or .pin({nets})
        cell = token
        instance = stream[index + 1].lstrip("\\")
        index += 2
        if stream[index] != "(":
            raise SystemExit(f"{path}: unparsed statement at {cell} {instance}")
        pins = {}
        depth = 0
        pin = None
        while True:
            token = stream[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            elif token == "." and depth == 1:
                pin = stream[index + 1]
                pins[pin] = []
                index += 1
            elif depth == 2 and token not in ("{", "}", ","):
                pins[pin].append(token)
            index += 1
        while stream[index] != ";":
            index += 1
        index += 1
        instances[instance] = (cell, pins)
    if not instances:
        raise SystemExit(f"{path}: no module {name} with instances")
    return ports, instances


def bit_names(name, ranges):
    """Bits of a net or port, most significant first, as a netlist names them."""
    if name not in ranges:
        return [name]
    first, last = ranges[name]
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def flatten(path, stream, instances, parent_ranges, keep, scope="", modules=None):
    """Replaces each instance of a module that synthesis kept whole, which the netlist defines
    beside the top, with that module's cells, so that a synthesized netlist reads as a flat one.
    Cells are named as in a flat netlist (u_clamp0/_0007_), and nets inside a kept module by their
    hierarchical name (u_clamp0.pass). Returns the instances and the bench's reference of each cell
    that came from a kept module."""
    if modules is None:
        modules = {}
    flat = {}
    references = {}
    for name, (cell, pins) in instances.items():
        if cell not in keep:
            flat[name] = (cell, pins)
            continue
        if cell not in modules:
            ranges = {}
            ports, inner = read_module(path, cell, stream, ranges)
            modules[cell] = (ports, inner, ranges)
        ports, inner, ranges = modules[cell]

        # The kept module's port bits take the nets that the instance connects to them
        outer = {}
        for port, (_, width) in ports.items():
            nets = [bit for net in pins.get(port, []) for bit in bit_names(net, parent_ranges)]
            if not nets:
                continue
            if len(nets) != width:
                raise SystemExit(f"{path}: {name}.{port} of {cell} has {len(nets)} nets for {width} bits")
            outer.update(zip(bit_names(port, ranges), nets))

        inner_scope = f"{scope}{name}."
        renamed = {}
        for inner_name, (inner_cell, inner_pins) in inner.items():
            connections = {}
            for pin, nets in inner_pins.items():
                connections[pin] = [outer.get(bit, bit if re.match(r"\d+'", bit) else inner_scope + bit)
                                    for net in nets for bit in bit_names(net, ranges)]
            renamed[inner_name] = (inner_cell, connections)
        inner_flat, inner_references = flatten(path, stream, renamed, ranges, keep, inner_scope, modules)
        for inner_name, instance in inner_flat.items():
            flat[f"{name}/{inner_name}"] = instance
            references[f"{name}/{inner_name}"] = inner_references.get(inner_name, f"dut.{inner_scope}\\{inner_name} ")
    return flat, references


def reference(net):
    """Hierarchical name of a top net from the bench."""
    if "\\" in net:
        return f"dut.{net} "
    return f"dut.{net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("slice_netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    slice_ports, _ = read_module(args.slice_netlist, "rcm_slice")
    outputs = {name: width for name, (direction, width) in slice_ports.items() if direction == "output"}

    # A synthesized top keeps some modules whole (the clamps); their cells are read as a flat
    # netlist's
    stream = read_file(args.top_netlist)
    keep = module_names(stream) - {"rcm_top", "rcm_slice"}
    top_ranges = {}
    _, instances = read_module(args.top_netlist, "rcm_top", stream, top_ranges)
    kept = sum(1 for cell, _ in instances.values() if cell in keep)
    instances, references = flatten(args.top_netlist, stream, instances, top_ranges, keep)

    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in CELL_OUTPUTS or (SLICE_INSTANCE.match(name) and pin in outputs):
                continue
            for net in nets:
                loads.setdefault(net, []).append((name, pin))

    # Slice output bits through buffers to the AND gate of their own clamp
    clamp_nets = []
    faults = []
    per_slice = [0] * SLICES
    for name, (cell, pins) in sorted(instances.items()):
        match = SLICE_INSTANCE.match(name)
        if not match:
            continue
        slice_index = int(match.group(1))
        for port, width in sorted(outputs.items()):
            nets = [bit for net in pins.get(port, []) for bit in bit_names(net, top_ranges)]
            if len(nets) != width:
                faults.append(f"{name}.{port}: {len(nets)} nets for {width} bits")
                continue
            for offset, net in enumerate(nets):
                bit = f"{port}[{width - 1 - offset}]" if width > 1 else port
                pending = [net]
                found = []
                while pending:
                    current = pending.pop()
                    for load, load_pin in loads.get(current, []):
                        load_cell = instances[load][0]
                        clamp = CLAMP_PREFIX.match(load)
                        if BUFFER.match(load_cell):
                            pending.extend(instances[load][1].get(GATE_OUTPUT, []))
                        elif clamp and load_cell.startswith("AND2") and int(clamp.group(1)) == slice_index:
                            found.append(instances[load][1][GATE_OUTPUT][0])
                        else:
                            faults.append(f"{name}.{bit} reaches {load}.{load_pin} ({load_cell})")
                if len(found) != 1:
                    faults.append(f"{name}.{bit}: {len(found)} clamp gates")
                    continue
                clamp_nets.append((found[0], f"u_clamp{slice_index}: {bit}"))
                per_slice[slice_index] += 1

    expected = SLICES * sum(outputs.values())
    if faults or len(clamp_nets) != expected:
        for text in faults[:20]:
            print(text)
        raise SystemExit(f"{len(clamp_nets)} clamp outputs of {expected} found, {len(faults)} faults")

    # A spare flop has its output left open, so nothing reads what it holds; it is left out and
    # counted. Every other flop must have a connected output.
    flops = []
    open_flops = []
    for name, (cell, pins) in sorted(instances.items()):
        if FLOP.match(cell):
            pin = next((pin for pin in FLOP_OUTPUTS if pin in pins), None)
            if pin is None or not pins[pin]:
                open_flops.append(name)
                continue
            flops.append((references.get(name, f"dut.\\{name} "), name, pin))
    if not flops:
        raise SystemExit(f"{args.top_netlist}: no flop of the top with a connected output")

    with open(args.output, "w", encoding="utf-8") as out:
        out.write(f"// Generated by tests/fourstate_reset/reset_nets.py from {args.top_netlist}\n")
        out.write(f"`define CLAMP_COUNT {len(clamp_nets)}\n")
        out.write("`define CLAMP_OUTPUTS { \\\n")
        out.write(", \\\n".join(f"  {reference(net)}" for net, _ in clamp_nets) + "}\n")
        out.write("`define CLAMP_FORCE \\\n")
        out.write(" \\\n".join(f"  force {reference(net)} = 1'bx;" for net, _ in clamp_nets) + "\n")
        out.write("`define CLAMP_RELEASE \\\n")
        out.write(" \\\n".join(f"  release {reference(net)};" for net, _ in clamp_nets) + "\n")
        out.write("`define CLAMP_NAMES '{ \\\n")
        out.write(", \\\n".join(f'  "{label} ({net})"' for net, label in clamp_nets) + "}\n")
        out.write(f"`define FLOP_COUNT {len(flops)}\n")
        out.write("`define TOP_FLOPS { \\\n")
        out.write(", \\\n".join(f"  {path}.{pin}" for path, _, pin in flops) + "}\n")
        out.write("`define FLOP_NAMES '{ \\\n")
        out.write(", \\\n".join(f'  "{name}"' for _, name, _ in flops) + "}\n")
    print(f"{len(clamp_nets)} clamp outputs ({' '.join(str(count) for count in per_slice)} by slice), "
          f"{len(flops)} flops of the top, {len(open_flops)} with an open output left out"
          + (f", {kept} instances of kept modules read as flat" if kept else ""))


if __name__ == "__main__":
    sys.exit(main())
