"""Message formats of laypnr's detailed route log, which the flow checks read through this module."""

import re

VIOLATIONS = re.compile(r"Number of violations = (\d+)")


def violation_counts(log):
    return VIOLATIONS.findall(log)


def route_log(counts):
    """A detailed route log as the router writes it, one violation count a pass, for the tests
    of the flow checks that read it."""
    return "".join(f"[INFO DRT-0199]   Number of violations = {n}.\n" for n in counts)
