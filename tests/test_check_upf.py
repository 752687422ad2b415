import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
UPF = CASES / "upf_two_slices.upf"
NETLIST = CASES / "upf_two_slices.v"
LAYOUT = CASES / "upf_two_slices.def"


def run(upf=UPF, netlist=NETLIST, layout=LAYOUT):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_upf.py"), "--upf", str(upf),
                           "--netlist", str(netlist), "--def", str(layout),
                           "--lef", str(CASES / "upf_cells.lef")],
                          capture_output=True, text=True)


def edited(tmp_path, source, old, new):
    text = source.read_text()
    assert old in text
    path = tmp_path / source.name
    path.write_text(text.replace(old, new))
    return path


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]


def test_clamped_slices_pass():
    result = run()
    assert result.returncode == 0, result.stdout
    assert "PASS iso_slice0: 3 outputs of u_slice0 reach only 3 cells of u_clamp0 (1 buffers" in result.stdout
    assert "NOTE add_power_state (1) parsed, not checked" in result.stdout


def test_output_around_its_clamp_fails():
    result = run(netlist=CASES / "upf_bypass.v")
    assert result.returncode == 1
    assert "u_slice0/out_b reaches _20_/A (XOR2x1_ASAP7_75t_R)" in result.stdout
    assert len(failures(result)) == 2


def test_output_into_other_slice_fails(tmp_path):
    netlist = edited(tmp_path, NETLIST, " rcm_slice u_slice1 (.in_a(din),", " rcm_slice u_slice1 (.in_a(s0_a0),")
    result = run(netlist=netlist)
    assert result.returncode == 1
    assert "u_slice0/out_a[0] reaches u_slice1/in_a (rcm_slice)" in result.stdout


def test_output_to_port_fails(tmp_path):
    netlist = edited(tmp_path, NETLIST, "    .Y(y1[1]));", "    .Y(net11));\n assign y1[1] = s1_a1;")
    result = run(netlist=netlist)
    assert result.returncode == 1
    assert "u_slice1/out_a[1] reaches port y1[1]" in result.stdout


def test_inverted_enable_fails(tmp_path):
    netlist = edited(tmp_path, NETLIST, "(.A(\\u_clamp0/_6_ ),", "(.A(\\u_clamp0/_5_ ),")
    result = run(netlist=netlist)
    assert result.returncode == 1
    assert "u_clamp0/_3_/A: u_clamp0/pass arrives inverted" in result.stdout


def test_enable_from_other_net_fails(tmp_path):
    netlist = edited(tmp_path, NETLIST, "(.A(\\u_clamp1/pass ),\n    .B(s1_a0),", "(.A(din),\n    .B(s1_a0),")
    result = run(netlist=netlist)
    assert result.returncode == 1
    assert "u_clamp1/_1_/A: net din has no cell driver" in result.stdout


def test_clamp_of_other_kind_fails(tmp_path):
    netlist = edited(tmp_path, NETLIST, " AND2x2_ASAP7_75t_R \\u_clamp1/_2_ ", " XOR2x1_ASAP7_75t_R \\u_clamp1/_2_ ")
    result = run(netlist=netlist)
    assert result.returncode == 1
    assert "u_slice1/out_a[1] reaches u_clamp1/_2_/B (XOR2x1_ASAP7_75t_R)" in result.stdout


def test_missing_isolation_signal_fails(tmp_path):
    upf = edited(tmp_path, UPF, "-isolation_signal u_clamp1/pass", "-isolation_signal u_clamp1/enable")
    result = run(upf=upf)
    assert result.returncode == 1
    assert "FAIL iso_slice1: isolation signal u_clamp1/enable is a net" in result.stdout


def test_missing_element_fails(tmp_path):
    upf = edited(tmp_path, UPF, "-elements {u_slice0 u_slice1}", "-elements {u_slice0 u_slice1 u_slice2}")
    result = run(upf=upf)
    assert result.returncode == 1
    assert "FAIL domain PD_RING: 3 elements resolve; missing u_slice2" in result.stdout


def test_clamp_inside_slice_fails(tmp_path):
    layout = edited(tmp_path, LAYOUT, "u_clamp0/_4_ AND2x2_ASAP7_75t_R + PLACED ( 1296 20000 ) N",
                    "u_clamp0/_4_ AND2x2_ASAP7_75t_R + PLACED ( 1296 5000 ) N")
    result = run(layout=layout)
    assert result.returncode == 1
    assert "stand in the top's rows; not u_clamp0/_4_" in result.stdout
    assert "lie outside every switched element; u_clamp0/_4_ in u_slice0" in result.stdout


def test_clamp_on_switched_supply_fails(tmp_path):
    layout = edited(tmp_path, LAYOUT, "( u_clamp0/_3_ VDD ) ", "")
    layout = edited(tmp_path, layout, "( u_slice0 VDD ) ( u_slice1 VDD )",
                    "( u_slice0 VDD ) ( u_slice1 VDD ) ( u_clamp0/_3_ VDD )")
    result = run(layout=layout)
    assert result.returncode == 1
    assert "u_clamp0/_3_/VDD on VDD_RING" in result.stdout


def test_slice_on_always_on_supply_fails(tmp_path):
    layout = edited(tmp_path, LAYOUT, "( PIN VDD_RING ) ( u_slice0 VDD ) ( u_slice1 VDD )",
                    "( PIN VDD_RING ) ( u_slice0 VDD )")
    layout = edited(tmp_path, layout, "( PIN VDD ) ", "( PIN VDD ) ( u_slice1 VDD ) ")
    result = run(layout=layout)
    assert result.returncode == 1
    assert "u_slice1/VDD on VDD" in result.stdout


def test_missing_supply_port_fails(tmp_path):
    upf = edited(tmp_path, UPF, "create_supply_port VSS\n", "create_supply_port VSS\ncreate_supply_port VDD_IO\n")
    result = run(upf=upf)
    assert result.returncode == 1
    assert "FAIL supply port VDD_IO: no supply pin in the DEF" in result.stdout


def test_hierarchical_netlist_fails(tmp_path):
    netlist = edited(tmp_path, NETLIST, "endmodule\n", "endmodule\nmodule rcm_iso_clamp (a);\n input a;\nendmodule\n")
    result = run(netlist=netlist)
    assert result.returncode == 1
    assert "FAIL the netlist is flat; it also defines rcm_iso_clamp" in result.stdout


def test_missing_input_fails(tmp_path):
    result = run(layout=tmp_path / "none.def")
    assert result.returncode == 2
    assert "FAIL cannot read the inputs" in result.stdout


def test_isolation_supply_of_switched_set_fails(tmp_path):
    upf = edited(tmp_path, UPF, "-isolation_signal u_clamp1/pass -isolation_sense low -isolation_supply SS_TOP",
                 "-isolation_signal u_clamp1/pass -isolation_sense low -isolation_supply SS_RING")
    result = run(upf=upf)
    assert result.returncode == 1
    assert "u_clamp1/_1_/VDD on VDD" in result.stdout


def test_element_without_strategy_fails(tmp_path):
    upf = edited(tmp_path, UPF, "-elements {u_slice1} -applies_to", "-applies_to")
    result = run(upf=upf)
    assert result.returncode == 1
    assert "FAIL every element of a switched domain has an isolation strategy; none for u_slice1" in result.stdout


def reset_enable(tmp_path, second_input="rst_n"):
    """Clamp 0's enable with rst_n in it, as the reset isolation ECO builds it: (iso_n AND rst_n) OR scan_mode."""
    netlist = edited(tmp_path, NETLIST, " input iso_n;\n", " input iso_n;\n input rst_n;\n")
    netlist = edited(tmp_path, netlist, " OR2x2_ASAP7_75t_R \\u_clamp0/_0_  (.A(iso_n),",
                     f" AND2x2_ASAP7_75t_R \\u_clamp0/_8_  (.A(iso_n),\n    .B({second_input}),\n"
                     "    .Y(\\u_clamp0/_9_ ));\n OR2x2_ASAP7_75t_R \\u_clamp0/_0_  (.A(\\u_clamp0/_9_ ),")
    return netlist


def placed_reset_gate(tmp_path):
    layout = edited(tmp_path, LAYOUT, "    - _20_ XOR2x1_ASAP7_75t_R",
                    "    - u_clamp0/_8_ AND2x2_ASAP7_75t_R + PLACED ( 2268 20000 ) N ;\n    - _20_ XOR2x1_ASAP7_75t_R")
    return edited(tmp_path, layout, "( _20_ VDD )", "( _20_ VDD ) ( u_clamp0/_8_ VDD )")


def test_enable_with_reset_passes(tmp_path):
    result = run(netlist=reset_enable(tmp_path), layout=placed_reset_gate(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "PASS iso_slice0: u_clamp0/pass is made by 2 cells from ports iso_n rst_n scan_mode and 0 registers" \
        in result.stdout
    assert "PASS 11 clamp, buffer and enable cells are placed" in result.stdout


def test_enable_from_slice_output_fails(tmp_path):
    result = run(netlist=reset_enable(tmp_path, "s1_a0"), layout=placed_reset_gate(tmp_path))
    assert result.returncode == 1
    assert ("FAIL iso_slice0: u_clamp0/pass is made by 2 cells from ports iso_n scan_mode and 0 registers; "
            "it reads u_slice1/out_a[0] of a switched element") in result.stdout


def test_unplaced_enable_gate_fails(tmp_path):
    result = run(netlist=reset_enable(tmp_path))
    assert result.returncode == 1
    assert "FAIL 11 clamp, buffer and enable cells are placed; not u_clamp0/_8_" in result.stdout
