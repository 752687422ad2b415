# Top placement hook: the top's own six chains, stitched in placement order after global placement
source [file join [file dirname [info script]] scan.tcl]

set chains {}
for {set chain 32} {$chain < 38} {incr chain} {
  lappend chains [list scan_in\[$chain\] scan_out\[$chain\]]
}

# A synchronizer's first stage may not end a chain
set report [scan::stitch $chains scan_en {*stage\[0\]*}]

set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $out [join $report \n]
close $out
