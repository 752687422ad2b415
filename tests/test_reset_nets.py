import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "tests" / "fourstate_reset" / "reset_nets.py"

SLICE = """module rcm_slice (clk, ev_ready, fetch_data);
 input clk;
 output ev_ready;
 output [1:0] fetch_data;
 DFFHQNx1_ASAP7_75t_R q0 (.CLK(clk), .D(ev_ready), .QN(ev_ready));
endmodule
"""


def top_netlist(bypass=None, synchronizer="SDFHx1_ASAP7_75t_R"):
    """Eight slices whose three output bits each reach an AND2 of their own clamp, one through a
    buffer, a synchronizer flop, a register behind a clamp and two spare flops with open outputs.
    bypass names a slice whose fetch_data[0] goes to an inverter instead."""
    lines = ["module rcm_top (clk, rst_n, pass, y);", " input clk;", " input rst_n;", " input pass;",
             " output y;", ""]
    for index in range(8):
        lines.append(f" rcm_slice u_slice{index} (.clk(clk), .ev_ready(s{index}_ready), "
                     f".fetch_data({{s{index}_data1, s{index}_data0}}));")
        lines.append(f" BUFx2_ASAP7_75t_R buf{index} (.A(s{index}_ready), .Y(s{index}_ready_buf));")
        lines.append(f" AND2x2_ASAP7_75t_R \\u_clamp{index}/_1_  (.A(s{index}_ready_buf), .B(pass), "
                     f".Y(c{index}_ready));")
        lines.append(f" AND2x2_ASAP7_75t_R \\u_clamp{index}/_2_  (.A(s{index}_data1), .B(pass), "
                     f".Y(c{index}_data1));")
        if bypass == index:
            lines.append(f" INVx1_ASAP7_75t_R leak{index} (.A(s{index}_data0), .Y(c{index}_data0));")
        else:
            lines.append(f" AND2x2_ASAP7_75t_R \\u_clamp{index}/_3_  (.A(s{index}_data0), .B(pass), "
                         f".Y(c{index}_data0));")
    if synchronizer.startswith("DFFASR"):
        lines.append(f" {synchronizer} \\u_core_reset/sync0  (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), "
                     ".QN(stage0));")
    else:
        lines.append(f" {synchronizer} \\u_core_reset/sync0  (.CLK(clk), .D(rst_n), .SE(zero), .SI(zero), "
                     ".QN(stage0));")
    lines.append(" TIEHIx1_ASAP7_75t_R tie_one (.H(one));")
    lines.append(" DFFASRHQNx1_ASAP7_75t_R spare_asr (.CLK(clk), .D(one), .RESETN(one), .SETN(one));")
    lines.append(" DFFHQNx1_ASAP7_75t_R spare_dff (.CLK(clk), .D(one), .QN());")
    lines.append(" SDFHx1_ASAP7_75t_R \\u_stop0/valid  (.CLK(clk), .D(c0_ready), .SE(zero), .SI(zero), .QN(y));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(tmp_path, top):
    (tmp_path / "rcm_slice.v").write_text(SLICE)
    (tmp_path / "rcm_top.v").write_text(top)
    output = tmp_path / "reset_nets.svh"
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "rcm_top.v"),
                             str(tmp_path / "rcm_slice.v"), str(output)], capture_output=True, text=True)
    return result, output


def test_clamp_outputs_and_flops_found(tmp_path):
    result, output = run(tmp_path, top_netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "24 clamp outputs (3 3 3 3 3 3 3 3 by slice), 2 flops of the top, 2 with an open output left out" in result.stdout
    text = output.read_text()
    assert "`define CLAMP_COUNT 24" in text
    assert "dut.\\u_clamp7/_3_" not in text
    assert "dut.c7_data0" in text


def test_asynchronous_synchronizer_flops_listed(tmp_path):
    result, output = run(tmp_path, top_netlist(synchronizer="DFFASRHQNx1_ASAP7_75t_R"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "24 clamp outputs (3 3 3 3 3 3 3 3 by slice), 2 flops of the top, 2 with an open output left out" in result.stdout
    text = output.read_text()
    assert "dut.\\u_core_reset/sync0 .QN" in text
    assert "spare_asr" not in text
    assert "spare_dff" not in text


def test_output_around_its_clamp_fails(tmp_path):
    result, output = run(tmp_path, top_netlist(bypass=5))
    assert result.returncode != 0
    assert "u_slice5.fetch_data[0] reaches leak5.A (INVx1_ASAP7_75t_R)" in result.stdout
    assert "23 clamp outputs of 24 found" in result.stderr
    assert not output.exists()


def test_missing_top_fails(tmp_path):
    result, output = run(tmp_path, SLICE)
    assert result.returncode != 0
    assert "no module rcm_top with instances" in result.stderr
    assert not output.exists()


CLAMP_MODULE = """module rcm_iso_clamp(pass, ev_ready, fetch_data, ev_ready_clamped, fetch_data_clamped);
 input pass;
 input ev_ready;
 input [1:0] fetch_data;
 output ev_ready_clamped;
 output [1:0] fetch_data_clamped;
 wire ready_buf;
 BUFx2_ASAP7_75t_R _1_ (.A(ev_ready), .Y(ready_buf));
 AND2x2_ASAP7_75t_R _2_ (.A(ready_buf), .B(pass), .Y(ev_ready_clamped));
 AND2x2_ASAP7_75t_R _3_ (.A(fetch_data[1]), .B(pass), .Y(fetch_data_clamped[1]));
 {last}
 DFFHQNx1_ASAP7_75t_R \\held  (.CLK(pass), .D(ev_ready_clamped), .QN(held_n));
endmodule
"""
LAST_GATE = "AND2x2_ASAP7_75t_R _4_ (.A(fetch_data[0]), .B(pass), .Y(fetch_data_clamped[0]));"
LAST_BYPASS = "INVx1_ASAP7_75t_R _4_ (.A(fetch_data[0]), .Y(fetch_data_clamped[0]));"


def kept_clamp_netlist(bypass=False, short=False):
    """A synthesized top that keeps the clamp module whole: each slice's outputs reach an instance
    of it, whose cells clamp them. Slice 0's data is a vector connected whole. With bypass, bit 0
    of fetch_data passes an inverter instead of its gate; with short, clamp 0's fetch_data_clamped
    gets one net for its two bits."""
    clamp = CLAMP_MODULE.replace("{last}", LAST_BYPASS if bypass else LAST_GATE)
    lines = [clamp, "module rcm_top (clk, pass, y);", " input clk;", " input pass;", " output y;",
             " wire [1:0] s0_data;", ""]
    for index in range(8):
        data = "s0_data" if index == 0 else f"{{s{index}_data1, s{index}_data0}}"
        clamped = "{c0_data0}" if short and index == 0 else f"{{c{index}_data1, c{index}_data0}}"
        lines.append(f" rcm_slice u_slice{index} (.clk(clk), .ev_ready(s{index}_ready), .fetch_data({data}));")
        lines.append(f" rcm_iso_clamp u_clamp{index} (.pass(pass), .ev_ready(s{index}_ready), .fetch_data({data}), "
                     f".ev_ready_clamped(c{index}_ready), .fetch_data_clamped({clamped}));")
    lines.append(" SDFHx1_ASAP7_75t_R \\u_stop0/valid  (.CLK(clk), .D(c0_ready), .SE(pass), .SI(pass), .QN(y));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def test_kept_module_read_as_flat(tmp_path):
    result, output = run(tmp_path, kept_clamp_netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    assert ("24 clamp outputs (3 3 3 3 3 3 3 3 by slice), 9 flops of the top, 0 with an open output left out, "
            "8 instances of kept modules read as flat") in result.stdout
    text = output.read_text()
    assert "`define CLAMP_OUTPUTS { \\\n  dut.c0_ready, \\\n  dut.c0_data1, \\\n  dut.c0_data0, \\\n" in text
    assert '"u_clamp0: fetch_data[1] (c0_data1)"' in text
    assert "dut.u_clamp3.\\held .QN" in text
    assert '"u_clamp3/held"' in text


def test_kept_module_bypass_fails(tmp_path):
    result, output = run(tmp_path, kept_clamp_netlist(bypass=True))
    assert result.returncode != 0
    assert "u_slice0.fetch_data[0] reaches u_clamp0/_4_.A (INVx1_ASAP7_75t_R)" in result.stdout
    assert "16 clamp outputs of 24 found" in result.stderr
    assert not output.exists()


def test_kept_module_connection_width_fails(tmp_path):
    result, output = run(tmp_path, kept_clamp_netlist(short=True))
    assert result.returncode != 0
    assert "u_clamp0.fetch_data_clamped of rcm_iso_clamp has 1 nets for 2 bits" in result.stderr
    assert not output.exists()
