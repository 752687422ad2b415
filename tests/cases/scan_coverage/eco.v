// The good case after a metal-only ECO: a spare flop cleared by rst_n gates y, and a mux held by scan_mode
// lies on the chain
module scan_case (clk, rst_n, scan_en, scan_mode, a, y, scan_in, scan_out);
 input clk;
 input rst_n;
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
 wire held;
 wire reset_n;
 wire release_n;
 wire scan_mode_n;
 wire y_offered;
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
    .Y(held));
 INVx2_ASAP7_75t_R spare_0_inv1 (.A(scan_mode),
    .Y(scan_mode_n));
 AO22x1_ASAP7_75t_R spare_0_ao22 (.A1(scan_mode),
    .A2(held),
    .B1(scan_mode_n),
    .B2(release_n),
    .Y(si1));
 SDFHx1_ASAP7_75t_R \u_core.q1$_DFF_P_  (.CLK(clk),
    .D(q0_n),
    .SE(scan_en),
    .SI(si1),
    .QN(q1_n));
 INVx1_ASAP7_75t_R u_out (.A(q1_n),
    .Y(y_offered));
 BUFx2_ASAP7_75t_R u_scan_out (.A(q1_n),
    .Y(scan_out[0]));
 TIEHIx1_ASAP7_75t_R spare_0_tiehi (.H(spare_0_hi));
 TIELOx1_ASAP7_75t_R spare_0_tielo (.L(spare_0_lo));
 DFFHQNx1_ASAP7_75t_R spare_0_dff (.CLK(clk),
    .D(spare_0_lo));
 DFFASRHQNx1_ASAP7_75t_R spare_0_asr0 (.CLK(clk),
    .D(spare_0_hi),
    .QN(reset_n),
    .RESETN(rst_n),
    .SETN(spare_0_hi));
 INVx2_ASAP7_75t_R spare_0_inv0 (.A(reset_n),
    .Y(release_n));
 AND2x2_ASAP7_75t_R spare_0_and (.A(y_offered),
    .B(release_n),
    .Y(y));
endmodule
