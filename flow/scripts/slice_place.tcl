# Slice placement hook: four chains stitched in placement order after global placement
source [file join [file dirname [info script]] scan.tcl]

set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend chains [list scan_in\[$chain\] scan_out\[$chain\]]
}
set report [scan::stitch $chains scan_en]

set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $out [join $report \n]
close $out
