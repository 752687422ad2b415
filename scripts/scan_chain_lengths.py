#!/usr/bin/env python3
"""Joins the top's and the slice's chain reports into the lengths of the top's 38 scan ports.

Each report has one line 'chain N length L' for each of its level's chains. Top port 4s + c
reaches chain c of slice s through the clamps, and ports 32 to 37 are the top's own chains. A
top report that also lists ports 0 to 31 gives their lengths itself.
"""

import re
import sys

LINE = re.compile(r"chain (\d+) length (\d+)")
TOP_PORTS = 38


def read_report(path, chains):
    lengths = {}
    with open(path, encoding="utf-8") as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = LINE.fullmatch(line.strip())
            if not match:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain, length = int(match.group(1)), int(match.group(2))
            if chain not in chains or length < 1 or chain in lengths:
                raise SystemExit(f"{path}:{number}: unexpected chain {chain} or length {length}")
            lengths[chain] = length
    return lengths


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: scan_chain_lengths.py TOP_REPORT SLICE_REPORT OUTPUT")
    top = read_report(sys.argv[1], range(TOP_PORTS))
    slice_lengths = read_report(sys.argv[2], range(4))
    if sorted(slice_lengths) != [0, 1, 2, 3]:
        raise SystemExit(f"{sys.argv[2]}: chains 0 to 3 expected, found {sorted(slice_lengths)}")
    for port in range(32, TOP_PORTS):
        if port not in top:
            raise SystemExit(f"{sys.argv[1]}: top chain {port} missing")

    with open(sys.argv[3], "w", encoding="utf-8") as output:
        for port in range(TOP_PORTS):
            length = top.get(port, slice_lengths.get(port % 4)) if port < 32 else top[port]
            output.write(f"chain {port} length {length}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
