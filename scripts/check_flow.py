#!/usr/bin/env python3
"""Fails a level whose last flow stage has negative slack, router DRC violations or unrouted nets
that signoff/pending does not list."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tools"))
import router_log  # noqa: E402

STAGES = ["6_final", "5_route", "4_cts", "3_place"]


def pending_rows(path):
    rows = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                rows.add(line.split()[0])
    return rows


def listed(rows, level, check):
    return f"{level}:{check}" in rows or f"{level}:*" in rows


def figure(text, name):
    match = re.search(rf"^{name}\s+(-?[0-9.]+)\s*$", text, re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--route-log", help="the detailed route's log, where it is not the flow's own")
    args = parser.parse_args()

    build = pathlib.Path(args.build) / args.level
    rows = pending_rows(pathlib.Path(args.pending))
    faults = []

    # Slack of the last stage reached
    report = next((build / "reports" / f"{stage}.txt" for stage in STAGES
                   if (build / "reports" / f"{stage}.txt").exists()), None)
    if report is None:
        print(f"{args.level}: no stage report under {build / 'reports'}")
        return 1
    text = report.read_text(errors="replace")
    for name, check in (("setup_wns_ps", "slack"), ("hold_wns_ps", "slack")):
        value = figure(text, name)
        if value is None:
            faults.append((check, f"{name} missing from {report.name}"))
        elif value < 0:
            faults.append((check, f"{name} {value} in {report.name}"))
        else:
            print(f"{args.level}: {name} {value} ({report.stem})")

    # Router's own checks, once the level is routed
    route_log = build / "flow" / "logs" / "asap7" / args.level / "base" / "5_2_route.log"
    if args.route_log:
        route_log = pathlib.Path(args.route_log)
    if report.stem in ("5_route", "6_final"):
        if not route_log.exists():
            faults.append(("routing", f"{route_log} missing"))
        else:
            log = route_log.read_text(errors="replace")
            counts = router_log.violation_counts(log)
            if not counts:
                faults.append(("routing", "no violation count in the routing log"))
            elif int(counts[-1]) > 0:
                faults.append(("routing", f"{counts[-1]} router DRC violations"))
            else:
                print(f"{args.level}: router DRC violations 0")
            unrouted = router_log.unrouted_counts(log)
            if unrouted and int(unrouted[-1]) > 0:
                faults.append(("routing", f"{unrouted[-1]} unrouted nets"))

    failed = 0
    for check, text in faults:
        if listed(rows, args.level, check):
            print(f"{args.level}: {text} (listed in pending as {args.level}:{check})")
        else:
            print(f"{args.level}: FAIL {text}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
