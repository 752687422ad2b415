#!/usr/bin/env python3
"""Map of a global route's congestion report over the top's outline and slices, as a PNG."""
import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).parent))
from shrink_image import write_png  # noqa: E402

# Colours: outline, slices, and gcell edges over capacity by 1, 2 and 3 or more tracks
BACKGROUND = (0, 0, 0)
SLICE = (90, 110, 130)
OVER = [(255, 230, 60), (255, 140, 0), (230, 20, 20)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the top with its slices placed")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--slice", default="rcm_slice", help="macro name of the slices")
    parser.add_argument("--size", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="slice size in um, as in its abstract")
    parser.add_argument("--scale", type=float, default=0.5, help="um per pixel")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    width, height = int(die[2] / args.scale) + 1, int(die[3] / args.scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def fill(x0, y0, x1, y1, colour):
        left, right = int(x0 / args.scale), max(int(x1 / args.scale), int(x0 / args.scale) + 1)
        low, high = int(y0 / args.scale), max(int(y1 / args.scale), int(y0 / args.scale) + 1)
        image[height - high:height - low, left:right] = colour

    pattern = r"- \S+ " + args.slice + r" \+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \)"
    for x, y in re.findall(pattern, text):
        fill(float(x) / units, float(y) / units, float(x) / units + args.size[0], float(y) / units + args.size[1], SLICE)

    count = 0
    for block in open(args.report).read().split("violation type:")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
        if not box or not usage:
            sys.exit(f"unreadable entry in {args.report}: {block.strip()[:80]}")
        over = int(usage.group(2)) - int(usage.group(1))
        fill(*map(float, box.groups()), OVER[min(max(over, 1), 3) - 1])
        count += 1
    write_png(args.output, image)
    print(f"{count} gcell edges over capacity drawn")


if __name__ == "__main__":
    main()
