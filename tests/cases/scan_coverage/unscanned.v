// A flop with asynchronous clear that the flow leaves out of the chain gates y beside two chained flops
module scan_case (clk, rst_n, scan_en, scan_mode, a, y, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input a;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q0_n;
 wire q1_n;
 wire high;
 wire reset_n;
 wire release_n;
 wire y_offered;

 SDFHx1_ASAP7_75t_R \u_core.q0$_DFF_P_  (.CLK(clk),
    .D(a),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0_n));
 SDFHx1_ASAP7_75t_R \u_core.q1$_DFF_P_  (.CLK(clk),
    .D(q0_n),
    .SE(scan_en),
    .SI(q0_n),
    .QN(q1_n));
 BUFx2_ASAP7_75t_R u_scan_out (.A(q1_n),
    .Y(scan_out[0]));
 TIEHIx1_ASAP7_75t_R u_high (.H(high));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset.reset_q$_DFF_PN0_  (.CLK(clk),
    .D(high),
    .QN(reset_n),
    .RESETN(rst_n),
    .SETN(high));
 INVx2_ASAP7_75t_R u_release (.A(reset_n),
    .Y(release_n));
 INVx1_ASAP7_75t_R u_out (.A(q1_n),
    .Y(y_offered));
 AND2x2_ASAP7_75t_R u_gate (.A(y_offered),
    .B(release_n),
    .Y(y));
endmodule
