// The select flops behind an inverter, as a netlist that moved the inversion to D would have them
module rcm_slice(clk, bist_sel, scan_en, sram_select);
  input clk;
  input bist_sel;
  input scan_en;
  output [2:0] sram_select;
  wire select_buffered;
  wire select_near;
  wire select_inverted;
  INVx1_ASAP7_75t_R select_inverter (.A(bist_sel), .Y(select_inverted));
  BUFx2_ASAP7_75t_R input94 (.A(select_inverted), .Y(select_buffered));
  BUFx3_ASAP7_75t_R rebuffer2961 (.A(select_buffered), .Y(select_near));
  DFFHQNx1_ASAP7_75t_R bist_select_desc$_DFF_P_ (
    .QN(sram_select[0]),
    .CLK(clk),
    .D(bist_sel)
  );
  DFFHQNx3_ASAP7_75t_R \bist_select_rx$_DFF_P_  (
    .QN(sram_select[1]),
    .CLK(clk),
    .D(select_near)
  );
  SDFHx2_ASAP7_75t_R \bist_select_tx$_DFF_P_  (.CLK(clk),
    .D(select_near),
    .QN(sram_select[2]),
    .SE(scan_en),
    .SI(sram_select[1]));
endmodule
