import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_flow"
sys.path.insert(0, str(ROOT / "tools"))
import router_log  # noqa: E402  (the router's log format is kept under tools/)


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


def run_routed(log, pending, layout=None):
    extra = ["--def", str(layout)] if layout else []
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_flow.py"), "demo",
                           "--build", str(CASES / "routed"), "--pending", str(pending),
                           "--route-log", str(log)] + extra,
                          capture_output=True, text=True)


def written_log(tmp_path, counts):
    """A routing log of the given violation counts, one a pass, written by the router's format."""
    log = tmp_path / "route.log"
    log.write_text(router_log.route_log(counts))
    return log


def test_route_log_with_violations_fails(tmp_path):
    result = run_routed(written_log(tmp_path, [4, 2]), tmp_path / "none")
    assert result.returncode == 1
    assert "FAIL 2 router DRC violations" in result.stdout


def test_clean_route_log_passes(tmp_path):
    result = run_routed(written_log(tmp_path, [3, 0]), tmp_path / "none")
    assert result.returncode == 0
    assert "router DRC violations 0" in result.stdout
    assert "unrouted nets 0 of 4 (demo.def)" in result.stdout


def test_unrouted_net_fails(tmp_path):
    result = run_routed(written_log(tmp_path, [3, 0]), tmp_path / "none", CASES / "unrouted.def")
    assert result.returncode == 1
    assert "FAIL 1 unrouted nets of 4 in unrouted.def (first_out)" in result.stdout


def test_listed_unrouted_net_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("demo:routing  one net left open at the macro\n")
    result = run_routed(written_log(tmp_path, [3, 0]), pending, CASES / "unrouted.def")
    assert result.returncode == 0
    assert "listed in pending as demo:routing" in result.stdout


def test_def_without_nets_fails(tmp_path):
    result = run_routed(written_log(tmp_path, [3, 0]), tmp_path / "none", CASES / "no_nets.def")
    assert result.returncode == 1
    assert "FAIL unrouted nets unknown: no_nets.def has no whole NETS section" in result.stdout


def test_def_cut_in_its_nets_fails(tmp_path):
    result = run_routed(written_log(tmp_path, [3, 0]), tmp_path / "none", CASES / "cut_nets.def")
    assert result.returncode == 1
    assert "FAIL unrouted nets unknown: cut_nets.def has no whole NETS section" in result.stdout


def test_missing_def_fails(tmp_path):
    result = run_routed(written_log(tmp_path, [3, 0]), tmp_path / "none", tmp_path / "none.def")
    assert result.returncode == 1
    assert "FAIL no routed DEF for the unrouted nets" in result.stdout


def test_missing_route_log_fails(tmp_path):
    assert run_routed(tmp_path / "none.log", tmp_path / "none").returncode == 1
