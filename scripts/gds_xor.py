#!/usr/bin/env python3
"""Compares two GDS files of one layout before and after a metal-only ECO, layer by layer."""

# Checks a metal-only ECO: the flattened XOR of the two top cells must be empty on the front-end layers and
# M1, and the via and metal layers that differ are listed. It serves the plan's section "Release 1.3: revision
# A of the 1.2 GHz grade, with spare cells and a metal-only reset fix" (Checks) and finding S6 of the design
# review's section "Release 1.3 revision A review". Cell pins are on M1 and routing starts at M2, so a
# reconnected spare changes V1, which is allowed.
#
# Layers are classed from the kit's layer files at run time. M1 is its own class. V1 to V9, M2 to M9, Pad
# and TEXT, with all their datatypes, are via and metal. Everything else the kit names is front-end, the
# cell boundary and die area markers included, since they move only when a cell or the outline moves.
# A cell definition in one file only is a front-end difference unless it draws only via and metal layers.

import argparse
import os
import pathlib
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL gds xor: KLayout's Python module is missing ({error})")
    print("gds xor: FAIL (could not run)")
    sys.exit(2)

FRONT_END = "front-end"
M1 = "M1"
UPPER = "via and metal"
UNKNOWN = "unknown"
UPPER_NAMES = re.compile(r"(M[2-9]|V[1-9]|PAD|TEXT)")
TILE_UM = 20.0


class CannotRun(Exception):
    pass


# Kit layer map

def read_layer_map(platform):
    """Names of the kit's layer/datatype pairs, from the layer properties, the technology's layer map
    and the DRC deck's inputs (the only place that gives Pad's number)."""
    properties = platform / "KLayout" / "asap7.lyp"
    technology = platform / "KLayout" / "asap7.lyt"
    deck = platform / "drc" / "asap7.lydrc"
    names = {}
    for path in (properties, technology, deck):
        if not path.is_file():
            raise CannotRun(f"the kit's layer file {path} is missing")

    try:
        entries = list(ElementTree.parse(properties).iter("properties"))
    except ElementTree.ParseError as error:
        raise CannotRun(f"cannot parse {properties}: {error}")
    found = 0
    for entry in entries:
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), " ".join(name.split()))
            found += 1
    if not found:
        raise CannotRun(f"no layers read from {properties}")

    text = technology.read_text()
    mapped = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not mapped:
        raise CannotRun(f"no layer map read from {technology}")
    for name, layer, datatype in mapped:
        names.setdefault((int(layer), int(datatype)), name.replace(".", " ").replace("LABEL", "label"))

    inputs = re.findall(r"^\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", deck.read_text(), re.M)
    if not inputs:
        raise CannotRun(f"no layer inputs read from {deck}")
    for name, layer, datatype in inputs:
        names.setdefault((int(layer), int(datatype)), name.upper())
    return names


def layer_class(name):
    if name is None:
        return UNKNOWN
    base = re.split(r"[\s.]", name)[0].upper()
    if base == "M1":
        return M1
    if UPPER_NAMES.fullmatch(base):
        return UPPER
    return FRONT_END


def stack_order(key, names):
    """Sort key: front-end by number, then M1, V1, M2, V2 and so on."""
    name = names.get(key)
    base = re.split(r"[\s.]", name)[0].upper() if name else ""
    metal = re.fullmatch(r"([MV])(\d)", base)
    if metal:
        level = 2 * int(metal.group(2)) + (1 if metal.group(1) == "V" else 0)
        return (1, level, key)
    if base in ("PAD", "TEXT"):
        return (1, 100, key)
    return (0, 0, key)


def layer_label(key, names):
    name = names.get(key) or "unnamed"
    name = re.sub(r"\s+drawing$", "", name)
    return f"{name} ({key[0]}/{key[1]})"


# Layouts

class Side:
    """One GDS file, its top cell and the layers that hold shapes under it."""

    def __init__(self, label, path, top_name):
        self.label = label
        self.path = path
        if not pathlib.Path(path).is_file():
            raise CannotRun(f"{label}: no such file {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise CannotRun(f"{label}: read error in {path}: {str(error).splitlines()[0]}")

        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise CannotRun(f"{label}: no cell {top_name} in {path}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                listed = ", ".join(sorted(cell.name for cell in tops)[:5]) or "none"
                raise CannotRun(f"{label}: {len(tops)} top cells in {path} ({listed}); name one with --top")
            self.top = tops[0]

        self.cells = {self.layout.cell(index).name for index in self.top.called_cells()} | {self.top.name}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not self.top.bbox(index).empty():
                self.layers[(info.layer, info.datatype)] = index
        if not self.layers:
            raise CannotRun(f"{label}: empty input, {self.top.name} in {path} has no shapes")

    def index(self, key):
        return self.layers.get(key)

    def cell(self, name):
        return self.layout.cell(name) if name in self.cells else None

    def drawn_layers(self, cell):
        return {key for key, index in self.layers.items() if not cell.bbox(index).empty()}


def own_texts(cell, index):
    if index is None:
        return Counter()
    return Counter((shape.text_string, shape.text_trans.to_s()) for shape in cell.shapes(index).each(db.Shapes.STexts))


def instance_key(instance, names):
    """Child name and placement of an instance, comparable between two layouts."""
    array = instance.cell_inst
    if array.is_complex():
        placement = array.cplx_trans.to_s()
    else:
        trans = array.trans
        placement = (trans.rot, trans.disp.x, trans.disp.y)
    if array.is_regular_array():
        placement = (placement, array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    return names[array.cell_index], placement


class Hierarchy:
    """Pairs the cells of both files by name to find where the flattened layouts can differ.

    A cell pair is the same when its own shapes XOR to nothing on every layer, its texts are equal and it
    places the same children, themselves the same, at the same transformations. Outside the area returned
    by changed_area() both files are then covered by identical shapes, so the flat XOR needs to look only
    inside it."""

    def __init__(self, before, after, keys):
        self.before = before
        self.after = after
        self.keys = keys
        self.same_memo = {}
        self.local_memo = {}
        self.area_memo = {}
        self.cell_names = {side.label: {cell.cell_index(): cell.name for cell in side.layout.each_cell()}
                           for side in (before, after)}

    def own_difference(self, name_before, name_after):
        pair = (name_before, name_after)
        if pair not in self.local_memo:
            cell_before = self.before.layout.cell(name_before)
            cell_after = self.after.layout.cell(name_after)
            area = db.Region()
            for key in self.keys:
                index_before = self.before.index(key)
                index_after = self.after.index(key)
                shapes_before = db.Region(cell_before.shapes(index_before)) if index_before is not None else db.Region()
                shapes_after = db.Region(cell_after.shapes(index_after)) if index_after is not None else db.Region()
                area += shapes_before ^ shapes_after
                texts_before = own_texts(cell_before, index_before)
                texts_after = own_texts(cell_after, index_after)
                for (_, trans), _ in (texts_before - texts_after) + (texts_after - texts_before):
                    area.insert(db.Box(-1, -1, 1, 1).transformed(db.Trans.from_s(trans)))
            self.local_memo[pair] = area
        return self.local_memo[pair]

    def instances(self, side, cell):
        names = self.cell_names[side.label]
        grouped = defaultdict(list)
        for instance in cell.each_inst():
            grouped[instance_key(instance, names)].append(instance)
        return grouped

    def placements(self, side, cell):
        names = self.cell_names[side.label]
        return Counter(instance_key(instance, names) for instance in cell.each_inst())

    def same(self, name):
        if name not in self.same_memo:
            cell_before = self.before.cell(name)
            cell_after = self.after.cell(name)
            if cell_before is None or cell_after is None:
                result = False
            elif cell_before.is_ghost_cell() or cell_after.is_ghost_cell():
                result = cell_before.is_ghost_cell() and cell_after.is_ghost_cell()
            else:
                result = self.own_difference(name, name).is_empty()
                if result:
                    keys_before = self.placements(self.before, cell_before)
                    keys_after = self.placements(self.after, cell_after)
                    result = keys_before == keys_after and all(self.same(key[0]) for key in keys_before)
            self.same_memo[name] = result
        return self.same_memo[name]

    def changed_area(self, name_before, name_after):
        """Area, in the cells' own coordinates, outside which the two cells flatten to the same shapes."""
        pair = (name_before, name_after)
        if pair in self.area_memo:
            return self.area_memo[pair]
        cell_before = self.before.layout.cell(name_before)
        cell_after = self.after.layout.cell(name_after)
        area = db.Region()
        for polygon in self.own_difference(name_before, name_after).each():
            area.insert(polygon.bbox())

        placed_before = self.instances(self.before, cell_before)
        placed_after = self.instances(self.after, cell_after)
        for key in set(placed_before) | set(placed_after):
            list_before = placed_before.get(key, [])
            list_after = placed_after.get(key, [])
            paired = min(len(list_before), len(list_after))
            for instance in list_before[paired:] + list_after[paired:]:
                area.insert(instance.bbox())
            if paired == 0 or self.same(key[0]):
                continue
            child_before = self.before.cell(key[0])
            child_after = self.after.cell(key[0])
            for instance_before, instance_after in zip(list_before[:paired], list_after[:paired]):
                single = instance_before.na <= 1 and instance_before.nb <= 1
                if single and child_before is not None and child_after is not None \
                        and not child_before.is_ghost_cell() and not child_after.is_ghost_cell():
                    area += self.changed_area(key[0], key[0]).transformed(instance_before.cplx_trans)
                else:
                    area.insert(instance_before.bbox())
                    area.insert(instance_after.bbox())

        area.merge()
        self.area_memo[pair] = area
        return area


# Comparisons

def xor_layers(before, after, keys, area, threads):
    """Flat XOR of both top cells on each layer, confined to the area, in tiles."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = before.layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.frame = area.bbox().to_dtype(before.layout.dbu)
    processor.input("area", area)
    kept = []
    results = {}
    for number, key in enumerate(keys):
        for name, side in ((f"b{number}", before), (f"a{number}", after)):
            index = side.index(key)
            if index is None:
                empty = db.Region()
                kept.append(empty)
                processor.input(name, empty)
            else:
                processor.input(name, db.RecursiveShapeIterator(side.layout, side.top, index, area, False))
        results[key] = db.Region()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, (b{number} ^ a{number}) & area)")
    processor.execute("gds xor")
    for region in results.values():
        region.merge()
    return results


def flat_texts(side, key, area):
    index = side.index(key)
    texts = Counter()
    if index is None:
        return texts
    iterator = db.RecursiveShapeIterator(side.layout, side.top, index, area, False)
    iterator.shape_flags = db.Shapes.STexts
    for item in iterator.each():
        text = item.shape().text.transformed(item.trans())
        texts[(text.string, text.x, text.y)] += 1
    return texts


def empty_cell_placements(side):
    """Flattened placements of cells with no shapes at all (abstract macros), whose layers the XOR cannot see."""
    empty = [side.layout.cell(name) for name in side.cells
             if side.layout.cell(name).bbox().empty() and side.layout.cell(name) is not side.top]
    placements = Counter()
    if not empty:
        return placements, empty
    iterator = db.RecursiveInstanceIterator(side.layout, side.top)
    iterator.targets = [cell.cell_index() for cell in empty]
    for item in iterator.each():
        placement = item.trans() * item.inst_trans()
        placements[(item.inst_cell().name, placement.to_s())] += 1
    return placements, empty


def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS before the ECO")
    parser.add_argument("--after", required=True, help="GDS after the ECO")
    parser.add_argument("--top", help="top cell (default: the single top cell of each file)")
    parser.add_argument("--report", help="file for the full per-layer table")
    parser.add_argument("--threads", type=int, default=4, help="threads of the tiled XOR (default 4)")
    parser.add_argument("--full", action="store_true",
                        help="XOR the whole layout instead of only where the hierarchies differ (slow)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"),
                        help="the kit's platform folder, for its layer files")
    parser.add_argument("--expect", action="append", default=[],
                        help="for a bad case: a failure that must be reported; the run then passes only if each is")
    args = parser.parse_args()
    if args.threads < 1:
        parser.error("--threads must be at least 1")

    lines = []
    failures = []
    table = []

    def note(line):
        lines.append(line)
        print(line, flush=True)

    def fail(line):
        failures.append(line)
        note("FAIL " + line)

    try:
        names = read_layer_map(pathlib.Path(args.platform))
        before = Side("before", args.before, args.top)
        after = Side("after", args.after, args.top)
        if before.layout.dbu != after.layout.dbu:
            raise CannotRun(f"database units differ: {before.layout.dbu} um before, {after.layout.dbu} um after")
    except CannotRun as error:
        fail(f"gds xor: {error}")
        return finish(args, started, lines, failures, table, cannot_run=True)

    dbu = before.layout.dbu
    note(f"gds xor: before {args.before} ({before.top.name}), after {args.after} ({after.top.name}), "
         f"{args.threads} threads")
    keys = sorted(set(before.layers) | set(after.layers), key=lambda key: stack_order(key, names))

    # Layers
    for key in keys:
        if key not in names:
            sides = [side.label for side in (before, after) if key in side.layers]
            fail(f"unknown layer {key[0]}/{key[1]} in {' and '.join(sides)}: not in the kit's layer map")
    for side, other in ((before, after), (after, before)):
        only = [layer_label(key, names) for key in keys if key in side.layers and key not in other.layers]
        if only:
            note(f"layers only in {side.label}: {', '.join(only)}")

    # Cells
    hierarchy = Hierarchy(before, after, keys)
    for side, other in ((before, after), (after, before)):
        for name in sorted(side.cells - other.cells):
            if name in (before.top.name, after.top.name):
                continue
            cell = side.layout.cell(name)
            drawn = side.drawn_layers(cell)
            classes = {layer_class(names.get(key)) for key in drawn}
            if not drawn:
                fail(f"{FRONT_END} differs: cell {name} only in {side.label} has no shapes, so what it stands "
                     f"for cannot be compared")
            elif classes <= {UPPER}:
                note(f"cell {name} only in {side.label}: draws only via and metal layers")
            else:
                base = sorted(layer_label(key, names) for key in drawn
                              if layer_class(names.get(key)) in (FRONT_END, M1, UNKNOWN))
                kind = "M1" if classes & {FRONT_END, UNKNOWN} == set() else FRONT_END
                fail(f"{kind} differs: cell {name} only in {side.label}, draws {', '.join(base[:6])}"
                     f"{' and more' if len(base) > 6 else ''}")
    common = sorted((before.cells & after.cells) - {before.top.name, after.top.name})
    redefined = [name for name in common if not hierarchy.same(name)]
    if redefined:
        note(f"cells defined differently in the two files: {len(redefined)} ({', '.join(redefined[:8])}"
             f"{', ...' if len(redefined) > 8 else ''})")

    placements_before, empty_before = empty_cell_placements(before)
    placements_after, empty_after = empty_cell_placements(after)
    empty_names = sorted({cell.name + (" (not defined in the file)" if cell.is_ghost_cell() else "")
                          for cell in empty_before + empty_after})
    if empty_names:
        note(f"cells without shapes, compared by placement only: {', '.join(empty_names)}")
    moved = (placements_before - placements_after) + (placements_after - placements_before)
    if moved:
        examples = ", ".join(f"{name} at {trans}" for name, trans in list(moved)[:3])
        fail(f"{FRONT_END} differs: {sum(moved.values())} placements of cells without shapes differ ({examples})")

    # Area to compare
    whole = before.top.bbox() + after.top.bbox()
    if args.full:
        area = db.Region(whole)
    else:
        area = hierarchy.changed_area(before.top.name, after.top.name)
    note(f"compared area: {area.area() * dbu * dbu:.3f} um2 in {area.count()} regions, of "
         f"{whole.area() * dbu * dbu:.1f} um2 ({'whole layout' if args.full else 'where the hierarchies differ'})")

    # XOR and texts
    results = xor_layers(before, after, keys, area, args.threads) if not area.is_empty() else {}
    differing = {FRONT_END: [], M1: [], UPPER: [], UNKNOWN: []}
    for key in keys:
        group = layer_class(names.get(key))
        region = results.get(key, db.Region())
        count = region.count()
        size = region.area() * dbu * dbu
        texts_before = flat_texts(before, key, area) if not area.is_empty() else Counter()
        texts_after = flat_texts(after, key, area) if not area.is_empty() else Counter()
        moved_texts = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
        table.append((group, layer_label(key, names), key in before.layers, key in after.layers, count, size,
                      moved_texts))
        if count or moved_texts:
            parts = []
            if count:
                parts.append(f"{count} shape{'s' if count != 1 else ''} {size:.5f} um2")
            if moved_texts:
                parts.append(f"{moved_texts} text{'s' if moved_texts != 1 else ''}")
            differing[group].append(f"{layer_label(key, names)} {', '.join(parts)}")

    for line in differing[UPPER]:
        note(f"differs: {line}")
    for group in (FRONT_END, M1, UNKNOWN):
        for line in differing[group]:
            fail(f"{group} differs: {line}")
    base_failures = [line for line in failures if line.startswith((f"{FRONT_END} differs", f"{M1} differs"))]
    if base_failures:
        note(f"front-end and M1: DIFFER ({len(base_failures)} finding{'s' if len(base_failures) != 1 else ''})")
    else:
        note("front-end and M1: identical")
    if not differing[UPPER]:
        note("via and metal layers: identical")
    return finish(args, started, lines, failures, table, cannot_run=False)


def finish(args, started, lines, failures, table, cannot_run):
    elapsed = time.monotonic() - started
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    verdict = "FAIL" if failures else "PASS"
    if cannot_run:
        verdict = "FAIL (could not run)"
    summary = f"gds xor: {verdict} ({len(failures)} failures), run time {elapsed:.1f} s, peak memory {memory:.0f} MB"
    lines.append(summary)
    print(summary)

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n\n")
            handle.write("class,layer,in before,in after,differing shapes,differing area um2,differing texts\n")
            for group, label, in_before, in_after, count, size, texts in table:
                handle.write(f"{group},{label},{'yes' if in_before else 'no'},{'yes' if in_after else 'no'},"
                             f"{count},{size:.5f},{texts}\n")

    if args.expect:
        unseen = [text for text in args.expect if not any(text in line for line in failures)]
        for text in unseen:
            print(f"bad case: expected a failure with '{text}', none was reported")
        print(f"bad case: {'caught' if failures and not unseen else 'MISSED'}")
        return 0 if failures and not unseen else 1
    if cannot_run:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
