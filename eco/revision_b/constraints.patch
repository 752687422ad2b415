diff -ruN a/constraints/rcm_top_flow.sdc b/constraints/rcm_top_flow.sdc
--- a/constraints/rcm_top_flow.sdc
+++ b/constraints/rcm_top_flow.sdc
@@ -1,7 +1,7 @@
 # Top constraints for placement, tree and routing at 1.2 GHz
 set period 833
-source build/eco/reset_isolation/constraints/rcm_top_clocks.tcl
-source build/eco/reset_isolation/constraints/rcm_top_variation.tcl
+source build/eco/revision_b/constraints/rcm_top_clocks.tcl
+source build/eco/revision_b/constraints/rcm_top_variation.tcl
 
 # The AXI domain runs on the divided clock. scan_en stays free, unlike in the modes' files, so
 # that the flow repairs hold on the shift paths too, at the functional clock.
@@ -25,4 +25,4 @@
 set west_share 50
 set east_share 40
 set axi_share 45
-source build/eco/async_reset/constraints/rcm_top_ports.tcl
+source build/eco/revision_b/constraints/rcm_top_ports.tcl
diff -ruN a/constraints/rcm_top_func.sdc b/constraints/rcm_top_func.sdc
--- a/constraints/rcm_top_func.sdc
+++ b/constraints/rcm_top_func.sdc
@@ -1,7 +1,7 @@
 # Top, functional mode at 1.2 GHz with the slices on
 set period 833
-source build/eco/reset_isolation/constraints/rcm_top_clocks.tcl
-source build/eco/reset_isolation/constraints/rcm_top_variation.tcl
+source build/eco/revision_b/constraints/rcm_top_clocks.tcl
+source build/eco/revision_b/constraints/rcm_top_variation.tcl
 
 # Functional mode: scan shift off
 set_case_analysis 0 [get_ports scan_en]
@@ -11,4 +11,4 @@
 set west_share 50
 set east_share 40
 set axi_share 45
-source build/eco/async_reset/constraints/rcm_top_ports.tcl
+source build/eco/revision_b/constraints/rcm_top_ports.tcl
diff -ruN a/constraints/rcm_top_func_off.sdc b/constraints/rcm_top_func_off.sdc
--- a/constraints/rcm_top_func_off.sdc
+++ b/constraints/rcm_top_func_off.sdc
@@ -1,7 +1,7 @@
 # Top, functional mode at 1.2 GHz with the slices powered down
 set period 833
-source build/eco/reset_isolation/constraints/rcm_top_clocks.tcl
-source build/eco/reset_isolation/constraints/rcm_top_variation.tcl
+source build/eco/revision_b/constraints/rcm_top_clocks.tcl
+source build/eco/revision_b/constraints/rcm_top_variation.tcl
 
 # Functional mode: scan shift off
 set_case_analysis 0 [get_ports scan_en]
@@ -16,4 +16,4 @@
 set west_share 50
 set east_share 40
 set axi_share 45
-source build/eco/async_reset/constraints/rcm_top_ports.tcl
+source build/eco/revision_b/constraints/rcm_top_ports.tcl
diff -ruN a/constraints/rcm_top_mbist.sdc b/constraints/rcm_top_mbist.sdc
--- a/constraints/rcm_top_mbist.sdc
+++ b/constraints/rcm_top_mbist.sdc
@@ -1,7 +1,7 @@
 # Top, memory BIST at 1.2 GHz
 set period 833
-source build/eco/reset_isolation/constraints/rcm_top_clocks.tcl
-source build/eco/reset_isolation/constraints/rcm_top_variation.tcl
+source build/eco/revision_b/constraints/rcm_top_clocks.tcl
+source build/eco/revision_b/constraints/rcm_top_variation.tcl
 
 # BIST mode: scan shift off
 set_case_analysis 0 [get_ports scan_en]
@@ -14,4 +14,4 @@
 set west_share 50
 set east_share 40
 set axi_share 45
-source build/eco/async_reset/constraints/rcm_top_ports.tcl
+source build/eco/revision_b/constraints/rcm_top_ports.tcl
diff -ruN a/constraints/rcm_top_ports.tcl b/constraints/rcm_top_ports.tcl
--- a/constraints/rcm_top_ports.tcl
+++ b/constraints/rcm_top_ports.tcl
@@ -76,8 +76,9 @@
 # cannot move a clamp enable: the sequencer is reset until that edge, so iso_n is 0 then and in the
 # cycle after it. A1's reset cases on its final netlist check every clamp output at 0 through that
 # edge (tools/run_sims.sh reset_a1). Its paths through the clamps get the same two periods; hold
-# stays at the launch edge. The register is the one whose output the layout names eco_a1_reset;
-# the RTL's netlist has no such net, and there the exception is left out.
+# stays at the launch edge. In revision A1 the register is the one whose output the layout names
+# eco_a1_reset. Revision B0's layout and the RTL's netlists have no such net, and there the exception
+# is left out, so those paths keep one period.
 set reset_register [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet eco_a1_reset] \
   -filter "direction == output"]]
 if {[llength $reset_register]} {
diff -ruN a/constraints/rcm_top_shift.sdc b/constraints/rcm_top_shift.sdc
--- a/constraints/rcm_top_shift.sdc
+++ b/constraints/rcm_top_shift.sdc
@@ -5,7 +5,7 @@
 # In scan mode the divider is bypassed, and the forwarded AXI clock is clk itself
 set axi_period $period
 create_generated_clock -name n_axi_clk -source [get_ports clk] -divide_by 1 [get_ports n_axi_clk]
-source build/eco/reset_isolation/constraints/rcm_top_variation.tcl
+source build/eco/revision_b/constraints/rcm_top_variation.tcl
 
 # Shift mode: every flop takes its scan input
 set_case_analysis 1 [get_ports scan_en]
@@ -15,4 +15,4 @@
 set west_share 50
 set east_share 50
 set axi_share 50
-source build/eco/async_reset/constraints/rcm_top_ports.tcl
+source build/eco/revision_b/constraints/rcm_top_ports.tcl
