import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan_coverage"
KIT_LIB = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [KIT_LIB / name for name in ("asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
                                       "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz")]


def run(netlist="good.v", chains="chains.txt", *options, liberty=LIBERTY):
    arguments = ["--netlist", str(CASES / netlist), "--chains", str(CASES / chains), "--shift", "scan_en=1"]
    for path in liberty:
        arguments += ["--liberty", str(path)]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_coverage.py"), *arguments, *map(str, options)],
                          capture_output=True, text=True)


def failures(result):
    return [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]


def test_chain_spares_and_clock_gate_pass(tmp_path):
    report = tmp_path / "coverage.txt"
    result = run("good.v", "chains.txt", "--report", report)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain scan_in[0]: 2 flops, 0 lockup latches traced; report 2 and 0" in result.stdout
    assert "scan flops: 2, 2 of them in the 1 chains" in result.stdout
    listing = report.read_text()
    assert "spare: spare_0_dff (DFFHQNx1_ASAP7_75t_R): not in a chain by design; output open, no function" in listing
    assert "spare: spare_0_asr0 (DFFASRHQNx1_ASAP7_75t_R): not in a chain by design" in listing
    assert "clock gate: u_core.u_gate (ICGx1_ASAP7_75t_R): test enable from port scan_en" in listing
    assert listing.endswith("scan coverage: PASS (0 failures)\n")


# The bad cases that the make rule runs

def test_plain_flop_outside_the_chain_fails():
    result = run("plain_flop.v")
    assert result.returncode == 1
    assert failures(result) == ["u_core.extra$_DFF_P_ (DFFHQNx1_ASAP7_75t_R): ff that is not a scan flop in a chain"]


def test_chain_length_unlike_the_report_fails():
    result = run("good.v", "chains_wrong_length.txt")
    assert result.returncode == 1
    assert failures(result) == ["chain scan_in[0]: traced 2 flops and 0 lockups, the report 3 and 0"]


def test_spare_flop_that_no_eco_names_fails():
    result = run("eco.v", "chains.txt", "--eco-report", CASES / "eco_flop_unnamed.txt", "--hold", "scan_mode=1")
    assert result.returncode == 1
    assert failures(result) == ["spare_0_asr0 (DFFASRHQNx1_ASAP7_75t_R): spare flop that drives logic, "
                                "named by no ECO report"]


def test_bad_case_is_caught_with_expect():
    result = run("plain_flop.v", "chains.txt", "--expect", "u_core.extra$_DFF_P_")
    assert result.returncode == 0
    assert "bad case: caught" in result.stdout


def test_expected_failure_not_reported_is_a_miss():
    result = run("good.v", "chains.txt", "--expect", "not a scan flop")
    assert result.returncode == 1
    assert "bad case: missed" in result.stdout


# A metal-only ECO's flops and what only they drive are untested

def test_eco_flop_is_untested_with_its_inputs():
    result = run("eco.v", "chains.txt", "--eco-report", CASES / "eco.txt", "--untested", 1, "--hold", "scan_mode=1")
    assert result.returncode == 0, result.stdout
    assert "chain scan_in[0] passes spare_0_ao22/A2 (AO22x1_ASAP7_75t_R), a gate that the held ports open" in result.stdout
    assert "untested: spare_0_asr0 (DFFASRHQNx1_ASAP7_75t_R): reset register (cleared by rst_n); " \
           "scan_mode selects A0's synchronizer" in result.stdout
    assert "untested logic: spare_0_inv0 (INVx2_ASAP7_75t_R): driven only by the untested flops" in result.stdout
    assert "untested input: spare_0_ao22/B2 (AO22x1_ASAP7_75t_R) on release_n" in result.stdout
    assert "untested input: spare_0_and/B (AND2x2_ASAP7_75t_R) on release_n" in result.stdout


def test_untested_count_unlike_the_expected_fails():
    result = run("eco.v", "chains.txt", "--eco-report", CASES / "eco.txt", "--untested", 5, "--hold", "scan_mode=1")
    assert result.returncode == 1
    assert failures(result) == ["1 untested flops, 5 expected"]


def test_chain_broken_without_the_held_port_fails():
    # Unless scan_mode is held high the ECO's mux may pass release_n, not the chain
    result = run("eco.v", "chains.txt", "--eco-report", CASES / "eco.txt")
    assert result.returncode == 1
    assert failures(result)[0].startswith("chain scan_in[0]: after 1 elements net q0_n reaches no element")


# Flops that the flow leaves out of the chains (revision B0's core reset) and what only they drive
# are untested

def test_unscanned_flop_is_untested_with_its_inputs():
    result = run("unscanned.v", "chains.txt", "--unscanned", "u_core_reset.reset_q$_DFF_PN0_", "--untested", 1,
                 "--hold", "scan_mode=1")
    assert result.returncode == 0, result.stdout
    assert "untested: u_core_reset.reset_q$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R): asynchronous set and clear, " \
           "left out of the chains by the flow" in result.stdout
    assert "untested logic: u_release (INVx2_ASAP7_75t_R): driven only by the untested flops" in result.stdout
    assert "untested input: u_gate/B (AND2x2_ASAP7_75t_R) on release_n" in result.stdout


def test_unscanned_flop_in_a_chain_fails():
    result = run("unscanned.v", "chains.txt", "--unscanned", "u_core_reset.reset_q$_DFF_PN0_",
                 "--unscanned", "u_core.q1$_DFF_P_", "--hold", "scan_mode=1")
    assert result.returncode == 1
    assert failures(result) == ["u_core.q1$_DFF_P_, named as left out of the chains, is in chain scan_in[0]"]


def test_unscanned_flop_missing_from_the_netlist_fails():
    result = run("good.v", "chains.txt", "--unscanned", "u_core_reset.reset_q$_DFF_PN0_")
    assert result.returncode == 1
    assert failures(result) == ["u_core_reset.reset_q$_DFF_PN0_, named as left out of the chains, is not in the netlist"]


# A check that cannot read its input fails

def test_master_missing_from_the_liberty_fails():
    result = run("good.v", "chains.txt", liberty=LIBERTY[:1])
    assert result.returncode == 1
    assert failures(result)[0].startswith("masters not in the Liberty: ")


def test_unreadable_netlist_fails(tmp_path):
    broken = tmp_path / "broken.v"
    broken.write_text((CASES / "good.v").read_text().replace(".SI(si1),", ".SI(si1) ? ,"))
    result = run(broken, "chains.txt")
    assert result.returncode == 1
    assert "unparsed text" in failures(result)[0]


def test_missing_chain_report_fails():
    result = run("good.v", "none.txt")
    assert result.returncode == 1
    assert "none.txt" in failures(result)[0]
