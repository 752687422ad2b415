// As upf_two_slices.v, but the XOR reads u_slice0/out_b around its clamp
module rcm_top (din,
    iso_n,
    scan_mode,
    y0,
    y1);
 input din;
 input iso_n;
 input scan_mode;
 output [2:0] y0;
 output [1:0] y1;

 wire s0_a0;
 wire s0_a1;
 wire s0_a1_buf;
 wire s0_b;
 wire s1_a0;
 wire s1_a1;
 wire net10;
 wire \u_clamp0/pass ;
 wire \u_clamp0/_5_ ;
 wire \u_clamp0/_6_ ;
 wire \u_clamp1/pass ;

 rcm_slice u_slice0 (.in_a(din),
    .out_a({s0_a1,
    s0_a0}),
    .out_b(s0_b));
 rcm_slice u_slice1 (.in_a(din),
    .out_a({s1_a1,
    s1_a0}),
    .out_b());
 BUFx2_ASAP7_75t_R load_slew1 (.A(s0_a1),
    .Y(s0_a1_buf));
 OR2x2_ASAP7_75t_R \u_clamp0/_0_  (.A(iso_n),
    .B(scan_mode),
    .Y(\u_clamp0/pass ));
 INVx1_ASAP7_75t_R \u_clamp0/_1_  (.A(\u_clamp0/pass ),
    .Y(\u_clamp0/_5_ ));
 INVx1_ASAP7_75t_R \u_clamp0/_2_  (.A(\u_clamp0/_5_ ),
    .Y(\u_clamp0/_6_ ));
 AND2x2_ASAP7_75t_R \u_clamp0/_3_  (.A(\u_clamp0/_6_ ),
    .B(s0_a0),
    .Y(y0[0]));
 AND2x2_ASAP7_75t_R \u_clamp0/_4_  (.A(\u_clamp0/pass ),
    .B(s0_a1_buf),
    .Y(y0[1]));
 AND2x2_ASAP7_75t_R \u_clamp0/_7_  (.A(\u_clamp0/pass ),
    .B(s0_b),
    .Y(net10));
 XOR2x1_ASAP7_75t_R _20_ (.A(s0_b),
    .B(din),
    .Y(y0[2]));
 OR2x2_ASAP7_75t_R \u_clamp1/_0_  (.A(iso_n),
    .B(scan_mode),
    .Y(\u_clamp1/pass ));
 AND2x2_ASAP7_75t_R \u_clamp1/_1_  (.A(\u_clamp1/pass ),
    .B(s1_a0),
    .Y(y1[0]));
 AND2x2_ASAP7_75t_R \u_clamp1/_2_  (.A(\u_clamp1/pass ),
    .B(s1_a1),
    .Y(y1[1]));
endmodule
