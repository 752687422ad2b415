#!/usr/bin/env python3
"""Netlist copy and eqcheck job file for one level's equivalence with its RTL."""

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def strip_ports(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist's {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port's driver stays and drives a plain wire
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def invert_output(text, top, port):
    # Bad case: the logic keeps the port's net under a new name, and an inverter drives the port
    body = re.search(r"module\s+" + re.escape(top) + r"\s*\(.*?\);", text, re.S).end()
    renamed, count = re.subn(r"\(\s*" + re.escape(port) + r"\s*\)", "(bad_case_net)", text[body:])
    if count == 0:
        fail(f"no cell pin on {port} in the netlist")
    end = renamed.index("endmodule")
    inverter = f" INVx2_ASAP7_75t_R bad_case_inverter (.A(bad_case_net), .Y({port}));\n"
    return text[:body] + "\n wire bad_case_net;\n" + renamed[:end] + inverter + renamed[end:]


def unknowns(findings):
    """Each unknown of the reference as its findings list it: the line, and the source line named
    by the warning that follows it, if any."""
    lines = findings.read_text().splitlines()
    found = []
    for number, line in enumerate(lines):
        if not line.startswith("x "):
            continue
        following = lines[number + 1] if number + 1 < len(lines) else ""
        place = re.match(r"warning (\S+:\d+):", following)
        found.append((line, place.group(1) if place else None))
    return found


def check_unknowns(findings, allowed):
    """With golden_x dont_care, the reference may hold only the unknowns that are allowed by place."""
    if not findings.is_file():
        fail(f"findings of the reference {findings} missing")
    found = unknowns(findings)
    for line, place in found:
        if place not in allowed:
            fail(f"the reference has an unknown that is not allowed: '{line}' at {place or 'no source line'}")
    places = {place for _, place in found}
    for place in allowed:
        if place not in places:
            fail(f"the allowed unknown at {place} is no longer in the reference")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the flow's netlist, copied into the inputs folder")
    parser.add_argument("--work", required=True, help="real working folder; inputs go into its in/ folder")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=0|1")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--control-rule", choices=["on", "off"], default="on")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free",
                        help="an unknown of the reference: a free value, or any value that serves")
    parser.add_argument("--allowed-x", nargs="*", default=[],
                        help="with --golden-x dont_care, the source lines whose unknowns may stand for any value")
    parser.add_argument("--findings", help="the reference's findings, which list its unknowns")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True, help="budget_wall_s")
    parser.add_argument("--memory", type=int, required=True, help="budget_rss_gb")
    parser.add_argument("--invert-output", help="bad case: invert this output's buffer in the copy")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    if work.resolve() != work or not work.is_absolute():
        fail(f"{work} is not a real absolute path")
    inputs = work / "in"
    for name in ("ref.v", "ref.v.boxes"):
        if not (inputs / name).is_file():
            fail(f"reference {inputs / name} missing")

    if args.golden_x == "dont_care":
        if not args.findings:
            fail("--golden-x dont_care needs --findings")
        check_unknowns(pathlib.Path(args.findings), args.allowed_x)

    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} missing")
    text = strip_ports(netlist.read_text(), args.top, args.remove_port)
    if args.invert_output:
        text = invert_output(text, args.top, args.invert_output)
    (inputs / "net.v").write_text(text)

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.control_rule == "off":
        lines.append("control_rule: off")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
