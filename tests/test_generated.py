import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def test_feed_points_follow_the_bumps(tmp_path):
    output = tmp_path / "sources.toml"
    subprocess.run([sys.executable, "scripts/power_sources.py", "flow/rcm_top/bumps.csv", "-o", str(output)],
                   cwd=ROOT, check=True)
    assert output.read_text() == (ROOT / "signoff" / "rcm_top.sources.toml").read_text()


def test_feed_points_need_every_supply(tmp_path):
    bumps = tmp_path / "bumps.csv"
    bumps.write_text("bump,net,layer,x,y\nB0,VDD,M9,1.0,2.0\nB1,VSS,M9,3.0,4.0\n")
    result = subprocess.run([sys.executable, "scripts/power_sources.py", str(bumps)], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "VDD_RING" in result.stderr
