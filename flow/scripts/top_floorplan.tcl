# Top floorplan hook: scan flops in place of plain ones, before any placement, and the flow's
# constraints read again for their scan inputs
source [file join [file dirname [info script]] scan.tcl]
scan::swap
read_sdc $::env(TOP_SDC)
