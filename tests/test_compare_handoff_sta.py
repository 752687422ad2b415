import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff"


def run(*results, report=CASES / "report.json"):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_handoff_sta.py"),
                           "--signoff", f"rcm_slice={report}", *[str(CASES / name) for name in results]],
                          capture_output=True, text=True)


def test_equal_figures_pass():
    result = run("func_SS.txt")
    assert result.returncode == 0, result.stdout
    assert "PASS 1 sessions" in result.stdout


def test_hold_three_ps_off_fails():
    result = run("func_SS.txt", "func_FF_hold_off.txt")
    assert result.returncode == 1
    assert "FAIL rcm_slice func FF hold: 5.1 ps against sign-off's 8.1 ps, -3.0 ps apart" in result.stdout


def test_missing_figure_fails():
    result = run("shift_SS_no_figure.txt")
    assert result.returncode == 1
    assert "has no figure setup_slack_shift_SS_ns" in result.stdout


def test_unparsed_result_fails():
    result = run("func_TT_unparsed.txt")
    assert result.returncode == 1
    assert "has no hold_slack_ps" in result.stdout


def test_missing_result_or_report_fails(tmp_path):
    assert run("func_SS_missing.txt").returncode == 1
    assert run("func_SS.txt", report=tmp_path / "report.json").returncode == 1
    broken = tmp_path / "broken.json"
    broken.write_text("{")
    assert run("func_SS.txt", report=broken).returncode == 1
