import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "case_analysis"
KIT_LIB = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [KIT_LIB / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", KIT_LIB / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"]


def run(netlist, liberty=LIBERTY, **modes):
    command = [sys.executable, str(ROOT / "scripts" / "check_case_analysis.py"), "--netlist", str(netlist),
               "--rtl", str(ROOT / "rtl" / "slice" / "rcm_slice.sv"), "--root", str(ROOT)]
    for path in liberty:
        command += ["--liberty", str(path)]
    command += [f"{mode}={path}" for mode, path in modes.items()]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def grade_files(folder):
    return {mode: folder / f"rcm_slice_{mode}.sdc" for mode in ("func", "views", "mbist")}


def mended_1200(tmp_path):
    """The 1.2 GHz grade's mode files with the ECO's constraint patch applied to a copy."""
    (tmp_path / "constraints").mkdir()
    for path in grade_files(ROOT / "constraints").values():
        shutil.copy(path, tmp_path / "constraints")
    with open(ROOT / "eco" / "event_order" / "constraints.patch") as patch:
        subprocess.run(["patch", "-s", "-p1", "-d", str(tmp_path)], stdin=patch, check=True)
    return grade_files(tmp_path / "constraints")


def test_mended_1400_files_pass():
    result = run(CASES / "slice.v", **grade_files(ROOT / "constraints" / "1400"))
    assert result.returncode == 0, result.stdout
    assert "fixes bist_select_tx at 0" in result.stdout
    assert "fixes bist_select_tx at 1" in result.stdout


def test_mended_1200_files_pass(tmp_path):
    result = run(CASES / "slice.v", **mended_1200(tmp_path))
    assert result.returncode == 0, result.stdout


def test_inverted_files_fail():
    result = run(CASES / "slice.v", **grade_files(CASES / "inverted"))
    assert result.returncode == 1
    for mode, needed, fixed in (("func", 0, 1), ("views", 0, 1), ("mbist", 1, 0)):
        for register in ("bist_select_desc", "bist_select_rx", "bist_select_tx"):
            assert f"{register} at {fixed}, and {mode} needs {needed}" in result.stdout


def test_q_output_matches_nothing():
    result = run(CASES / "slice_q_output.v", **grade_files(ROOT / "constraints" / "1400"))
    assert result.returncode == 1
    assert "matches nothing in the netlist" in result.stdout


def test_inverted_data_input_fails():
    result = run(CASES / "slice_inverted_data.v", func=ROOT / "constraints" / "1400" / "rcm_slice_func.sdc")
    assert result.returncode == 1
    assert "fixes bist_select_tx at 1, and func needs 0" in result.stdout
    assert "FAIL" not in next(line for line in result.stdout.splitlines() if "bist_select_desc" in line)


def test_missing_flop_fails():
    result = run(CASES / "slice_missing_flop.v", **grade_files(ROOT / "constraints" / "1400"))
    assert result.returncode == 1
    assert "FAIL no flop of register bist_select_desc" in result.stdout


def test_file_without_select_line_fails():
    result = run(CASES / "slice.v", func=CASES / "no_select.sdc")
    assert result.returncode == 1
    assert "has no case analysis on the BIST select flops" in result.stdout


def test_unparsed_line_fails():
    result = run(CASES / "slice.v", func=CASES / "unparsed.sdc")
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_missing_liberty_fails(tmp_path):
    result = run(CASES / "slice.v", liberty=[tmp_path / "none.lib"],
                 func=ROOT / "constraints" / "1400" / "rcm_slice_func.sdc")
    assert result.returncode == 1
    assert "none.lib is missing" in result.stdout
