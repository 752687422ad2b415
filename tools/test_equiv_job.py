"""The equivalence job's guard on the reference's unknowns: only the allowed ones may stand for any
value. The findings are written here in the form the reference writer gives them."""

import pathlib
import subprocess
import sys

JOB = pathlib.Path(__file__).with_name("equiv_job.py")

HEAD = "wire clk\nfile rtl/slice/rcm_fifo.sv\nwarning the output scan_out is left out\n"
QUEUE = ("x MemRead in rcm_slice\n"
         "warning rtl/slice/rcm_fifo.sv:55: this read of storage can pass the end of [0:12]\n")
OTHER = "x Const in rcm_slice\n"


def run_job(tmp_path, findings_text, allowed):
    work = tmp_path / "work"
    (work / "in").mkdir(parents=True)
    (work / "in" / "ref.v").write_text("module rcm_slice(a, y); input a; output y; endmodule\n")
    (work / "in" / "ref.v.boxes").write_text("")
    (work / "in" / "ref.findings").write_text(findings_text)
    netlist = tmp_path / "net.v"
    netlist.write_text("module rcm_slice(a, y, scan_out);\n  input a;\n  output y;\n  output scan_out;\nendmodule\n")
    command = [sys.executable, str(JOB), "--top", "rcm_slice", "--netlist", str(netlist),
               "--work", str(work.resolve()), "--liberty", "cells.lib", "--clock", "clk",
               "--remove-port", "scan_out", "--threads", "1", "--wall", "60", "--memory", "1",
               "--golden-x", "dont_care", "--findings", str(work / "in" / "ref.findings")]
    if allowed:
        command += ["--allowed-x"] + allowed
    result = subprocess.run(command, capture_output=True, text=True)
    return result, work


def test_allowed_unknown_writes_the_job(tmp_path):
    result, work = run_job(tmp_path, HEAD + QUEUE, ["rtl/slice/rcm_fifo.sv:55"])
    assert result.returncode == 0, result.stdout
    assert "golden_x: dont_care" in (work / "job.yaml").read_text()


def test_another_unknown_is_refused(tmp_path):
    result, work = run_job(tmp_path, HEAD + QUEUE + OTHER, ["rtl/slice/rcm_fifo.sv:55"])
    assert result.returncode == 1
    assert "not allowed" in result.stdout
    assert not (work / "job.yaml").exists()


def test_an_allowed_unknown_that_is_gone_is_refused(tmp_path):
    result, work = run_job(tmp_path, HEAD, ["rtl/slice/rcm_fifo.sv:55"])
    assert result.returncode == 1
    assert "no longer" in result.stdout


def test_missing_findings_fail(tmp_path):
    result, work = run_job(tmp_path, HEAD + QUEUE, ["rtl/slice/rcm_fifo.sv:55"])
    (work / "in" / "ref.findings").unlink()
    (work / "job.yaml").unlink()
    again = subprocess.run([sys.executable, str(JOB), "--top", "rcm_slice", "--netlist", str(tmp_path / "net.v"),
                            "--work", str(work.resolve()), "--liberty", "cells.lib", "--clock", "clk",
                            "--threads", "1", "--wall", "60", "--memory", "1", "--golden-x", "dont_care",
                            "--findings", str(work / "in" / "ref.findings")], capture_output=True, text=True)
    assert again.returncode == 1
    assert "missing" in again.stdout
    assert not (work / "job.yaml").exists()


def test_a_reference_without_unknowns_passes_with_none_allowed(tmp_path):
    result, work = run_job(tmp_path, HEAD, [])
    assert result.returncode == 0, result.stdout
