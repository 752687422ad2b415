#!/usr/bin/env python3
"""Turns the stitching's chain reports into the scan port lengths that the scan shift bench reads."""

import re
import sys

# chain 0 scan_in[32] scan_out[32] flops 1779 lockups 0 first NAME last NAME
LINE = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) lockups (\d+) first \S+ last \S+")
TOP_PORTS = 38
SLICE_PORTS = 4


def read_report(path, ports):
    lengths = {}
    with open(path, encoding="utf-8") as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = LINE.fullmatch(line.strip())
            if not match:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            port_in, port_out, flops = int(match.group(2)), int(match.group(3)), int(match.group(4))
            if port_in != port_out or port_in not in ports or flops < 1 or port_in in lengths:
                raise SystemExit(f"{path}:{number}: unexpected chain on scan_in[{port_in}] "
                                 f"and scan_out[{port_out}] with {flops} flops")

            # A lockup latch passes its bit in the same cycle, so the flops alone set the length
            lengths[port_in] = flops
    return lengths


def write_lengths(path, lengths, ports):
    with open(path, "w", encoding="utf-8") as output:
        for port in ports:
            output.write(f"chain {port} length {lengths[port]}\n")


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: scan_chain_lengths.py [TOP_REPORT] SLICE_REPORT OUTPUT")
    slice_lengths = read_report(sys.argv[-2], range(SLICE_PORTS))
    if sorted(slice_lengths) != list(range(SLICE_PORTS)):
        raise SystemExit(f"{sys.argv[-2]}: chains on ports 0 to 3 expected, found {sorted(slice_lengths)}")
    if len(sys.argv) == 3:
        write_lengths(sys.argv[2], slice_lengths, range(SLICE_PORTS))
        return 0

    # Top port 4s + c reaches chain c of slice s through the clamps
    top = read_report(sys.argv[1], range(TOP_PORTS))
    for port in range(32, TOP_PORTS):
        if port not in top:
            raise SystemExit(f"{sys.argv[1]}: top chain on port {port} missing")
    lengths = {port: top.get(port, slice_lengths[port % 4]) for port in range(TOP_PORTS)}
    write_lengths(sys.argv[3], lengths, range(TOP_PORTS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
