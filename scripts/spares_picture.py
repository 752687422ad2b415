#!/usr/bin/env python3
"""Picture of a level's spare groups, drawn from its DEF with the spare check's reader: macros and
hardened blocks in blue, logic cells in grey, each spare group as a red square (a synchronizer group
in yellow) with a faint ring at the reach that the plan asks for (about 25 um). Given a metal-only
ECO's lists, it draws the cells that the ECO connected in green and each net that it routed again as
straight lines from its driver to its other pins, in cyan. It serves the run records of the plan's
section Release 1.3 (spare cells, A1).
"""

import argparse
import math
import sys

import numpy

from check_spares import InputError, Layout, Lef, Check, centre_and_box, classify
from shrink_image import write_png

BACKGROUND = (0, 0, 0)
CORE = (40, 40, 40)
MACRO = (120, 160, 220)
LOGIC = (150, 150, 150)
SPARE = (230, 40, 40)
SYNC = (250, 220, 40)
RING = (110, 30, 30)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--resolution", type=float, default=0.25, help="um a pixel")
    parser.add_argument("--reach", type=float, default=25.0, help="ring radius in um")
    parser.add_argument("--cells", help="file of cell names to draw as connected by an ECO")
    parser.add_argument("--nets", help="file of net names to draw as routed again by an ECO")
    parser.add_argument("--rings", action="store_true", help="draw each group's reach")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        layout = Layout(args.def_file, Lef(args.lef))
    except InputError as error:
        sys.exit(f"spares picture: {error}")
    groups, logic = classify(layout, Check())
    if not groups:
        sys.exit("spares picture: no spare group in the layout")

    boxes = {name: centre_and_box(layout, name) for name, (master, place) in layout.components.items()
             if place is not None}
    width = max(box[2] for _, box in boxes.values())
    height = max(box[3] for _, box in boxes.values())
    scale = 1.0 / args.resolution
    columns = int(math.ceil(width * scale)) + 1
    rows = int(math.ceil(height * scale)) + 1
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[:, :] = CORE

    def fill(box, colour, grow=0):
        x0, y0, x1, y1 = (int(value * scale) for value in box)
        x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
        image[max(rows - 1 - y1, 0):max(rows - y0, 0), max(x0, 0):max(x1 + 1, 0)] = colour

    for name, (master, place) in layout.components.items():
        if place is not None and not layout.lef.kind[master].startswith("CORE"):
            fill(boxes[name][1], MACRO)
    for name in logic:
        fill(boxes[name][1], LOGIC)
    reach = args.reach * scale
    for group in (groups.values() if isinstance(groups, dict) else groups):
        points = [boxes[name][0] for name in group.cells.values()]
        cx = sum(p[0] for p in points) / len(points) * scale
        cy = sum(p[1] for p in points) / len(points) * scale
        for step in (range(720) if args.rings else ()):
            angle = step * math.pi / 360
            x, y = int(cx + reach * math.cos(angle)), int(cy + reach * math.sin(angle))
            if 0 <= x < columns and 0 <= y < rows:
                image[rows - 1 - y, x] = RING
        for name in group.cells.values():
            fill(boxes[name][1], SYNC if group.synchronizer else SPARE, grow=2)
    def line(a, b, colour):
        (ax, ay), (bx, by) = (a[0] * scale, a[1] * scale), (b[0] * scale, b[1] * scale)
        steps = int(max(abs(bx - ax), abs(by - ay))) + 1
        for k in range(steps + 1):
            x = int(ax + (bx - ax) * k / steps)
            y = int(ay + (by - ay) * k / steps)
            if 0 <= x < columns and 0 <= y < rows:
                image[max(rows - 2 - y, 0):rows - y, x:x + 2] = colour

    drawn = 0
    if args.nets:
        names = open(args.nets, encoding="utf-8").read().split()
        for name in names:
            pins = [boxes[instance][0] for instance, pin in layout.nets.get(name, []) if instance in boxes]
            if not pins and name not in layout.nets:
                sys.exit(f"spares picture: no net {name} in the layout")
            for other in pins[1:]:
                line(pins[0], other, (40, 220, 230))
            drawn += 1
    if args.cells:
        for name in open(args.cells, encoding="utf-8").read().split():
            if name not in boxes:
                sys.exit(f"spares picture: no cell {name} in the layout")
            fill(boxes[name][1], (40, 230, 60), grow=3)
    write_png(args.out, image)
    if drawn:
        print(f"spares picture: {drawn} nets drawn")
    print(f"spares picture: {len(groups)} groups, {columns} x {rows} pixels, {args.out}")


if __name__ == "__main__":
    main()
