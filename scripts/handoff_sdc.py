#!/usr/bin/env python3
"""Turn the router's write_sdc output of one mode into the hand-off SDC.

The result reads alone: no source, no library names of one corner, and every exception and
generated clock carries the comment that gives its reason in the mode's own files.
"""

import argparse
import re
import sys

EXCEPTIONS = {"create_generated_clock", "set_case_analysis", "set_false_path", "set_multicycle_path",
              "set_max_delay", "set_min_delay", "set_disable_timing", "set_clock_groups",
              "set_clock_sense", "set_sense"}
OBJECT = re.compile(r"\[get_(?:ports|pins|clocks|cells|nets|lib_cells)\s+(\{[^}]*\}|\S+?)\]")
NAME = re.compile(r"-name\s+(\{[^}]*\}|\S+)")
REFERENCE = re.compile(r"-clock \[get_clocks (?:\{([^}]+)\}|(\S+?))\].*-reference_pin \[get_pins (?:\{([^}]+)\}|(\S+?))\]")


class HandoffError(Exception):
    pass


def commands(lines):
    """Logical commands as lists of physical lines, joining backslash continuations."""
    group = []
    for line in lines:
        group.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield group
            group = []
    if group:
        yield group


def objects(text):
    names = set()
    for match in OBJECT.finditer(text):
        for name in match.group(1).strip("{}").split():
            names.add(name.replace("\\", ""))
    name = NAME.search(text)
    if name:
        names.add("name=" + name.group(1).strip("{}"))
    return names


def read_calls(path):
    calls = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise HandoffError(f"{path}: line without command, file and line number: {line.strip()}")
            command, file, number, *names = fields
            calls.append((command, file, int(number), set(names)))
    return calls


def reason(file, number, cache):
    """Comment lines that belong to the statement at line number: on its own line, or the
    block above it within its paragraph."""
    if file not in cache:
        try:
            with open(file) as handle:
                cache[file] = handle.read().splitlines()
        except OSError as error:
            raise HandoffError(f"can't read {file}: {error}")
    lines = cache[file]
    if not 1 <= number <= len(lines):
        raise HandoffError(f"{file} has no line {number}")
    found = []
    trailing = re.search(r";\s*(#.*)$", lines[number - 1])
    if trailing:
        found.append(trailing.group(1))
    index = number - 2
    while index >= 0 and lines[index].strip() and not lines[index].lstrip().startswith("#"):
        index -= 1
    block = []
    while index >= 0 and lines[index].lstrip().startswith("#"):
        block.insert(0, lines[index].strip())
        index -= 1
    return block + found


def convert(raw_lines, calls, header):
    cache = {}
    output = list(header)
    seen = set()
    last_reason = None
    references = set()
    for group in commands(raw_lines):
        text = "".join(group)
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            if stripped.startswith("# generated-by") or stripped.startswith("# libraries"):
                continue
            output.extend(group)
            last_reason = None
            continue
        word = stripped.split()[0]
        if word in ("source", "read_sdc", "include"):
            raise HandoffError(f"the written SDC still reads another file: {stripped}")

        # A driving cell named in one corner's library would be wrong at the others
        if word == "set_driving_cell":
            group = [re.sub(r" -library \S+", "", line) for line in group]
            text = "".join(group)

        # Each corner's copy of a library gives the same derate again
        key = " ".join(text.replace("\\\n", " ").split())
        if key in seen:
            continue
        seen.add(key)

        if word in EXCEPTIONS:
            names = objects(text)
            wanted = {name for name in names if name.startswith("name=")} or names
            sources = [(file, number) for command, file, number, called in calls
                       if command == word and wanted & called]
            if not sources:
                raise HandoffError(f"no call in the mode's files made: {key}")
            block = []
            for file, number in sorted(set(sources)):
                for comment in reason(file, number, cache):
                    if comment not in block:
                        block.append(comment)
            if not block:
                where = ", ".join(f"{file}:{number}" for file, number in sorted(set(sources)))
                raise HandoffError(f"no comment gives the reason for {key} ({where})")
            if block != last_reason:
                output.extend(line + "\n" for line in block)
            last_reason = block
        else:
            last_reason = None

        if word in ("set_input_delay", "set_output_delay"):
            match = REFERENCE.search(text)
            if match:
                clock = match.group(1) or match.group(2)
                pin = match.group(3) or match.group(4)
                if (clock, pin) not in references:
                    references.add((clock, pin))
                    output.append(f"# Budgets against {clock} count from its arrival at the register nearest its mean\n")
                    output.append(f"# arrival at SS, TT and FF on this layout, {pin}\n")
        output.extend(group)

    if not any(line.startswith("set_propagated_clock") for line in output):
        raise HandoffError("the written SDC propagates no clock")
    return output


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw", help="write_sdc output of the mode, resolved on the final layout")
    parser.add_argument("--calls", required=True, help="exceptions as the mode's files made them (command, file, line, objects)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True, help="the mode's constraints file")
    parser.add_argument("--layout", required=True, help="the layout that the constraints were resolved on")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args(argv)

    header = [
        f"# {args.level}, {args.mode} mode: hand-off constraints generated by scripts/handoff_sdc.py, do not edit\n",
        f"# Resolved from {args.source}\n",
        f"# on {args.layout}\n",
        "# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.\n",
    ]
    try:
        with open(args.raw) as handle:
            raw_lines = handle.readlines()
        if not any(line.startswith("create_clock") for line in raw_lines):
            raise HandoffError(f"{args.raw} creates no clock")
        output = convert(raw_lines, read_calls(args.calls), header)
    except (HandoffError, OSError) as error:
        print(f"handoff sdc: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
