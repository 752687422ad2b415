import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "spares"
GOOD = CASES / "spares_good.def"
KIT_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [KIT_LEF / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                    "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]


def run(layout=GOOD, *options, lefs=LEFS):
    arguments = ["--def", str(layout), "--level", "spares_case", "--min-groups", "3", "--sync-groups", "1",
                 "--clock-net", "clk"]
    for lef in lefs:
        arguments += ["--lef", str(lef)]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_spares.py"), *arguments, *map(str, options)],
                          capture_output=True, text=True)


def edited(tmp_path, *changes, source=GOOD):
    text = source.read_text()
    for old, new in changes:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    path = tmp_path / source.name
    path.write_text(text)
    return path


def failures(result):
    return [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]


def test_three_groups_pass():
    result = run()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare groups: 3" in result.stdout
    assert "group 2: 20 cells, synchronizer, centre 26.24 45.44" in result.stdout
    assert "synchronizer groups: 1 (expected 1)" in result.stdout
    assert "largest distance: 22.9 um (cell u_core.i1 at 48.1 52.2, nearest group 2)" in result.stdout
    assert "logic cells within 10 um: 1, 15 um: 3, 20 um: 5, 25 um: 6, 30 um: 6 (of 6)" in result.stdout
    assert "spare cells: 56 " in result.stdout
    assert "spare flavours: LVT 51, RVT 2, SLVT 3" in result.stdout
    assert "spare flop clock nets: 1 (clk: 8 flops)" in result.stdout
    assert "spare check: PASS (0 failures)" in result.stdout


def test_report_file_holds_the_summary(tmp_path):
    report = tmp_path / "spares.rpt"
    result = run(GOOD, "--report", report)
    assert result.returncode == 0
    assert report.read_text() == result.stdout


# The cases that the make rule runs as bad cases

def test_group_taken_out_leaves_a_cell_too_far():
    result = run(CASES / "spares_group_out.def", "--min-groups", "2")
    assert result.returncode == 1
    assert failures(result) == ["largest distance: 43.9 um from u_core.b1 to group 0, over 25 um "
                                "(1 of 6 logic cells beyond)"]


def test_group_without_xor_and_a_clock_on_its_tie_fails():
    result = run(CASES / "spares_incomplete.def")
    assert result.returncode == 1
    assert failures(result) == ["group 1: missing xor", "group 1: spare_1_dff CLK on the tie net spare_1_zero"]


def test_bad_cases_are_caught_with_expect():
    result = run(CASES / "spares_incomplete.def", "--expect", "missing xor", "--expect", "CLK on the tie net")
    assert result.returncode == 0
    assert "bad case: caught" in result.stdout


def test_expected_failure_not_reported_is_a_miss():
    result = run(CASES / "spares_incomplete.def", "--expect", "missing xor", "--expect", "over 25 um")
    assert result.returncode == 1
    assert "bad case: expected a failure with 'over 25 um', none was reported" in result.stdout


def test_expect_on_a_passing_layout_is_a_miss():
    result = run(GOOD, "--expect", "spare groups")
    assert result.returncode == 1
    assert "bad case: MISSED" in result.stdout


# Further faults, each made on a copy of the good case

def test_fewer_groups_than_required_fail():
    result = run(GOOD, "--min-groups", "4", "--sync-groups", "2")
    assert failures(result) == ["spare groups: 3, fewer than 4", "synchronizer groups: 1, expected 2"]


def test_tap_taken_as_logic_would_be_too_far(tmp_path):
    layout = edited(tmp_path, ("TAP_0 TAPCELL_ASAP7_75t_L", "TAP_0 INVx2_ASAP7_75t_L"))
    result = run(layout)
    assert result.returncode == 1
    assert "largest distance: 35.4 um from TAP_0 to group 2, over 25 um (1 of 7 logic cells beyond)" in failures(result)


def test_wrong_master_and_unknown_role_fail(tmp_path):
    layout = edited(tmp_path, ("spare_0_nand0 NAND2x1_ASAP7_75t_L", "spare_0_nand0 NAND2xp5_ASAP7_75t_L"),
                    ("    - spare_0_or OR2x2", "    - spare_0_mux OR2x2"),
                    ("( spare_0_or A ) ( spare_0_or B )", "( spare_0_mux A ) ( spare_0_mux B )"))
    assert failures(run(layout)) == ["group 0: missing or", "group 0: extra mux",
                                     "group 0: spare_0_nand0 is NAND2xp5_ASAP7_75t_L, not NAND2x1"]


def test_misnamed_spares_fail(tmp_path):
    layout = edited(tmp_path, ("    - u_core.x1 XOR2x1", "    - spare_x1 XOR2x1"),
                    ("( u_core.x1 A )", "( spare_x1 A )"), ("( u_core.x1 B )", "( spare_x1 B )"),
                    ("    - u_core.i1 INVx2", "    - u_core.spare_3_inv0 INVx2"),
                    ("( u_core.i1 A )", "( u_core.spare_3_inv0 A )"))
    assert failures(run(layout)) == ["u_core.spare_3_inv0 is named like a spare but not as spare_<group>_<role>",
                                     "spare_x1 is named like a spare but not as spare_<group>_<role>"]


def test_spread_group_fails(tmp_path):
    layout = edited(tmp_path, ("spare_0_dff DFFHQNx1_ASAP7_75t_L + PLACED ( 9990 10530 )",
                               "spare_0_dff DFFHQNx1_ASAP7_75t_L + PLACED ( 21006 10530 )"))
    assert failures(run(layout)) == ["group 0: its cells spread over 12.10 x 0.81 um, over 10 um"]


def test_synchronizer_flop_far_or_slow_fails(tmp_path):
    layout = edited(tmp_path, ("spare_2_asr2 DFFASRHQNx1_ASAP7_75t_SL + PLACED ( 26352 45900 )",
                               "spare_2_asr2 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 31914 45900 )"))
    assert failures(run(layout)) == [
        "group 2: spare_2_asr2 is DFFASRHQNx1_ASAP7_75t_R, a synchronizer flop must be SLVT",
        "group 2: synchronizer flops 6.97 um apart, over 5 um"]


def test_synchronizer_group_without_its_third_flop_fails(tmp_path):
    layout = edited(tmp_path, ("    - spare_2_asr2 DFFASRHQNx1_ASAP7_75t_SL + PLACED ( 26352 45900 ) N ;\n", ""),
                    ("COMPONENTS 66 ;", "COMPONENTS 65 ;"), (" ( spare_2_asr2 CLK )", ""),
                    ("      ( spare_2_asr2 SETN ) ( spare_2_asr2 RESETN )", "     "), (" ( spare_2_asr2 D )", ""))
    assert failures(run(layout)) == ["group 2: missing asr2"]


def test_used_output_fails(tmp_path):
    layout = edited(tmp_path, ("( u_core.n1 Y ) ( u_core.b1 A )", "( spare_0_inv0 Y ) ( u_core.b1 A )"))
    assert failures(run(layout)) == ["group 0: spare_0_inv0 Y drives net u_core.n1_y (3 pins)"]


def test_input_on_another_group_tie_fails(tmp_path):
    layout = edited(tmp_path, ("( spare_0_tielo L ) ( spare_0_inv0 A )", "( spare_0_tielo L )"),
                    ("( spare_1_tielo L )", "( spare_1_tielo L ) ( spare_0_inv0 A )"))
    assert failures(run(layout)) == ["group 0: spare_0_inv0 A on net spare_1_zero, not on a tie of the group",
                                     "group 1: its tielo net spare_1_zero reaches spare_0_inv0 A outside the group"]


def test_open_input_and_reset_on_tie_low_fail(tmp_path):
    layout = edited(tmp_path, (" ( spare_0_and A ) ( spare_0_and B )", " ( spare_0_and B )"),
                    (" ( spare_0_asr0 RESETN ) + USE SIGNAL", " + USE SIGNAL"),
                    ("( spare_0_asr0 D ) + USE SIGNAL", "( spare_0_asr0 D ) ( spare_0_asr0 RESETN ) + USE SIGNAL"))
    assert failures(run(layout)) == ["group 0: spare_0_and A is unconnected",
                                     "group 0: spare_0_asr0 RESETN on net spare_0_zero, not on the group's tie-high"]


def test_tie_net_shared_with_logic_fails(tmp_path):
    layout = edited(tmp_path, ("( u_core.tie0 L ) ( u_core.n1 B )", "( u_core.n1 B )"),
                    ("NETS 13 ;", "NETS 12 ;"),
                    ("    - u_core.zero ( u_core.n1 B ) ( u_core.x1 B ) + USE SIGNAL ;\n", ""),
                    ("( spare_0_tiehi H )", "( spare_0_tiehi H ) ( u_core.n1 B ) ( u_core.x1 B )"))
    assert failures(run(layout)) == [
        "group 0: its tiehi net spare_0_one reaches u_core.n1 B outside the group"]


def test_clock_net_not_the_demanded_one_fails():
    result = run(GOOD, "--clock-net", r"clknet_\d+_leaf_clk")
    assert result.returncode == 1
    assert r"group 0: spare_0_dff CLK on net clk, not on clknet_\d+_leaf_clk" in failures(result)


# Inputs that cannot be read are never a pass

def not_checked(result, text):
    assert result.returncode == 2, result.stdout
    assert "spare check: FAIL, not checked" in result.stderr
    assert text in result.stderr


def test_missing_def_fails(tmp_path):
    not_checked(run(tmp_path / "absent.def"), "No such file")


def test_cut_short_def_fails(tmp_path):
    path = tmp_path / "short.def"
    path.write_text(GOOD.read_text().split("NETS 13 ;")[0])
    not_checked(run(path), "no END DESIGN")


def test_def_without_nets_fails(tmp_path):
    path = tmp_path / "no_nets.def"
    text = GOOD.read_text()
    path.write_text(text[:text.index("NETS 13 ;")] + "END DESIGN\n")
    not_checked(run(path), "no NETS section")


def test_wrong_count_fails(tmp_path):
    not_checked(run(edited(tmp_path, ("NETS 13 ;", "NETS 14 ;"))), "NETS declares 14 entries, 13 were read")


def test_unparsed_connection_fails(tmp_path):
    layout = edited(tmp_path, ("- dout ( u_core.b1 Y ) ( PIN dout )", "- dout ( u_core.b1 Y ) junk ( PIN dout )"))
    not_checked(run(layout), "unparsed word 'junk' in the connections of dout")


def test_net_to_unknown_component_fails(tmp_path):
    not_checked(run(edited(tmp_path, ("( u_core.b1 Y ) ( PIN dout )", "( u_core.b9 Y ) ( PIN dout )"))),
                "net dout names u_core.b9, which is not a component")


def test_master_in_no_lef_fails():
    not_checked(run(GOOD, lefs=LEFS[:2]), "master INVx2_ASAP7_75t_SL of u_core.i1 is in no LEF")


def test_report_of_an_unread_layout_says_so(tmp_path):
    report = tmp_path / "spares.rpt"
    report.write_text("spare check: PASS (0 failures)\n")
    result = run(tmp_path / "absent.def", "--report", report)
    assert result.returncode == 2
    assert report.read_text().startswith("spare check: FAIL, not checked")
