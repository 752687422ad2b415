"""Message formats of laypnr's detailed route log, which the flow checks read through this module."""

import re

VIOLATIONS = re.compile(r"Number of violations = (\d+)")
UNROUTED = re.compile(r"(\d+) unrouted net", re.I)


def violation_counts(log):
    return VIOLATIONS.findall(log)


def unrouted_counts(log):
    return UNROUTED.findall(log)
