#!/usr/bin/env python3
"""Hold the hand-off STA sessions' worst slacks to sign-off's figures of the same build."""

import argparse
import json
import sys

KEYS = ("level", "mode", "corner", "setup_slack_ps", "hold_slack_ps")


class CompareError(Exception):
    pass


def read_result(path):
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2:
                    values[fields[0]] = fields[1]
    except OSError as error:
        raise CompareError(f"can't read {path}: {error.strerror}")
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise CompareError(f"{path} has no {', '.join(missing)}")
    for key in ("setup_slack_ps", "hold_slack_ps"):
        try:
            values[key] = float(values[key])
        except ValueError:
            raise CompareError(f"{path}: {key} is not a number: {values[key]}")
    return values


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise CompareError(f"can't read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CompareError(f"can't parse {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise CompareError(f"{path} has no figures")
    return figures


def signoff_ps(figures, path, side, result):
    name = f"{side}_slack_{result['mode']}_{result['corner']}_ns"
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise CompareError(f"{path} has no figure {name}")
    return value * 1000.0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", help="a session's worst slacks (level, mode, corner, setup_slack_ps, hold_slack_ps)")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="sign-off's report.json of a level")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    args = parser.parse_args(argv)

    reports = {}
    for item in args.signoff:
        level, separator, path = item.partition("=")
        if not separator or not level or not path:
            print(f"compare: --signoff wants LEVEL=REPORT, not {item}", file=sys.stderr)
            return 1
        reports[level] = path

    rows = []
    failures = []
    figures = {}
    for path in args.results:
        try:
            result = read_result(path)
            level = result["level"]
            if level not in reports:
                raise CompareError(f"{path}: no sign-off report given for {level}")
            if level not in figures:
                figures[level] = read_figures(reports[level])
            row = [level, result["mode"], result["corner"]]
            for side in ("setup", "hold"):
                ours = result[f"{side}_slack_ps"]
                theirs = signoff_ps(figures[level], reports[level], side, result)
                difference = ours - theirs
                row += [ours, theirs, difference]
                if abs(difference) > args.tolerance_ps:
                    failures.append(f"{level} {result['mode']} {result['corner']} {side}: {ours:.1f} ps against "
                                    f"sign-off's {theirs:.1f} ps, {difference:+.1f} ps apart")
            rows.append(row)
        except CompareError as error:
            failures.append(str(error))

    header = ("level", "mode", "corner", "setup", "sign-off", "diff", "hold", "sign-off", "diff")
    print("{:10} {:9} {:6} {:>9} {:>9} {:>6} {:>9} {:>9} {:>6}".format(*header))
    for row in rows:
        print("{:10} {:9} {:6} {:9.1f} {:9.1f} {:+6.1f} {:9.1f} {:9.1f} {:+6.1f}".format(*row))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(rows)} sessions within {args.tolerance_ps:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
