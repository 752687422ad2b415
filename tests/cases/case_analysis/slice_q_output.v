// The select flops with a Q output, a cell that the flow bars
module rcm_slice(clk, bist_sel, scan_en, sram_select);
  input clk;
  input bist_sel;
  input scan_en;
  output [2:0] sram_select;
  DFFHQx4_ASAP7_75t_R bist_select_desc$_DFF_P_ (
    .Q(sram_select[0]),
    .CLK(clk),
    .D(bist_sel)
  );
  DFFHQx4_ASAP7_75t_R bist_select_rx$_DFF_P_ (
    .Q(sram_select[1]),
    .CLK(clk),
    .D(bist_sel)
  );
  DFFHQx4_ASAP7_75t_R bist_select_tx$_DFF_P_ (
    .Q(sram_select[2]),
    .CLK(clk),
    .D(bist_sel)
  );
endmodule
