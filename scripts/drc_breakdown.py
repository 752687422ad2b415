#!/usr/bin/env python3
"""Sorts drc markers by rule and by what they lie on in the layout's DEF."""

import argparse
import collections
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

BIN = 2.0
TOUCH = 0.002
SRAM_EDGE = 0.5
CELL_LAYERS = {"FIN", "GATE", "GCUT", "ACTIVE", "NSELECT", "PSELECT", "WELL", "LIG", "LISD", "SDT", "V0", "M1",
               "SRAM", "VT", "LVT", "SLVT", "SRAMVT"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
                  "SHIELDNET", "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "XTALK"}
LEF_BLOCKS = {"VIARULE": None, "SITE": None, "NONDEFAULTRULE": None, "UNITS": "UNITS",
              "PROPERTYDEFINITIONS": "PROPERTYDEFINITIONS", "SPACING": "SPACING"}


class ParseError(Exception):
    pass


# Boxes in a coarse bucket grid, for lookups around each marker
class Shapes:
    def __init__(self):
        self.boxes = []
        self.buckets = collections.defaultdict(list)

    def add(self, box, tag):
        index = len(self.boxes)
        self.boxes.append((box, tag))
        for i in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for j in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.buckets[i, j].append(index)

    def touching(self, box, margin=0.0):
        seen = set()
        for i in range(int((box[0] - margin) // BIN), int((box[2] + margin) // BIN) + 1):
            for j in range(int((box[1] - margin) // BIN), int((box[3] + margin) // BIN) + 1):
                for index in self.buckets.get((i, j), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    other, tag = self.boxes[index]
                    if (other[0] <= box[2] + margin and box[0] <= other[2] + margin
                            and other[1] <= box[3] + margin and box[1] <= other[3] + margin):
                        yield other, tag


def read_lef(paths):
    layers, vias, macros = {}, {}, {}
    for path in paths:
        lines = pathlib.Path(path).read_text().splitlines()
        block = None
        name = None
        via_layer = None
        for number, raw in enumerate(lines, 1):
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if block is None:
                if words[0] in LEF_BLOCKS and not (len(words) > 2 and words[-1] == ";"):
                    block, name = "skip", LEF_BLOCKS[words[0]] or words[1]
                elif words[0] in ("LAYER", "MACRO") and len(words) >= 2:
                    block, name = words[0], words[1]
                    if block == "MACRO":
                        macros[name] = {"class": None, "size": None}
                elif words[0] == "VIA" and len(words) >= 2:
                    block, name, via_layer = "VIA", words[1], None
                    vias[name] = []
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == name:
                block = None
                continue
            if block == "LAYER" and words[0] == "WIDTH" and name not in layers:
                layers[name] = float(words[1])
            elif block == "MACRO" and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif block == "MACRO" and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif block == "VIA":
                if words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT" and via_layer:
                    vias[name].append((via_layer, tuple(float(v) for v in words[1:5])))
                elif words[0] not in ("RESISTANCE", "DEFAULT", "Default"):
                    raise ParseError(f"{path}:{number}: unparsed line in VIA {name}: {raw.strip()}")
    return layers, vias, macros


def def_statements(path):
    """DEF statements (up to each ';') with the line each starts on."""
    text = pathlib.Path(path).read_text()
    line = 1
    start = 0
    for match in re.finditer(r";", text):
        chunk = text[start:match.start()]
        first = line + chunk[:len(chunk) - len(chunk.lstrip())].count("\n")
        line += text[start:match.end()].count("\n")
        start = match.end()
        yield first, chunk.strip()
    yield line, text[start:].strip()


def via_cuts(words, scale, number):
    """Cut boxes of a DEF via, from its rule's parameters or its RECTs."""
    if "VIARULE" in words:
        def pair(key):
            index = words.index(key)
            return int(words[index + 1]), int(words[index + 2])
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        cut_x, cut_y = pair("CUTSIZE")
        space_x, space_y = pair("CUTSPACING")
        rows, columns = pair("ROWCOL") if "ROWCOL" in words else (1, 1)
        offset = pair("ORIGIN") if "ORIGIN" in words else (0, 0)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        box = tuple(v / scale for v in (offset[0] - width / 2, offset[1] - height / 2,
                                        offset[0] + width / 2, offset[1] + height / 2))
        # the metal of an array is taken as its cuts' extent
        return {"cut": layers[1], "box": box, "cuts": rows * columns, "shapes": [(layer, box) for layer in layers],
                "pitch": ((cut_x + space_x) / scale, (cut_y + space_y) / scale), "grid": (rows, columns),
                "size": (cut_x / scale, cut_y / scale)}
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words))
    if not rects:
        raise ParseError(f"line {number}: via without rule or rectangles")
    cuts = [(layer, tuple(int(v) / scale for v in box)) for layer, *box in rects if layer.startswith("V")]
    if not cuts:
        raise ParseError(f"line {number}: via without cuts")
    layer = cuts[0][0]
    box = (min(c[1][0] for c in cuts), min(c[1][1] for c in cuts), max(c[1][2] for c in cuts), max(c[1][3] for c in cuts))
    shapes = [(layer, tuple(int(v) / scale for v in box)) for layer, *box in rects]
    return {"cut": layer, "box": box, "cuts": len(cuts), "rects": [c[1] for c in cuts], "shapes": shapes}


def place(box, origin, orient, size):
    """A master's box placed at a DEF origin and orientation."""
    width, height = size
    x0, y0, x1, y1 = box
    if orient in ("E", "W", "FE", "FW"):
        raise ParseError(f"orientation {orient} of a master with inner shapes")
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


class Layout:
    """One DEF: its grid, wiring, cells and macros, in microns."""

    def __init__(self, path, lef):
        self.layers, self.lef_vias, self.masters = lef
        self.path = path
        self.name = None
        self.scale = None
        self.vias = {}
        self.grid = collections.defaultdict(Shapes)
        self.signal = collections.defaultdict(Shapes)
        self.cells = Shapes()
        self.macros = Shapes()
        self.instances = []
        self.grid_arrays = collections.defaultdict(list)
        self.read()

    def read(self):
        section = None
        skipped = {"PROPERTYDEFINITIONS", "ROWS", "TRACKS", "GCELLGRID", "PINS", "NONDEFAULTRULES", "BLOCKAGES",
                   "REGIONS", "GROUPS", "FILLS", "STYLES", "PINPROPERTIES", "SCANCHAINS"}
        header = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "ROW", "TRACKS", "GCELLGRID", "HISTORY"}
        for number, statement in def_statements(self.path):
            words = statement.split()
            if not words:
                continue
            # END lines carry no ';', so they open the next statement
            while words and words[0] == "END":
                if len(words) > 1 and words[1] == "DESIGN":
                    return self.check()
                if len(words) < 2 or words[1] != section:
                    raise ParseError(f"{self.path}:{number}: unparsed line: {statement[:80]}")
                section = None
                words = words[2:]
            if not words:
                continue
            if section in skipped:
                continue
            if section == "VIAS":
                if words[0] != "-":
                    raise ParseError(f"{self.path}:{number}: unparsed line in VIAS: {statement[:80]}")
                self.vias[words[1]] = via_cuts(words, self.scale, number)
                continue
            if section == "COMPONENTS":
                self.component(words, number)
                continue
            if section in ("SPECIALNETS", "NETS"):
                self.net(words, number, section == "SPECIALNETS")
                continue
            if words[0] in skipped or words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                if words[0] == "TRACKS" or words[0] == "GCELLGRID":
                    continue
                section = words[0]
                continue
            if words[0] == "DESIGN":
                self.name = words[1]
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                self.scale = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(v) / self.scale for v in re.findall(r"-?\d+", statement)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] not in header:
                raise ParseError(f"{self.path}:{number}: unparsed line: {statement[:80]}")
        raise ParseError(f"{self.path}: no END DESIGN")

    def check(self):
        if self.scale is None or self.name is None:
            raise ParseError(f"{self.path}: no DESIGN or UNITS")

    def component(self, words, number):
        if words[0] != "-":
            raise ParseError(f"{self.path}:{number}: unparsed line in COMPONENTS: {' '.join(words)[:80]}")
        name, master = words[1], words[2]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                break
        else:
            return
        if master not in self.masters or self.masters[master]["size"] is None:
            raise ParseError(f"{self.path}:{number}: master {master} of {name} is in no LEF")
        x, y, orient = int(words[index + 2]) / self.scale, int(words[index + 3]) / self.scale, words[index + 5]
        if orient not in ORIENTS:
            raise ParseError(f"{self.path}:{number}: orientation {orient}")
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if self.masters[master]["class"] == "BLOCK":
            self.macros.add(box, master)
            self.instances.append((name, master, (x, y), orient, box))
        else:
            self.cells.add(box, master)

    def net(self, words, number, special):
        if words[0] != "-":
            raise ParseError(f"{self.path}:{number}: unparsed line in NETS: {' '.join(words)[:80]}")
        name = words[1]
        text = " ".join(words)
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b|\bNEW\b", text)[1:]:
            self.wire(part.split(), name, number, special)

    def wire(self, words, net, number, special):
        # LAYER [WIDTH] [+ SHAPE X] [+ STYLE N] [+ MASK N] ( x y [ext] ) ( x|* y|* ) [VIA] ... [+ RECT/VIRTUAL ...]
        layer = words[0]
        index = 1
        width = None
        if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
            width = int(words[index]) / self.scale
            index += 1
        points = []
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word == "+" and index + 1 < len(words) and words[index + 1] in NET_ATTRIBUTES:
                break
            elif word == "RECT" and index + 6 < len(words) and words[index + 1] == "(" and words[index + 6] == ")":
                x0, y0, x1, y1 = (int(v) / self.scale for v in words[index + 2:index + 6])
                anchor = points[-1]
                box = (anchor[0] + x0, anchor[1] + y0, anchor[0] + x1, anchor[1] + y1)
                (self.grid if special else self.signal)[layer].add(box, net)
                index += 7
            elif word == "+" and index + 1 < len(words) and words[index + 1] == "RECT":
                x0, y0, x1, y1 = (int(words[index + offset]) / self.scale for offset in (4, 5, 8, 9))
                (self.grid if special else self.signal)[words[index + 2]].add((x0, y0, x1, y1), net)
                index += 11
            elif word == "+" and index + 1 < len(words) and words[index + 1] == "VIRTUAL":
                index += 6
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                previous = points[-1] if points else None
                x = previous[0] if values[0] == "*" else int(values[0]) / self.scale
                y = previous[1] if values[1] == "*" else int(values[1]) / self.scale
                points.append((x, y))
                index = close + 1
            elif word in self.vias or word in self.lef_vias:
                self.via(word, points[-1], net, special, number)
                index += 1
            elif word in ("TAPER", "TAPERRULE"):
                index += 1 + (word == "TAPERRULE")
            elif word == "MASK" or re.fullmatch(r"N|S|E|W|FN|FS|FE|FW", word):
                index += 1 + (word == "MASK")
            else:
                raise ParseError(f"{self.path}:{number}: unparsed word {word!r} in the wiring of {net}")
        if width is None:
            if layer not in self.layers:
                raise ParseError(f"{self.path}:{number}: layer {layer} has no width in the LEF")
            width = self.layers[layer]
        half = width / 2
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            box = (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
            (self.grid if special else self.signal)[layer].add(box, net)

    def via(self, name, at, net, special, number):
        if name in self.vias:
            via = self.vias[name]
            shapes = via["shapes"]
            if special:
                self.grid_arrays[via["cut"]].append((at, via))
        else:
            shapes = self.lef_vias[name]
            if not any(layer.startswith("V") for layer, _ in shapes):
                raise ParseError(f"{self.path}:{number}: via {name} has no cut in the LEF")
        for layer, box in shapes:
            placed = (at[0] + box[0], at[1] + box[1], at[0] + box[2], at[1] + box[3])
            (self.grid if special else self.signal)[layer].add(placed, (net, "via"))

    def cut_count(self, layer, window):
        """Grid cuts of a via layer whose centres lie in a window."""
        total = 0
        for (x, y), via in self.grid_arrays[layer]:
            box = via["box"]
            if x + box[2] < window[0] or x + box[0] > window[2] or y + box[3] < window[1] or y + box[1] > window[3]:
                continue
            if "rects" in via:
                centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in via["rects"]]
            else:
                rows, columns = via["grid"]
                left = box[0] + via["size"][0] / 2
                bottom = box[1] + via["size"][1] / 2
                centres = [(left + c * via["pitch"][0], bottom + r * via["pitch"][1])
                           for r in range(rows) for c in range(columns)]
            total += sum(window[0] <= x + cx < window[2] and window[1] <= y + cy < window[3] for cx, cy in centres)
        return total


def rule_layers(rule):
    return [word for word in rule.split(".") if re.fullmatch(r"[A-Z]+\d*", word) and word not in ("S", "W", "A", "EN",
                                                                                                   "AUX", "EX")]


def classify(layout, masters, rule, box):
    """What a marker lies on, with the level it was found at."""
    layers = rule_layers(rule)
    if not layers:
        raise ParseError(f"rule {rule} names no layer")
    if layers[0] in CELL_LAYERS and any(True for _ in layout.cells.touching(box)):
        return "cell", layout.name
    for layer in layers:
        for _, tag in layout.grid[layer].touching(box, TOUCH):
            return ("grid via" if isinstance(tag, tuple) else "grid strap"), layout.name

    # A hardened macro is read in its own layout, in its own coordinates
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    memories = []
    for macro_box, master in layout.macros.touching(box, SRAM_EDGE):
        if master not in masters:
            memories.append(macro_box)
            continue
        if not (macro_box[0] <= x < macro_box[2] and macro_box[1] <= y < macro_box[3]):
            continue
        name, orient = next((name, orient) for name, _, _, orient, placed in layout.instances if placed == macro_box)
        sub = masters[master]
        inner = (box[0] - macro_box[0], box[1] - macro_box[1], box[2] - macro_box[0], box[3] - macro_box[1])
        local = place(inner, sub.die[:2], orient, (macro_box[2] - macro_box[0], macro_box[3] - macro_box[1]))
        kind, _ = classify(sub, masters, rule, local)
        return kind, f"{sub.name} {name}"

    for edges in memories:
        if (box[0] < edges[0] + SRAM_EDGE or box[2] > edges[2] - SRAM_EDGE
                or box[1] < edges[1] + SRAM_EDGE or box[3] > edges[3] - SRAM_EDGE):
            return "SRAM edge", layout.name
    for layer in layers:
        for _, tag in layout.signal[layer].touching(box, TOUCH):
            return ("signal via" if isinstance(tag, tuple) else "signal wire"), layout.name
    if memories:
        return "SRAM", layout.name
    return "nothing", layout.name


def read_markers(path):
    path = pathlib.Path(path)
    markers = []
    if path.suffix == ".lyrdb":
        root = ElementTree.parse(path).getroot()
        for item in root.iter("item"):
            rule = item.findtext("category", "").strip("'")
            for value in item.iter("value"):
                text = value.text or ""
                kind, _, shape = text.partition(": ")
                if kind not in ("polygon", "box", "edge-pair", "edge"):
                    raise ParseError(f"{path}: unparsed marker value {text[:60]!r}")
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", shape)]
                xs, ys = numbers[0::2], numbers[1::2]
                markers.append((rule, (min(xs), min(ys), max(xs), max(ys))))
        return markers
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise ParseError(f"{path}:{number}: unparsed line: {line[:80]}")
        try:
            markers.append((words[0], tuple(float(v) for v in words[1:])))
        except ValueError:
            raise ParseError(f"{path}:{number}: unparsed line: {line[:80]}") from None
    return markers


def report(title, counts, examples):
    print(f"{title}: {sum(counts.values())} markers")
    print(f"  {'rule':<14} {'lies on':<12} {'level':<10} {'markers':>8}  examples (lower left, um)")
    totals = collections.Counter()
    for (rule, _, _), count in counts.items():
        totals[rule] += count
    for key in sorted(counts, key=lambda k: (-totals[k[0]], k[0], -counts[k])):
        rule, kind, level = key
        print(f"  {rule:<14} {kind:<12} {level:<10} {counts[key]:>8}  {'; '.join(examples[key])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="the checked layout first, then the layouts of its hardened macros")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--markers", required=True, help="violations.txt or a window's .lyrdb")
    parser.add_argument("--box", nargs=4, type=float, action="append", default=[],
                        help="also break down the markers whose centre lies in x0 y0 x1 y1 (um)")
    parser.add_argument("--examples", type=int, default=3, help="coordinates shown for each rule and kind")
    parser.add_argument("--cuts", action="append", default=[], help="count the grid's cuts of this via layer in each box")
    arguments = parser.parse_args()

    try:
        for path in arguments.defs + arguments.lef + [arguments.markers]:
            if not pathlib.Path(path).is_file():
                raise ParseError(f"{path}: no such file")
        lef = read_lef(arguments.lef)
        layouts = [Layout(path, lef) for path in arguments.defs]
        masters = {layout.name: layout for layout in layouts[1:]}
        markers = read_markers(arguments.markers)
        groups = [("all", None)] + [("box {} {} {} {}".format(*box), box) for box in arguments.box]
        counts = {title: collections.Counter() for title, _ in groups}
        examples = {title: collections.defaultdict(list) for title, _ in groups}
        for rule, box in markers:
            kind, level = classify(layouts[0], masters, rule, box)
            key = (rule, kind, level.split()[0])
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            for title, window in groups:
                if window and not (window[0] <= x < window[2] and window[1] <= y < window[3]):
                    continue
                counts[title][key] += 1
                if len(examples[title][key]) < arguments.examples:
                    where = f" in {level.split()[1]}" if " " in level else ""
                    examples[title][key].append(f"({box[0]:.3f}, {box[1]:.3f}){where}")
    except (ParseError, OSError, ElementTree.ParseError, ValueError, IndexError) as error:
        print(f"drc_breakdown: {error}", file=sys.stderr)
        return 2

    print(f"markers from {arguments.markers}, layouts {', '.join(layout.name for layout in layouts)}")
    for title, window in groups:
        report(title, counts[title], examples[title])
        for layer in arguments.cuts if window else []:
            print(f"  grid cuts on {layer}: {layouts[0].cut_count(layer, window)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
