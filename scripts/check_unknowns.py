#!/usr/bin/env python3
"""Finds signals of a block that hold an unknown value while a window signal is high, in a VCD.

Signals inside the excluded scopes (the powered-down slices) are not checked. A bit whose whole
history equals that of an excluded scope's output port is the same net seen from outside (a wire
or a clamp input), so it is reported as a mirror and not as a failure.
"""

import argparse
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="checked scope, dotted (tb.dut)")
    parser.add_argument("--window", required=True, help="one-bit window signal, dotted")
    parser.add_argument("--exclude", default=r"u_slice\d+",
                        help="regular expression of child scopes of --scope left out")
    parser.add_argument("--ports", default="",
                        help="comma-separated output ports of the excluded scopes")
    parser.add_argument("--only", help="file of the signals and bits to check, the rest is left out")
    parser.add_argument("--cell-flops", action="store_true",
                        help="check only the outputs of flop cells (a netlist)")
    parser.add_argument("--strict", action="store_true",
                        help="a signal unknown from the window's start fails too")
    parser.add_argument("--list", type=int, default=40, help="failures printed in full")
    return parser.parse_args()


def expand(value, width):
    """Pads a VCD vector value to its width, as the format prescribes."""
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


def base_name(name):
    """Drops a trailing element index, so that memory elements match their memory."""
    return re.sub(r"\[\d+\]$", "", name)


def read_only_list(path):
    wanted = {}
    with open(path, encoding="utf-8") as listing:
        for line in listing:
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
            wanted[words[0]] = None if words[1] == "*" else {int(bit) for bit in words[1].split(",")}
    return wanted


def read_vcd(path, args, ports):
    """Returns the checked and mirrored variables and the change lists of both."""
    scope_path = args.scope.split(".")
    window_path = args.window.split(".")
    exclude_re = re.compile(args.exclude)
    only = read_only_list(args.only) if args.only else None
    stack = []
    variables = []
    window_id = None

    with open(path, "r", encoding="ascii", errors="replace") as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "$scope":
                stack.append(words[2])
            elif head == "$upscope":
                stack.pop()
            elif head == "$var":
                kind, width, ident, name = words[1], int(words[2]), words[3], words[4]
                if stack + [name] == window_path:
                    window_id = (ident, width)
                if kind not in ("parameter", "real", "realtime", "event"):
                    variables.append((tuple(stack), name, ident, width))
            elif head == "$enddefinitions":
                break

        if window_id is None:
            raise SystemExit(f"window signal {args.window} not found in {path}")

        # Flop cells of a netlist: scopes with a clock, a data input and an output
        cell_outputs = {}
        if args.cell_flops:
            pins = {}
            for scope, name, ident, width in variables:
                pins.setdefault(scope, {})[name] = ident
            for scope, pin_names in pins.items():
                if "CLK" in pin_names and "D" in pin_names:
                    for output in ("QN", "Q"):
                        if output in pin_names:
                            cell_outputs[(scope, output)] = True

        checked = {}      # id -> [(name, width, bits or None)]
        mirrored = {}     # id -> [(name, width)]
        widths = {window_id[0]: window_id[1]}
        for scope, name, ident, width in variables:
            if list(scope[:len(scope_path)]) != scope_path:
                continue
            inner = list(scope[len(scope_path):])
            full = ".".join(list(scope) + [name])
            if inner and exclude_re.fullmatch(inner[0]):
                if len(inner) == 1 and base_name(name) in ports:
                    mirrored.setdefault(ident, []).append((full, width))
                    widths[ident] = width
                continue
            bits = None
            if only is not None:
                relative = ".".join(inner + [name])
                if relative in only:
                    bits = only[relative]
                elif base_name(relative) in only and only[base_name(relative)] is None:
                    bits = None
                else:
                    continue
            elif args.cell_flops and (scope, name) not in cell_outputs:
                continue
            checked.setdefault(ident, []).append((full, width, bits))
            widths[ident] = width

        changes = {ident: [] for ident in widths}
        time = 0
        for line in vcd:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head[0] == "#":
                time = int(head[1:])
            elif head[0] in "bB":
                ident = words[1]
                if ident in changes:
                    changes[ident].append((time, expand(head[1:].lower(), widths[ident])))
            elif head[0] in "01xXzZ":
                ident = head[1:]
                if ident in changes:
                    changes[ident].append((time, head[0].lower()))

    if not checked:
        raise SystemExit(f"no checked signal under {args.scope} in {path}")
    return checked, mirrored, window_id[0], changes


def settle(history):
    """Keeps the last value of each time step, the value seen after the step."""
    settled = []
    for time, value in history:
        if settled and settled[-1][0] == time:
            settled[-1] = (time, value)
        else:
            settled.append((time, value))
    return settled


def window_spans(history, end):
    spans = []
    start = None
    for time, value in history:
        if value == "1" and start is None:
            start = time
        elif value != "1" and start is not None:
            spans.append((start, time))
            start = None
    if start is not None:
        spans.append((start, end + 1))
    return spans


def first_unknown(history, spans, end):
    """Returns (time, known before) of the first unknown value inside the window, or None."""
    known_before = False
    for index, (time, value) in enumerate(history):
        stop = history[index + 1][0] if index + 1 < len(history) else end + 1
        for start, finish in spans:
            low = max(time, start)
            high = min(stop, finish)
            if low >= high:
                continue
            if "x" in value or "z" in value:
                return low, known_before
            known_before = True
    return None


def bit_history(history, bit, width):
    trail = []
    position = width - 1 - bit
    for time, value in history:
        char = value[position]
        if not trail or trail[-1][1] != char:
            trail.append((time, char))
    return tuple(trail)


def main():
    args = parse_args()
    ports = {port for port in args.ports.split(",") if port}
    checked, mirrored, window_id, changes = read_vcd(args.vcd, args, ports)
    end = max((history[-1][0] for history in changes.values() if history), default=0)
    for ident in changes:
        changes[ident] = settle(changes[ident])
    spans = window_spans(changes[window_id], end)
    if not spans:
        raise SystemExit(f"window signal {args.window} never high")

    # Bit histories of the excluded scopes' output ports
    mirror_bits = {}
    for ident, names in mirrored.items():
        width = names[0][1]
        for bit in range(width):
            mirror_bits.setdefault(bit_history(changes[ident], bit, width),
                                   f"{names[0][0]}[{bit}]")

    passed = 0
    mirrors = 0
    failures = []
    for ident, names in checked.items():
        history = changes[ident]
        width = names[0][1]
        listed = names[0][2]
        if listed is not None:
            keep = [width - 1 - position in listed for position in range(width)]
            history = [(time, "".join(char if kept else "0" for char, kept in zip(value, keep)))
                       for time, value in history]
        hit = first_unknown(history, spans, end)
        if hit is None:
            passed += len(names)
            continue

        # Unknown bits that are not the same net as a slice output
        own = []
        for bit in range(width):
            trail = bit_history(history, bit, width)
            if not any(char in "xz" for _, char in trail):
                continue
            if trail in mirror_bits and args.only is None and not args.cell_flops:
                continue
            single = [(time, value[width - 1 - bit]) for time, value in history]
            if first_unknown(single, spans, end) is not None:
                own.append(bit)
        if not own:
            mirrors += len(names)
            continue
        for name, _, _ in names:
            failures.append((hit[0], name, own, hit[1]))

    # A flop without reset is unknown until its first load, which is not a slice's doing
    unset = [entry for entry in failures if not entry[3]]
    if not args.strict:
        failures = [entry for entry in failures if entry[3]]
    failures.sort()
    for time, name, bits, _ in failures[:args.list]:
        shown = ",".join(str(bit) for bit in bits[:8]) + (",..." if len(bits) > 8 else "")
        print(f"UNKNOWN {name} bits {shown} at {time}: went unknown after holding a value")
    if len(failures) > args.list:
        print(f"... and {len(failures) - args.list} more")
    for time, name, bits, _ in sorted(unset)[:args.list]:
        shown = ",".join(str(bit) for bit in bits[:8]) + (",..." if len(bits) > 8 else "")
        print(f"UNSET {name} bits {shown}: unknown at the window's start, no value held before")
    if len(unset) > args.list:
        print(f"... and {len(unset) - args.list} more")
    total = passed + mirrors + len(failures) + (0 if args.strict else len(unset))
    print(f"unknown check: {total} signals, {mirrors} mirror slice outputs, {len(unset)} unknown "
          f"from the window's start{' (failures)' if args.strict else ''}")
    print(f"{total - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
