--- a/constraints/rcm_slice_func.sdc
+++ b/constraints/rcm_slice_func.sdc
@@ -6,7 +6,8 @@
 set_case_analysis 0 [get_ports scan_en]
 # Functional mode: the SRAMs belong to the slice's logic, not to the BIST engine. bist_sel
 # is registered next to its pin, one flop for each SRAM, and those flops select the ports.
-set_case_analysis 0 [get_pins -of_objects [get_cells bist_select_*] -filter "direction == output"]
+# The flops' only output is inverted, so 1 here is select 0.
+set_case_analysis 1 [get_pins {bist_select_*/QN}]
 
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
 source constraints/rcm_slice_ports.sdc
--- a/constraints/rcm_slice_mbist.sdc
+++ b/constraints/rcm_slice_mbist.sdc
@@ -5,8 +5,9 @@
 # BIST mode: scan shift off
 set_case_analysis 0 [get_ports scan_en]
 # BIST mode: the BIST engine drives the SRAMs. bist_sel is registered next to its pin, one
-# flop for each SRAM, and those flops select the ports.
-set_case_analysis 1 [get_pins -of_objects [get_cells bist_select_*] -filter "direction == output"]
+# flop for each SRAM, and those flops select the ports. The flops' only output is inverted,
+# so 0 here is select 1.
+set_case_analysis 0 [get_pins {bist_select_*/QN}]
 
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
 source constraints/rcm_slice_ports.sdc
--- a/constraints/rcm_slice_views.sdc
+++ b/constraints/rcm_slice_views.sdc
@@ -6,7 +6,8 @@
 set_case_analysis 0 [get_ports scan_en]
 # Functional mode: the SRAMs belong to the slice's logic, not to the BIST engine. bist_sel
 # is registered next to its pin, one flop for each SRAM, and those flops select the ports.
-set_case_analysis 0 [get_pins -of_objects [get_cells bist_select_*] -filter "direction == output"]
+# The flops' only output is inverted, so 1 here is select 0.
+set_case_analysis 1 [get_pins {bist_select_*/QN}]
 
 # No driving cell here: the views would count it into every arc, and the top
 # gives its own drivers.
