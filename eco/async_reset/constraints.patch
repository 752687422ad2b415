diff -ruN a/constraints/rcm_top_flow.sdc b/constraints/rcm_top_flow.sdc
--- a/constraints/rcm_top_flow.sdc
+++ b/constraints/rcm_top_flow.sdc
@@ -25,4 +25,4 @@
 set west_share 50
 set east_share 40
 set axi_share 45
-source build/eco/reset_isolation/constraints/rcm_top_ports.tcl
+source build/eco/async_reset/constraints/rcm_top_ports.tcl
diff -ruN a/constraints/rcm_top_func.sdc b/constraints/rcm_top_func.sdc
--- a/constraints/rcm_top_func.sdc
+++ b/constraints/rcm_top_func.sdc
@@ -11,4 +11,4 @@
 set west_share 50
 set east_share 40
 set axi_share 45
-source build/eco/reset_isolation/constraints/rcm_top_ports.tcl
+source build/eco/async_reset/constraints/rcm_top_ports.tcl
diff -ruN a/constraints/rcm_top_func_off.sdc b/constraints/rcm_top_func_off.sdc
--- a/constraints/rcm_top_func_off.sdc
+++ b/constraints/rcm_top_func_off.sdc
@@ -16,4 +16,4 @@
 set west_share 50
 set east_share 40
 set axi_share 45
-source build/eco/reset_isolation/constraints/rcm_top_ports.tcl
+source build/eco/async_reset/constraints/rcm_top_ports.tcl
diff -ruN a/constraints/rcm_top_mbist.sdc b/constraints/rcm_top_mbist.sdc
--- a/constraints/rcm_top_mbist.sdc
+++ b/constraints/rcm_top_mbist.sdc
@@ -14,4 +14,4 @@
 set west_share 50
 set east_share 40
 set axi_share 45
-source build/eco/reset_isolation/constraints/rcm_top_ports.tcl
+source build/eco/async_reset/constraints/rcm_top_ports.tcl
diff -ruN a/constraints/rcm_top_ports.tcl b/constraints/rcm_top_ports.tcl
--- a/constraints/rcm_top_ports.tcl
+++ b/constraints/rcm_top_ports.tcl
@@ -52,11 +52,28 @@
 set_input_delay 0 -clock n_axi_clk [get_ports n_axi_aresetn]
 
 # rst_n and n_pwr_good change with no clock. n_pwr_good reaches only the first stage of a
-# synchronizer. rst_n reaches that of the core reset and, by its own repeater chain, the enables
-# of the eight clamps, which close the slice outputs with no clock. The bound of one period keeps
-# the synchronizer stages near their pins, and times rst_n through the clamps to the registers
-# behind them and to scan_out. The regulator keeps VDD_RING up that long after n_pwr_req falls.
+# synchronizer. In revision A1 rst_n reaches only the core reset's three flops with asynchronous set
+# and clear and the first stage of revision A0's synchronizer; through their asynchronous arcs it
+# reaches the reset tree, the clamp enables (pass), n_pwr_req, the gated stream handshakes and the
+# two clock gates' enables. OpenSTA times through preset and clear arcs only when told to.
+set ::sta_preset_clear_arcs_enabled 1
+# One period, with no clock latency and no hold check, from rst_n to every register that reset
+# reaches directly, to n_pwr_req and to the handshakes: every register sees reset by the 2nd edge,
+# and the regulator keeps VDD_RING up one period after n_pwr_req falls.
 set_max_delay $period -ignore_clock_latency -from $core_asynchronous
+# Two periods from rst_n through the clamps to the registers behind them: each of those registers is
+# reset directly by reset within one period, and what the clamps pass after rst_n falls is
+# overwritten before anything reads it.
+set clamp_enables [get_nets -quiet u_clamp*/pass]
+if {[llength $clamp_enables] != 8} {
+  error "revision A1 constraints: the eight clamp enables (u_clamp*/pass) are not found"
+}
+set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports rst_n] -through $clamp_enables
+# scan_out is read only in shift, where scan_mode holds every clamp open; where scan_mode is 0 the
+# path from rst_n through the clamps to scan_out keeps a bound of its own, one period inside the
+# block beyond its output delay, not a false path.
+set_max_delay [expr {$period + 0.5 * $period}] -ignore_clock_latency -from [get_ports rst_n] \
+  -through $clamp_enables -to [get_ports {scan_out[*]}]
 # n_axi_aresetn likewise, for a synchronizer on axi_clk
 set_max_delay $axi_period -ignore_clock_latency -from [get_ports n_axi_aresetn]
 # An input with no clock has no hold check
diff -ruN a/constraints/rcm_top_shift.sdc b/constraints/rcm_top_shift.sdc
--- a/constraints/rcm_top_shift.sdc
+++ b/constraints/rcm_top_shift.sdc
@@ -15,4 +15,4 @@
 set west_share 50
 set east_share 50
 set axi_share 50
-source build/eco/reset_isolation/constraints/rcm_top_ports.tcl
+source build/eco/async_reset/constraints/rcm_top_ports.tcl
