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
@@ -52,17 +52,57 @@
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
+# The exceptions go through the pins that drive the enables: OpenROAD's timer stops on a path
+# exception through these nets of a flat layout
+set clamp_pins [get_pins -of_objects $clamp_enables -filter "direction == output"]
+set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports rst_n] -through $clamp_pins
+# The core reset register's clocked change, release_n rising on the 3rd clk edge after rst_n rises,
+# cannot move a clamp enable: the sequencer is reset until that edge, so iso_n is 0 then and in the
+# cycle after it. A1's reset cases on its final netlist check every clamp output at 0 through that
+# edge (tools/run_sims.sh reset_a1). Its paths through the clamps get the same two periods; hold
+# stays at the launch edge. The register is the one whose output the layout names eco_a1_reset;
+# the RTL's netlist has no such net, and there the exception is left out.
+set reset_register [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet eco_a1_reset] \
+  -filter "direction == output"]]
+if {[llength $reset_register]} {
+  set_multicycle_path -setup 2 -from $reset_register -through $clamp_pins
+  set_multicycle_path -hold 1 -from $reset_register -through $clamp_pins
+}
+# scan_out is read only in shift, where scan_mode holds every clamp open; where scan_mode is 0 the
+# path from rst_n through the clamps to scan_out keeps a bound of its own, one period inside the
+# block beyond its output delay, not a false path.
+set_max_delay [expr {$period + 0.5 * $period}] -ignore_clock_latency -from [get_ports rst_n] \
+  -through $clamp_pins -to [get_ports {scan_out[*]}]
+# The gated stream handshakes fall within one period of rst_n at their pins: rst_n has no clock, so
+# the neighbour's share of the period, which the output delay stands for, does not apply to it.
+# Their paths from the core reset register keep the port budgets.
+set_max_delay [expr {$period + $west_share / 100.0 * $period}] -ignore_clock_latency -from [get_ports rst_n] \
+  -to [get_ports {w_db_ready w_ret_ready w_fetch_valid}]
+set_max_delay [expr {$period + $east_share / 100.0 * $period}] -ignore_clock_latency -from [get_ports rst_n] \
+  -to [get_ports {e_cpl0_ready e_cpl1_ready e_work0_valid e_work1_valid}]
+
 # n_axi_aresetn likewise, for a synchronizer on axi_clk
 set_max_delay $axi_period -ignore_clock_latency -from [get_ports n_axi_aresetn]
 # An input with no clock has no hold check
 set_false_path -hold -from [get_ports {rst_n n_pwr_good n_axi_aresetn}]
 # The regulator samples its request with no clock. The bound keeps the request register near its pin.
-# rst_n also reaches n_pwr_req through one gate, which holds the request low in reset. That path
+# rst_n also reaches n_pwr_req through the core reset and one gate, which holds the request low in reset. That path
 # falls under both bounds of one period, so it needs no exception of its own. The regulator reacts
 # in microseconds, so a period is ample, and only the hold checks are removed at either end.
 set_max_delay $period -ignore_clock_latency -to [get_ports n_pwr_req]
diff -ruN a/constraints/rcm_top_shift.sdc b/constraints/rcm_top_shift.sdc
--- a/constraints/rcm_top_shift.sdc
+++ b/constraints/rcm_top_shift.sdc
@@ -15,4 +15,4 @@
 set west_share 50
 set east_share 50
 set axi_share 50
-source build/eco/reset_isolation/constraints/rcm_top_ports.tcl
+source build/eco/async_reset/constraints/rcm_top_ports.tcl
