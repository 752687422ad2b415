import csv
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def short_rows(path):
    """Line numbers and field counts of rows that do not match the header."""
    with open(path, newline="") as table:
        rows = list(csv.reader(table, strict=True))
    assert rows, f"{path} is empty"
    width = len(rows[0])
    return [(number, len(row)) for number, row in enumerate(rows[1:], start=2) if len(row) != width]


def test_every_run_has_the_header_fields():
    assert short_rows(ROOT / "runs" / "runs.csv") == []


def test_unquoted_comma_is_reported():
    assert short_rows(ROOT / "tests" / "cases" / "runs_unquoted_comma.csv") == [(4, 14)]
