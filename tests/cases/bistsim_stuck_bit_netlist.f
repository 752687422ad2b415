+define+STUCK_SLICE=bistsim_tb.dut.u_slice3
+define+STUCK_WORD=17
+define+STUCK_BIT=200
+define+STUCK_VALUE=1
+define+EXPECT_FAIL=18
