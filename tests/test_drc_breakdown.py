import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "drc_breakdown"


def run(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "drc_breakdown.py"), "--lef", str(CASES / "tech.lef"),
                           *map(str, arguments)], capture_output=True, text=True)


def rows(output):
    found = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) >= 4 and "." in words[0] and words[-1] != "um)":
            count = next(word for word in words[1:] if word.isdigit())
            kind = " ".join(words[1:words.index(count) - 1])
            found[words[0], kind] = int(count)
        if line.startswith("box"):
            break
    return found


def test_each_marker_lies_on_its_shape():
    result = run("--def", CASES / "block.def", "--markers", CASES / "markers.txt")
    assert result.returncode == 0, result.stderr
    assert rows(result.stdout) == {
        ("V2.M3.AUX.2", "grid via"): 1,
        ("M3.S.5", "grid strap"): 1,
        ("M3.S.5", "SRAM edge"): 1,
        ("V2.S.1", "SRAM"): 1,
        ("M2.S.5", "signal wire"): 1,
        ("LIG.S.4-5", "cell"): 1,
    }


def test_grid_cuts_in_a_box():
    result = run("--def", CASES / "block.def", "--markers", CASES / "markers.txt", "--box", 0, 0, 5, 5, "--cuts", "V2")
    assert result.returncode == 0, result.stderr
    assert "grid cuts on V2: 4" in result.stdout
    assert "box 0.0 0.0 5.0 5.0: 3 markers" in result.stdout


def test_flipped_macro_is_read_in_its_own_layout():
    result = run("--def", CASES / "block.def", "--def", CASES / "ram.def", "--markers", CASES / "markers_hier.txt")
    assert result.returncode == 0, result.stderr
    assert "(6.050, 7.300) in u_ram" in result.stdout
    assert rows(result.stdout) == {("LIG.S.4-5", "cell"): 1, ("LIG.S.4-5", "nothing"): 1}


def test_unknown_statement_fails():
    result = run("--def", CASES / "block_unknown_statement.def", "--markers", CASES / "markers.txt")
    assert result.returncode == 2
    assert "unparsed line in NETS: junk statement" in result.stderr


def test_unknown_via_fails():
    result = run("--def", CASES / "block_unknown_via.def", "--markers", CASES / "markers.txt")
    assert result.returncode == 2
    assert "unparsed word 'VIA99'" in result.stderr


def test_short_marker_line_fails():
    result = run("--def", CASES / "block.def", "--markers", CASES / "markers_short_line.txt")
    assert result.returncode == 2
    assert "markers_short_line.txt:2: unparsed line" in result.stderr


def test_missing_file_fails(tmp_path):
    result = run("--def", CASES / "block.def", "--markers", tmp_path / "violations.txt")
    assert result.returncode == 2
    assert "no such file" in result.stderr
