#!/usr/bin/env python3
"""Holds the macros or blocks of one speed grade's layout to their places in the other grade's."""

import argparse
import fnmatch
import re
import sys

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Miss(Exception):
    pass


def placements(path, patterns):
    """Master, location in um and orientation of each component whose master matches a pattern."""
    units = None
    found = {}
    inside = False
    ended = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise Miss(f"{path}: unparsed component '{' '.join(words)[:80]}'")
            name, master = words[1], words[2]
            if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
                continue
            place = PLACEMENT.search(" ".join(words))
            found[name] = (master, place and (int(place.group(2)), int(place.group(3)), place.group(4)))
    if units is None or not ended:
        raise Miss(f"{path}: no units or no whole COMPONENTS section")
    return {name: (master, place and (place[0] / units, place[1] / units, place[2]))
            for name, (master, place) in found.items()}


def where(place):
    return f"({place[0]:.3f}, {place[1]:.3f}) {place[2]}" if place else "unplaced"


def compare(reference, design, reference_path, design_path):
    failures = []
    for name in sorted(reference.keys() - design.keys()):
        failures.append(f"{name} ({reference[name][0]}) is missing from {design_path}")
    for name in sorted(design.keys() - reference.keys()):
        failures.append(f"{name} ({design[name][0]}) is not in {reference_path}")
    for name in sorted(reference.keys() & design.keys()):
        (master, place), (reference_master, reference_place) = design[name], reference[name]
        if master != reference_master:
            failures.append(f"{name} is a {master}, {reference_path} has a {reference_master}")
        elif place is None or reference_place is None:
            failures.append(f"{name} is {where(place)}, {reference_path} has it {where(reference_place)}")
        elif place[2] != reference_place[2] or abs(place[0] - reference_place[0]) > 0.0005 \
                or abs(place[1] - reference_place[1]) > 0.0005:
            failures.append(f"{name} is at {where(place)}, {reference_path} has it at {where(reference_place)}")
        else:
            print(f"same: {name} {master} at {where(place)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF of the grade whose places are kept")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the grade held to them")
    parser.add_argument("--master", action="append", required=True,
                        help="master name or glob pattern of the components compared")
    parser.add_argument("--expect", action="append", default=[],
                        help="for a bad case: a failure that must be reported; the run then passes only "
                             "if each is, and nothing else")
    args = parser.parse_args()

    try:
        reference = placements(args.reference, args.master)
        design = placements(args.def_file, args.master)
        if not reference:
            raise Miss(f"{args.reference} holds no component of {' '.join(args.master)}")
    except (Miss, OSError) as error:
        print(f"FAIL can't compare: {error}")
        print("grade floorplan: FAIL (not checked)")
        sys.exit(1)

    failures = compare(reference, design, args.reference, args.def_file)
    for line in failures:
        print("FAIL " + line)
    print(f"grade floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures, "
          f"{len(reference)} components of {' '.join(args.master)} in {args.reference})")
    if args.expect:
        unseen = [text for text in args.expect if not any(text in line for line in failures)]
        unexpected = [line for line in failures if not any(text in line for text in args.expect)]
        for text in unseen:
            print(f"bad case: expected a failure with '{text}', none was reported")
        for line in unexpected:
            print(f"bad case: failure not expected: {line}")
        print(f"bad case: {'caught' if not unseen and not unexpected else 'MISSED'}")
        sys.exit(1 if unseen or unexpected else 0)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
