import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_flow"


def run(build, pending):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_flow.py"), "demo",
                           "--build", str(build), "--pending", str(pending)],
                          capture_output=True, text=True)


def test_negative_slack_fails(tmp_path):
    result = run(CASES / "bad", tmp_path / "none")
    assert result.returncode == 1
    assert "FAIL setup_wns_ps -12.5" in result.stdout


def test_listed_slack_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("demo:slack  setup is 12 ps short at the tree\n")
    assert run(CASES / "bad", pending).returncode == 0


def test_met_slack_passes(tmp_path):
    assert run(CASES / "good", tmp_path / "none").returncode == 0


def test_missing_report_fails(tmp_path):
    assert run(tmp_path, tmp_path / "none").returncode == 1


def run_routed(log, pending):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_flow.py"), "demo",
                           "--build", str(CASES / "routed"), "--pending", str(pending),
                           "--route-log", str(CASES / "routed" / log)],
                          capture_output=True, text=True)


def test_route_log_with_violations_fails(tmp_path):
    result = run_routed("route_violations.log", tmp_path / "none")
    assert result.returncode == 1
    assert "FAIL 2 router DRC violations" in result.stdout


def test_clean_route_log_passes(tmp_path):
    result = run_routed("route_clean.log", tmp_path / "none")
    assert result.returncode == 0
    assert "router DRC violations 0" in result.stdout


def test_missing_route_log_fails(tmp_path):
    assert run_routed("none.log", tmp_path / "none").returncode == 1
