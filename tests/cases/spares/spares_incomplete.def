# The good block with group 1 missing its XOR2 and its plain flop clocked from the group's
# tie-low net. scripts/check_spares.py must fail it on both.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_18 asap7sc7p5t 540 4860 N DO 1090 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 9990 FS DO 1090 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10260 N DO 1090 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 10530 FS DO 1090 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 540 45090 FS DO 1090 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 540 45360 N DO 1090 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 540 45630 FS DO 1090 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 540 45900 N DO 1090 BY 1 STEP 54 0 ;
COMPONENTS 65 ;
    - u_core.state_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 4968 4860 ) N ;
    - u_core.tie0 TIELOx1_ASAP7_75t_L + PLACED ( 29970 4860 ) N ;
    - u_core.n1 NAND2x1_ASAP7_75t_L + PLACED ( 29970 28080 ) N ;
    - u_core.b1 BUFx2_ASAP7_75t_L + PLACED ( 54972 8100 ) N ;
    - u_core.i1 INVx2_ASAP7_75t_SL + PLACED ( 47952 52110 ) FS ;
    - u_core.x1 XOR2x1_ASAP7_75t_R + PLACED ( 7992 49950 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 58860 58860 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 56970 32940 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 540 29970 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L
      + SOURCE DIST
      + PLACED ( 594 29970 ) FS ;
    - spare_0_inv0 INVx2_ASAP7_75t_L + PLACED ( 9990 9990 ) FS ;
    - spare_0_inv1 INVx2_ASAP7_75t_L + PLACED ( 10206 9990 ) FS ;
    - spare_0_buf0 BUFx2_ASAP7_75t_L + PLACED ( 10422 9990 ) FS ;
    - spare_0_buf1 BUFx2_ASAP7_75t_L + PLACED ( 10692 9990 ) FS ;
    - spare_0_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 10962 9990 ) FS ;
    - spare_0_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 11286 9990 ) FS ;
    - spare_0_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 11610 9990 ) FS ;
    - spare_0_nor1 NOR2x1_ASAP7_75t_L + PLACED ( 11934 9990 ) FS ;
    - spare_0_and AND2x2_ASAP7_75t_L + PLACED ( 12258 9990 ) FS ;
    - spare_0_or OR2x2_ASAP7_75t_L + PLACED ( 12582 9990 ) FS ;
    - spare_0_ao21 AO21x1_ASAP7_75t_L + PLACED ( 9990 10260 ) N ;
    - spare_0_oa21 OA21x2_ASAP7_75t_L + PLACED ( 10314 10260 ) N ;
    - spare_0_ao22 AO22x1_ASAP7_75t_L + PLACED ( 10692 10260 ) N ;
    - spare_0_xor XOR2x1_ASAP7_75t_L + PLACED ( 11178 10260 ) N ;
    - spare_0_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 11826 10260 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 11988 10260 ) N ;
    - spare_0_dff DFFHQNx1_ASAP7_75t_L + PLACED ( 9990 10530 ) FS ;
    - spare_0_asr0 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 11070 10530 ) FS ;
    - spare_1_inv0 INVx2_ASAP7_75t_L + PLACED ( 40014 9990 ) FS ;
    - spare_1_inv1 INVx2_ASAP7_75t_L + PLACED ( 40230 9990 ) FS ;
    - spare_1_buf0 BUFx2_ASAP7_75t_R + PLACED ( 40446 9990 ) FS ;
    - spare_1_buf1 BUFx2_ASAP7_75t_R + PLACED ( 40716 9990 ) FS ;
    - spare_1_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 40986 9990 ) FS ;
    - spare_1_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 41310 9990 ) FS ;
    - spare_1_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 41634 9990 ) FS ;
    - spare_1_nor1 NOR2x1_ASAP7_75t_L + PLACED ( 41958 9990 ) FS ;
    - spare_1_and AND2x2_ASAP7_75t_L + PLACED ( 42282 9990 ) FS ;
    - spare_1_or OR2x2_ASAP7_75t_L + PLACED ( 42606 9990 ) FS ;
    - spare_1_ao21 AO21x1_ASAP7_75t_L + PLACED ( 40014 10260 ) N ;
    - spare_1_oa21 OA21x2_ASAP7_75t_L + PLACED ( 40338 10260 ) N ;
    - spare_1_ao22 AO22x1_ASAP7_75t_L + PLACED ( 40716 10260 ) N ;
    - spare_1_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 41850 10260 ) N ;
    - spare_1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 42012 10260 ) N ;
    - spare_1_dff DFFHQNx1_ASAP7_75t_L + PLACED ( 40014 10530 ) FS ;
    - spare_1_asr0 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 41094 10530 ) FS ;
    - spare_2_inv0 INVx2_ASAP7_75t_L + PLACED ( 24948 45090 ) FS ;
    - spare_2_inv1 INVx2_ASAP7_75t_L + PLACED ( 25164 45090 ) FS ;
    - spare_2_buf0 BUFx2_ASAP7_75t_L + PLACED ( 25380 45090 ) FS ;
    - spare_2_buf1 BUFx2_ASAP7_75t_L + PLACED ( 25650 45090 ) FS ;
    - spare_2_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 25920 45090 ) FS ;
    - spare_2_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 26244 45090 ) FS ;
    - spare_2_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 26568 45090 ) FS ;
    - spare_2_nor1 NOR2x1_ASAP7_75t_L + PLACED ( 26892 45090 ) FS ;
    - spare_2_and AND2x2_ASAP7_75t_L + PLACED ( 27216 45090 ) FS ;
    - spare_2_or OR2x2_ASAP7_75t_L + PLACED ( 27540 45090 ) FS ;
    - spare_2_ao21 AO21x1_ASAP7_75t_L + PLACED ( 24948 45360 ) N ;
    - spare_2_oa21 OA21x2_ASAP7_75t_L + PLACED ( 25272 45360 ) N ;
    - spare_2_ao22 AO22x1_ASAP7_75t_L + PLACED ( 25650 45360 ) N ;
    - spare_2_xor XOR2x1_ASAP7_75t_L + PLACED ( 26136 45360 ) N ;
    - spare_2_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 26784 45360 ) N ;
    - spare_2_tielo TIELOx1_ASAP7_75t_L + PLACED ( 26946 45360 ) N ;
    - spare_2_dff DFFHQNx1_ASAP7_75t_L + PLACED ( 24948 45630 ) FS ;
    - spare_2_asr0 DFFASRHQNx1_ASAP7_75t_SL + PLACED ( 26028 45630 ) FS ;
    - spare_2_asr1 DFFASRHQNx1_ASAP7_75t_SL + PLACED ( 24948 45900 ) N ;
    - spare_2_asr2 DFFASRHQNx1_ASAP7_75t_SL + PLACED ( 26352 45900 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 0 30000 ) E ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_core.state_reg CLK ) ( spare_0_dff CLK ) ( spare_0_asr0 CLK )
      ( spare_1_asr0 CLK ) ( spare_2_dff CLK ) ( spare_2_asr0 CLK )
      ( spare_2_asr1 CLK ) ( spare_2_asr2 CLK ) + USE CLOCK ;
    - din ( PIN din ) ( u_core.state_reg D ) + USE SIGNAL
      + ROUTED M2 ( 0 5000 ) ( 5000 * )
      NEW M1 ( 5000 5000 ) VIA12 ;
    - dout ( u_core.b1 Y ) ( PIN dout ) + USE SIGNAL ;
    - u_core.q ( u_core.state_reg QN ) ( u_core.n1 A ) ( u_core.x1 A ) + USE SIGNAL ;
    - u_core.zero ( u_core.tie0 L ) ( u_core.n1 B ) ( u_core.x1 B ) + USE SIGNAL ;
    - u_core.n1_y ( u_core.n1 Y ) ( u_core.b1 A ) ( u_core.i1 A ) + USE SIGNAL ;
    - spare_0_one ( spare_0_tiehi H ) ( spare_0_nand0 A ) ( spare_0_nand0 B ) ( spare_0_nand1 A ) ( spare_0_nand1 B )
      ( spare_0_asr0 SETN ) ( spare_0_asr0 RESETN ) + USE SIGNAL ;
    - spare_0_zero ( spare_0_tielo L ) ( spare_0_inv0 A ) ( spare_0_inv1 A ) ( spare_0_buf0 A ) ( spare_0_buf1 A )
      ( spare_0_nor0 A ) ( spare_0_nor0 B ) ( spare_0_nor1 A ) ( spare_0_nor1 B ) ( spare_0_and A ) ( spare_0_and B )
      ( spare_0_or A ) ( spare_0_or B ) ( spare_0_ao21 A1 ) ( spare_0_ao21 A2 ) ( spare_0_ao21 B )
      ( spare_0_oa21 A1 ) ( spare_0_oa21 A2 ) ( spare_0_oa21 B ) ( spare_0_ao22 A1 ) ( spare_0_ao22 A2 )
      ( spare_0_ao22 B1 ) ( spare_0_ao22 B2 ) ( spare_0_xor A ) ( spare_0_xor B ) ( spare_0_dff D )
      ( spare_0_asr0 D ) + USE SIGNAL ;
    - spare_0_xor_open ( spare_0_xor Y ) + USE SIGNAL ;
    - spare_1_one ( spare_1_tiehi H ) ( spare_1_nand0 A ) ( spare_1_nand0 B ) ( spare_1_nand1 A ) ( spare_1_nand1 B )
      ( spare_1_asr0 SETN ) ( spare_1_asr0 RESETN ) + USE SIGNAL ;
    - spare_1_zero ( spare_1_tielo L ) ( spare_1_inv0 A ) ( spare_1_inv1 A ) ( spare_1_buf0 A ) ( spare_1_buf1 A )
      ( spare_1_nor0 A ) ( spare_1_nor0 B ) ( spare_1_nor1 A ) ( spare_1_nor1 B ) ( spare_1_and A ) ( spare_1_and B )
      ( spare_1_or A ) ( spare_1_or B ) ( spare_1_ao21 A1 ) ( spare_1_ao21 A2 ) ( spare_1_ao21 B )
      ( spare_1_oa21 A1 ) ( spare_1_oa21 A2 ) ( spare_1_oa21 B ) ( spare_1_ao22 A1 ) ( spare_1_ao22 A2 )
      ( spare_1_ao22 B1 ) ( spare_1_ao22 B2 ) ( spare_1_dff D ) ( spare_1_dff CLK )
      ( spare_1_asr0 D ) + USE SIGNAL ;
    - spare_2_one ( spare_2_tiehi H ) ( spare_2_nand0 A ) ( spare_2_nand0 B ) ( spare_2_nand1 A ) ( spare_2_nand1 B )
      ( spare_2_asr0 SETN ) ( spare_2_asr0 RESETN ) ( spare_2_asr1 SETN ) ( spare_2_asr1 RESETN )
      ( spare_2_asr2 SETN ) ( spare_2_asr2 RESETN ) + USE SIGNAL ;
    - spare_2_zero ( spare_2_tielo L ) ( spare_2_inv0 A ) ( spare_2_inv1 A ) ( spare_2_buf0 A ) ( spare_2_buf1 A )
      ( spare_2_nor0 A ) ( spare_2_nor0 B ) ( spare_2_nor1 A ) ( spare_2_nor1 B ) ( spare_2_and A ) ( spare_2_and B )
      ( spare_2_or A ) ( spare_2_or B ) ( spare_2_ao21 A1 ) ( spare_2_ao21 A2 ) ( spare_2_ao21 B )
      ( spare_2_oa21 A1 ) ( spare_2_oa21 A2 ) ( spare_2_oa21 B ) ( spare_2_ao22 A1 ) ( spare_2_ao22 A2 )
      ( spare_2_ao22 B1 ) ( spare_2_ao22 B2 ) ( spare_2_xor A ) ( spare_2_xor B ) ( spare_2_dff D )
      ( spare_2_asr0 D ) ( spare_2_asr1 D ) ( spare_2_asr2 D ) + USE SIGNAL ;
END NETS
END DESIGN
