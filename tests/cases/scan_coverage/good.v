// Two scan flops on one chain behind a hold buffer, a clock gate and one spare group's flops
module scan_case (clk, scan_en, scan_mode, a, y, scan_in, scan_out);
 input clk;
 input scan_en;
 input scan_mode;
 input a;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire gclk;
 wire q0_n;
 wire q1_n;
 wire si1;
 wire spare_0_hi;
 wire spare_0_lo;

 ICGx1_ASAP7_75t_R \u_core.u_gate  (.CLK(clk),
    .ENA(a),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_core.q0$_DFF_P_  (.CLK(gclk),
    .D(a),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0_n));
 BUFx2_ASAP7_75t_R hold1 (.A(q0_n),
    .Y(si1));
 SDFHx1_ASAP7_75t_R \u_core.q1$_DFF_P_  (.CLK(clk),
    .D(q0_n),
    .SE(scan_en),
    .SI(si1),
    .QN(q1_n));
 INVx1_ASAP7_75t_R u_out (.A(q1_n),
    .Y(y));
 BUFx2_ASAP7_75t_R u_scan_out (.A(q1_n),
    .Y(scan_out[0]));
 TIEHIx1_ASAP7_75t_R spare_0_tiehi (.H(spare_0_hi));
 TIELOx1_ASAP7_75t_R spare_0_tielo (.L(spare_0_lo));
 DFFHQNx1_ASAP7_75t_R spare_0_dff (.CLK(clk),
    .D(spare_0_lo));
 DFFASRHQNx1_ASAP7_75t_R spare_0_asr0 (.CLK(clk),
    .D(spare_0_lo),
    .RESETN(spare_0_hi),
    .SETN(spare_0_hi));
 INVx2_ASAP7_75t_R spare_0_inv0 (.A(spare_0_lo));
 AND2x2_ASAP7_75t_R spare_0_and (.A(spare_0_lo),
    .B(spare_0_lo));
endmodule
