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


def unrouted_nets(path):
    """Nets of a routed DEF that join two or more pins and have no wire, and the count of all nets."""
    text = path.read_text(errors="replace")
    section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS\b", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path.name} has no whole NETS section")
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise ValueError(f"{path.name} declares {section.group(1)} nets and holds {len(statements)}")
    unrouted = []
    for statement in statements:
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if match is None:
            raise ValueError(f"unparsed net in {path.name}: {statement[:80]}")
        connections, _, options = match.group(2).partition("+")
        pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", connections)
        wired = re.search(r"\b(ROUTED|FIXED|COVER|NOSHIELD)\b", options + match.group(2))
        if len(pins) >= 2 and not wired:
            unrouted.append(match.group(1))
    return unrouted, len(statements)


def routed_def(build, given):
    """The level's routed DEF: the one given, or the one in its out folder beside placed.def."""
    if given:
        return pathlib.Path(given)
    found = sorted(path for path in (build / "out").glob("*.def") if path.name != "placed.def")
    return found[0] if len(found) == 1 else None


def figure(text, name):
    match = re.search(rf"^{name}\s+(-?[0-9.]+)\s*$", text, re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--route-log", help="the detailed route's log, where it is not the flow's own")
    parser.add_argument("--def", dest="routed_def", help="the routed DEF, where it is not the level's own in out/")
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

        # Unrouted nets, from the wires of the routed DEF, since the router's log gives no count
        layout = routed_def(build, args.routed_def)
        if layout is None or not layout.exists():
            faults.append(("routing", f"no routed DEF for the unrouted nets ({layout or build / 'out'})"))
        else:
            try:
                unrouted, total = unrouted_nets(layout)
            except ValueError as error:
                faults.append(("routing", f"unrouted nets unknown: {error}"))
            else:
                if unrouted:
                    names = ", ".join(unrouted[:5]) + (" and more" if len(unrouted) > 5 else "")
                    faults.append(("routing", f"{len(unrouted)} unrouted nets of {total} in {layout.name} ({names})"))
                else:
                    print(f"{args.level}: unrouted nets 0 of {total} ({layout.name})")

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
