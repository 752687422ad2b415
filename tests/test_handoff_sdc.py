import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = pathlib.Path("tests") / "cases" / "handoff"


def run(raw, output):
    return subprocess.run([sys.executable, "scripts/handoff_sdc.py", str(CASES / raw),
                           "--calls", str(CASES / "mode.calls"), "--level", "demo", "--mode", "func",
                           "--source", str(CASES / "mode.sdc"), "--layout", "final.odb", "-o", str(output)],
                          cwd=ROOT, capture_output=True, text=True)


def test_reasons_copied(tmp_path):
    result = run("mode.raw.sdc", tmp_path / "out.sdc")
    assert result.returncode == 0, result.stderr
    lines = (tmp_path / "out.sdc").read_text().splitlines()
    select = lines.index("set_case_analysis 0 [get_pins {bist_select_rx$_DFF_P_/QN}]")
    assert lines[select - 1] == "# The select flops hold the SRAMs on the slice's logic"
    # the second pin of the same call gets no second copy
    assert lines[select + 1].startswith("set_case_analysis 0 [get_pins {bist_select_tx")
    scan = lines.index("set_case_analysis 0 [get_ports {scan_en}]")
    assert lines[scan - 1] == "# Test mode: scan shift off"


def test_plain_and_corner_free(tmp_path):
    assert run("mode.raw.sdc", tmp_path / "out.sdc").returncode == 0
    text = (tmp_path / "out.sdc").read_text()
    assert "generated-by" not in text and "-library" not in text
    assert text.count("set_timing_derate") == 1
    assert "u_queue.storage[4][10]$_DFFE_PP_/CLK" in text.split("set_input_delay")[0]


def test_exception_without_reason_fails(tmp_path):
    result = run("unexplained.raw.sdc", tmp_path / "out.sdc")
    assert result.returncode == 1
    assert "no comment gives the reason for set_max_delay" in result.stderr
    assert not (tmp_path / "out.sdc").exists()


def test_sourced_file_fails(tmp_path):
    result = run("sourcing.raw.sdc", tmp_path / "out.sdc")
    assert result.returncode == 1
    assert "still reads another file" in result.stderr
