import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "gds_xor.py"
GENERATOR = ROOT / "tests" / "cases" / "gds_xor" / "make_cases.py"
CASES = ROOT / "build" / "gds_xor_cases"


def python():
    interpreter = os.environ.get("PYTHON_EXE")
    assert interpreter, "PYTHON_EXE is not set, so there is no interpreter with KLayout's Python module"
    return interpreter


@pytest.fixture(scope="module")
def cases():
    result = subprocess.run([python(), str(GENERATOR), "--out", str(CASES)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return CASES


def run(*arguments):
    return subprocess.run([python(), str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def compare(cases, after, *arguments):
    return run("--before", cases / "base.gds", "--after", cases / after, *arguments)


def test_metal_only_change_passes(cases):
    result = compare(cases, "good_after.gds")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "front-end and M1: identical" in result.stdout
    assert "differs: V1 (21/0) 1 shape 0.00032 um2" in result.stdout
    assert "differs: M2 (20/0) 1 shape 0.00090 um2" in result.stdout
    assert "cell xor_via1 only in after: draws only via and metal layers" in result.stdout
    assert "FAIL" not in result.stdout


def test_cell_moved_by_one_site_fails(cases):
    result = compare(cases, "bad_moved.gds")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL front-end differs: Active (11/0)" in result.stdout
    assert "FAIL M1 differs: M1 (19/0)" in result.stdout
    assert "front-end and M1: DIFFER" in result.stdout


def test_master_swapped_for_one_of_the_same_size_fails(cases):
    result = compare(cases, "bad_swapped.gds")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cells defined differently in the two files: 1 (xor_block)" in result.stdout
    assert "FAIL front-end differs: LISD (17/0)" in result.stdout
    assert "FAIL M1 differs: M1 (19/0)" in result.stdout


@pytest.mark.parametrize("after", ["bad_moved.gds", "bad_swapped.gds"])
def test_expect_catches_each_bad_case(cases, after):
    result = compare(cases, after, "--expect", "front-end differs: V0 (18/0)", "--expect", "M1 differs: M1 (19/0)")
    assert result.returncode == 0, result.stdout
    assert "bad case: caught" in result.stdout


def test_expect_on_the_good_case_is_a_miss(cases):
    result = compare(cases, "good_after.gds", "--expect", "front-end differs")
    assert result.returncode == 1
    assert "bad case: MISSED" in result.stdout


@pytest.mark.parametrize("after", ["good_after.gds", "bad_moved.gds", "bad_swapped.gds", "moved_macro.gds"])
def test_changed_area_gives_the_whole_layout_result(cases, after):
    def findings(result):
        return [line for line in result.stdout.splitlines() if not line.startswith(("compared area", "gds xor:"))]

    confined = compare(cases, after)
    whole = compare(cases, after, "--full")
    assert confined.returncode == whole.returncode
    assert findings(confined) == findings(whole)


def test_moved_macro_without_shapes_fails(cases):
    result = compare(cases, "moved_macro.gds")
    assert result.returncode == 1
    assert "FAIL front-end differs: 2 placements of cells without shapes differ" in result.stdout


def test_unknown_layer_fails(cases):
    result = compare(cases, "unknown_layer.gds")
    assert result.returncode == 1
    assert "FAIL unknown layer 200/0 in after: not in the kit's layer map" in result.stdout


def test_unreadable_file_fails(cases):
    result = compare(cases, "not_gds.gds")
    assert result.returncode == 2
    assert "read error in" in result.stdout


def test_missing_file_fails(cases, tmp_path):
    result = run("--before", cases / "base.gds", "--after", tmp_path / "after.gds")
    assert result.returncode == 2
    assert "no such file" in result.stdout


def test_empty_input_fails(cases):
    result = compare(cases, "empty.gds")
    assert result.returncode == 2
    assert "empty input" in result.stdout


def test_two_top_cells_need_a_name(cases):
    result = compare(cases, "two_tops.gds")
    assert result.returncode == 2
    assert "2 top cells" in result.stdout
    assert compare(cases, "two_tops.gds", "--top", "xor_top").returncode == 0


def test_report_lists_every_layer(cases, tmp_path):
    report = tmp_path / "xor.txt"
    result = compare(cases, "good_after.gds", "--report", report)
    assert result.returncode == 0
    rows = report.read_text().splitlines()
    assert "via and metal,V1 (21/0),yes,yes,1,0.00032,0" in rows
    assert "front-end,V0 (18/0),yes,yes,0,0.00000,0" in rows
    assert "M1,M1 (19/0),yes,yes,0,0.00000,0" in rows
