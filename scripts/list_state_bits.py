#!/usr/bin/env python3
"""Lists the flop and memory bits of a flattened JSON netlist by signal name, for check_unknowns.py.

Each line is 'PATH BITS', PATH dotted from the module's top and BITS a comma-separated list of bit
positions counted from the least significant bit, or '*' for every element of a memory.
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: list_state_bits.py NETLIST.json TOP OUTPUT")
    with open(sys.argv[1], encoding="utf-8") as source:
        design = json.load(source)
    module = design["modules"].get(sys.argv[2])
    if module is None:
        raise SystemExit(f"module {sys.argv[2]} not in {sys.argv[1]}")

    # Every named signal that carries a bit
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or net.get("hide_name"):
            continue
        if net.get("upto"):
            raise SystemExit(f"ascending range on {name} is not handled")
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name.lstrip("\\"), position))

    state = {}
    memories = set()
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind.startswith("$mem"):
            memories.add(cell["parameters"]["MEMID"].lstrip("\\"))
            continue
        if not kind.startswith("$") or ("dff" not in kind and "dlatch" not in kind):
            continue
        for bit in cell["connections"]["Q"]:
            for name, position in names.get(bit, []):
                state.setdefault(name, set()).add(position)

    if not state:
        raise SystemExit(f"no flop found in {sys.argv[2]}")
    with open(sys.argv[3], "w", encoding="utf-8") as output:
        for name in sorted(state):
            output.write(f"{name} {','.join(str(bit) for bit in sorted(state[name]))}\n")
        for name in sorted(memories):
            output.write(f"{name} *\n")
    print(f"{sum(len(bits) for bits in state.values())} flop bits in {len(state)} signals, "
          f"{len(memories)} memories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
