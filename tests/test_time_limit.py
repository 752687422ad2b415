import pathlib
import subprocess
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIMIT = ROOT / "scripts" / "time_limit.sh"


def run(*arguments):
    return subprocess.run(["bash", str(LIMIT), *arguments], capture_output=True, text=True)


def test_run_past_its_limit_fails():
    start = time.monotonic()
    result = run("1", "bash", "-c", "sleep 30; exit 0")
    assert result.returncode == 124
    assert "FAIL time limit: stopped after 1 s" in result.stdout
    assert time.monotonic() - start < 20


def test_children_end_with_the_step(tmp_path):
    marker = tmp_path / "late"
    run("1", "bash", "-c", f"(sleep 3; touch {marker}) & wait")
    time.sleep(4)
    assert not marker.exists()


def test_exit_status_within_the_limit():
    assert run("30", "true").returncode == 0
    result = run("30", "bash", "-c", "exit 3")
    assert result.returncode == 3
    assert "time limit" not in result.stdout


def test_bad_limit_refused():
    assert run("0", "true").returncode == 2
    assert run("soon", "true").returncode == 2
