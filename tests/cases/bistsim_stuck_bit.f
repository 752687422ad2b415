+define+STUCK_PATH=bistsim_tb.dut.u_slice3.u_ctx_rx.u_sram
+define+STUCK_WORD=17
+define+STUCK_BIT=200
+define+STUCK_VALUE=1
+define+EXPECT_FAIL=18
