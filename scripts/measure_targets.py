#!/usr/bin/env python3
"""Measures the specification's targets that sign-off leaves out, and the flat timing across both levels."""

import argparse
import gzip
import json
import math
import pathlib
import re
import sys
from collections import defaultdict

# Targets, from the specification's list
UTILIZATION_PCT = 63.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 32.0
INSERTION_MAX_PS = 650.0
DIVIDED_INSERTION_MAX_PS = 760.0
DIVIDED_CLOCKS = {"axi_clk"}
IR_MAX_PCT = 3.0
IR_POWER_SCALE = 1.25

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class Miss(Exception):
    """An input that is missing or can't be read."""


def open_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Miss(f"{path} is missing")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path, encoding="utf-8")


def lef_sizes(paths):
    """Sizes of the macros and sites of LEF files, in um."""
    sizes = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^\s*(?:MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Def:
    """Die, rows, components and supply connections of a DEF, read line by line."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.supplies = defaultdict(set)
        section, statement = None, ""
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "SPECIALNETS"):
                        section = words[0]
                    elif words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = [float(v) for v in re.findall(r"-?\d+", line)[:4]]
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    self.component(statement)
                else:
                    self.supply(statement)
                statement = ""
        if self.units is None or self.die is None:
            raise Miss(f"{path} has no UNITS or DIEAREA")
        self.die = [v / self.units for v in self.die]

    def component(self, statement):
        words = statement.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        self.components[words[1]] = (words[2], location)

    def supply(self, statement):
        net = statement.split()[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if inst == "*":
                # ( * PIN ): the pin of that name on every component, which COMPONENTS listed before
                self.supplies[net].update((name, pin) for name in self.components)
            else:
                self.supplies[net].add((inst, pin))

    def core(self, sizes):
        """The rows' outline in um."""
        boxes = []
        for words in self.rows:
            site, x, y, count, step = words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])
            if site not in sizes:
                raise Miss(f"no LEF size for the site {site}")
            width, height = sizes[site]
            boxes.append((x, y, x + count * step, y + height * self.units))
        if not boxes:
            raise Miss(f"{self.path} has no rows")
        return [min(b[0] for b in boxes) / self.units, min(b[1] for b in boxes) / self.units,
                max(b[2] for b in boxes) / self.units, max(b[3] for b in boxes) / self.units]


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def figure(self, key, value, text=""):
        print(f"{key} {value}" + (f"  ({text})" if text else ""))

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")


def utilization(args, report):
    sizes = lef_sizes(args.lef)
    for path in args.def_file:
        design = Def(path)
        core = design.core(sizes)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        counted = defaultdict(float)
        for master, _ in design.components.values():
            if FILL.match(master):
                continue
            if master not in sizes:
                raise Miss(f"no LEF size for {master}")
            width, height = sizes[master]
            kind = "tap" if TAP.match(master) else "cell" if FLAVOR.search(master) else "macro"
            counted[kind] += width * height
            used += width * height
        percent = 100.0 * used / core_area
        parts = ", ".join(f"{kind}s {area:.0f} um2" for kind, area in sorted(counted.items()))
        report.figure(f"utilization_pct {path}", f"{percent:.1f}", f"{parts} over a core of {core_area:.0f} um2")
        if abs(percent - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
            report.fail(f"utilization of {path} is {percent:.1f}%, the target is {UTILIZATION_PCT:g}% "
                        f"within {UTILIZATION_TOLERANCE:g} points")


def block_boxes(design, block, sizes):
    """Outlines in um of each placed copy of the block."""
    if block not in sizes:
        raise Miss(f"no LEF size for {block}")
    width, height = sizes[block]
    boxes = {}
    for name, (master, location) in design.components.items():
        if master != block:
            continue
        if location is None:
            raise Miss(f"{name} is not placed")
        x, y, orient = location
        across, up = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
        x, y = x / design.units, y / design.units
        boxes[name] = (x, y, x + across, y + up)
    if not boxes:
        raise Miss(f"{design.path} holds no {block}")
    return boxes


def channels(args, report):
    sizes = lef_sizes(args.lef)
    design = Def(args.def_file)
    boxes = block_boxes(design, args.block, sizes)
    die = design.die
    gaps = []

    # Rows of blocks, by their lower edge; neighbours in a row face each other across a channel
    rows = defaultdict(list)
    for name, box in boxes.items():
        rows[round(box[1], 1)].append((box[0], name, box))
    for _, row in sorted(rows.items()):
        row.sort()
        for (_, left, left_box), (_, right, right_box) in zip(row, row[1:]):
            gaps.append((f"{left} to {right}", right_box[0] - left_box[2]))
        gaps.append((f"west edge to {row[0][1]}", row[0][2][0] - die[0]))
        gaps.append((f"{row[-1][1]} to east edge", die[2] - row[-1][2][2]))

    # The lowest and the highest row face the die's south and north edges
    bottom = min(rows)
    top = max(rows)
    for _, name, box in rows[bottom]:
        gaps.append((f"south edge to {name}", box[1] - die[1]))
    for _, name, box in rows[top]:
        gaps.append((f"{name} to north edge", die[3] - box[3]))

    for where, gap in gaps:
        print(f"channel {where} {gap:.2f} um")
        if gap > CHANNEL_MAX_UM + 1e-6:
            report.fail(f"channel {where} is {gap:.2f} um, over {CHANNEL_MAX_UM:g} um")
    report.figure("channel_max_um", f"{max(gap for _, gap in gaps):.2f}", f"{len(gaps)} channels, {len(boxes)} blocks")


def flavors(design):
    counts = defaultdict(int)
    for master, _ in design.components.values():
        if FILL.match(master) or TAP.match(master):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
    return counts


def slvt(args, report):
    levels = {args.block: flavors(Def(args.block_def))}
    if args.top_def:
        top = Def(args.top_def)
        copies = sum(1 for master, _ in top.components.values() if master == args.block)
        if not copies:
            raise Miss(f"{args.top_def} holds no {args.block}")
        levels["top"] = flavors(top)
        together = defaultdict(int)
        for flavor in ("SL", "L", "R"):
            together[flavor] = copies * levels[args.block][flavor] + levels["top"][flavor]
        levels[f"together ({copies} x {args.block} and top)"] = together
    for level, counts in levels.items():
        cells = sum(counts.values())
        if not cells:
            raise Miss(f"no standard cells counted in {level}")
        share = 100.0 * counts["SL"] / cells
        report.figure(f"slvt_pct {level}", f"{share:.1f}",
                      f"SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']} of {cells} cells")
        if share > SLVT_MAX_PCT:
            report.fail(f"SLVT is {share:.1f}% of the cells in {level}, over {SLVT_MAX_PCT:g}%")


def read_summary(path):
    """Figures of one flat timing session."""
    figures = {}
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                break
            figures[words[0]] = words[1:]
    for key in ("mode", "corner", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unannotated_drivers",
                "unannotated_loaded_drivers", "unannotated_unloaded_drivers", "port_setup_wns_ps", "port_hold_wns_ps"):
        if key not in figures:
            raise Miss(f"{path} has no {key}")
    return figures


def timing(args, report):
    for path in args.summary:
        figures = read_summary(path)
        session = f"{figures['mode'][0]} {figures['corner'][0]}"
        try:
            setup, hold = float(figures["setup_wns_ps"][0]), float(figures["hold_wns_ps"][0])
        except ValueError as error:
            raise Miss(f"{path}: unparsed slack ({error})") from error
        report.figure(f"flat {session}", f"setup {setup:.1f} ps (TNS {figures['setup_tns_ps'][0]}), "
                      f"hold {hold:.1f} ps (TNS {figures['hold_tns_ps'][0]})")
        if not math.isfinite(setup) or not math.isfinite(hold):
            raise Miss(f"{path}: no path was timed in {session}")
        # Drivers without a load (unused input port bits, unconnected cell outputs) have no wire to
        # extract; one with a load and no parasitics fails
        loaded = figures["unannotated_loaded_drivers"]
        if loaded[:1] != ["0"]:
            report.fail(f"{loaded[0]} drivers with loads have no parasitics in {session}: {' '.join(loaded[1:])}")
        print(f"unannotated_unloaded_drivers {session} {figures['unannotated_unloaded_drivers'][0]} "
              f"of {figures['unannotated_drivers'][0]} without parasitics")
        # Port paths count from the mean clock arrival over every register, the slices' flops
        # included, so the top's own sign-off, not this session, judges them; shown, not held
        print(f"port paths {session}: setup {figures['port_setup_wns_ps'][0]} ps, hold {figures['port_hold_wns_ps'][0]} ps "
              f"(judged by the top's sign-off)")
        partial = figures.get("partially_annotated_drivers", ["unknown"])[0]
        print(f"partially_annotated_drivers {session} {partial}")
        if setup < 0:
            report.fail(f"flat setup slack {setup:.1f} ps in {session}")
        if hold < 0:
            report.fail(f"flat hold slack {hold:.1f} ps in {session}")


def insertion(args, report):
    for path in args.table:
        worst = {}
        flops = 0
        with open_text(path) as handle:
            header = handle.readline().split()
            if header != ["pin", "clock", "early_ps", "late_ps"]:
                raise Miss(f"{path} has no insertion table")
            for number, line in enumerate(handle, 2):
                words = line.split("\t")
                try:
                    pin, clock, early, late = words[0], words[1], float(words[2]), float(words[3])
                except (IndexError, ValueError) as error:
                    raise Miss(f"{path}:{number}: unparsed line") from error
                # Midway between the early and the late arrival, as sign-off's clock latency
                delay = (early + late) / 2
                flops += 1
                if clock not in worst or delay > worst[clock][0]:
                    worst[clock] = (delay, late, pin)
        if not flops:
            raise Miss(f"{path} times no flop")
        for clock, (delay, late, pin) in sorted(worst.items()):
            limit = DIVIDED_INSERTION_MAX_PS if clock in DIVIDED_CLOCKS else INSERTION_MAX_PS
            report.figure(f"insertion_max_ps {clock} {path}", f"{delay:.1f}", f"late {late:.1f} at {pin}")
            if delay > limit:
                report.fail(f"insertion of {clock} is {delay:.1f} ps at {pin} in {path}, over {limit:g} ps")


def ir_drops(path):
    """Drop of each supply net in percent, from a sign-off report."""
    try:
        with open_text(path) as handle:
            data = json.load(handle)
    except json.JSONDecodeError as error:
        raise Miss(f"{path} is not JSON ({error})") from error
    check = data.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise Miss(f"{path} has no ir check with results")
    drops = {}
    for item in check["items"]:
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Miss(f"{path}: {item['name']} has no measured drop ({item.get('text', '')})")
        drops[found.group(1)] = float(value.group(1))
    if not drops:
        raise Miss(f"{path}: the ir check names no supply net")
    return drops


def ir(args, report):
    block, top = ir_drops(args.block_report), ir_drops(args.top_report)
    design = Def(args.top_def)
    copies = {name for name, (master, _) in design.components.items() if master == args.block}
    if not copies:
        raise Miss(f"{args.top_def} holds no {args.block}")

    # A top net that feeds a block's supply pin adds that pin's drop inside the block
    for net, top_drop in sorted(top.items()):
        inner = {pin for inst, pin in design.supplies.get(net, ()) if inst in copies}
        for pin in sorted(inner):
            if pin not in block:
                raise Miss(f"{args.block_report} has no drop for {pin}, which {net} feeds")
        block_drop = max((block[pin] for pin in inner), default=0.0)
        total = top_drop + block_drop
        scaled = IR_POWER_SCALE * total
        parts = f"top {top_drop:.3f}%" + (f" + {args.block} {block_drop:.3f}% ({', '.join(sorted(inner))})" if inner else "")
        report.figure(f"ir_drop_pct {net}", f"{scaled:.3f}", f"{IR_POWER_SCALE:g} x ({parts})")
        if scaled > IR_MAX_PCT:
            report.fail(f"static drop on {net} is {scaled:.3f}% at {IR_POWER_SCALE:g} times the workload's power, "
                        f"over {IR_MAX_PCT:g}%")
    fed = {pin for net in top for inst, pin in design.supplies.get(net, ()) if inst in copies}
    if set(block) - fed:
        raise Miss(f"no top net of {args.top_report} feeds {sorted(set(block) - fed)} of {args.block}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", action="append", default=[],
                        help="for a bad case: a failure that must be reported; the run then passes only if each is")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("utilization", help="cells, taps and macros over the core")
    command.add_argument("--def", dest="def_file", action="append", required=True)
    command.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    command.set_defaults(run=utilization)

    command = commands.add_parser("channels", help="channels between blocks and at the die's edge")
    command.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    command.add_argument("--lef", action="append", required=True, help="the block's abstract")
    command.add_argument("--block", required=True)
    command.set_defaults(run=channels)

    command = commands.add_parser("slvt", help="SLVT share of the cells at each level and together")
    command.add_argument("--block-def", required=True)
    command.add_argument("--top-def", help="the top's DEF; without it the block is measured alone")
    command.add_argument("--block", required=True)
    command.set_defaults(run=slvt)

    command = commands.add_parser("timing", help="flat setup and hold slack")
    command.add_argument("summary", nargs="+", help="flat timing summaries, one for each mode and corner")
    command.set_defaults(run=timing)

    command = commands.add_parser("insertion", help="clock insertion at every flop")
    command.add_argument("table", nargs="+", help="flat timing insertion tables")
    command.set_defaults(run=insertion)

    command = commands.add_parser("ir", help="static drop of both levels together")
    command.add_argument("--block-report", required=True)
    command.add_argument("--top-report", required=True)
    command.add_argument("--top-def", required=True)
    command.add_argument("--block", required=True)
    command.set_defaults(run=ir)

    args = parser.parse_args()
    report = Report(args.command)
    try:
        args.run(args, report)
    except Miss as error:
        report.fail(f"can't measure: {error}")
    print(f"{args.command}: {'FAIL' if report.failures else 'PASS'} ({len(report.failures)} failures)")
    if args.expect:
        unseen = [text for text in args.expect if not any(text in line for line in report.failures)]
        for text in unseen:
            print(f"bad case: expected a failure with '{text}', none was reported")
        print(f"bad case: {'caught' if not unseen else 'MISSED'}")
        return 1 if unseen else 0
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
