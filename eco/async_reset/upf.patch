diff -ruN a/upf/rcm_top.upf b/upf/rcm_top.upf
--- a/upf/rcm_top.upf
+++ b/upf/rcm_top.upf
@@ -39,9 +39,9 @@
 
 # Isolation of the slice outputs. The library has no isolation cells, so the clamps are the RTL's own
 # AND gates, u_clamp0 to u_clamp7 (rcm_iso_clamp) in the top, one a slice. Each clamp's enable is
-# its net pass ((iso_n AND rst_n) OR scan_mode), low while the slice is isolated or rst_n is low.
-# rst_n is the raw port, so the clamps close as soon as it falls, with no clock edge. No cell is to
-# be inserted.
+# its net pass ((iso_n AND NOT reset) OR scan_mode), low while the slice is isolated or the core is
+# in reset. In revision A1 the core reset asserts with rst_n and no clock, so the clamps close as
+# soon as rst_n falls, with no clock edge. No cell is to be inserted.
 set_isolation iso_slice0 -domain PD_RING -elements {u_slice0} -applies_to outputs -location parent \
   -clamp_value 0 -isolation_signal u_clamp0/pass -isolation_sense low -isolation_supply SS_TOP
 set_isolation iso_slice1 -domain PD_RING -elements {u_slice1} -applies_to outputs -location parent \
