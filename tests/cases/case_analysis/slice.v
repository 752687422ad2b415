// The slice's BIST select flops, plain and scan, with the select buffered
module rcm_slice(clk, bist_sel, scan_en, sram_select);
  input clk;
  input bist_sel;
  input scan_en;
  output [2:0] sram_select;
  wire select_buffered;
  wire select_near;
  BUFx2_ASAP7_75t_R input94 (.A(bist_sel), .Y(select_buffered));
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
