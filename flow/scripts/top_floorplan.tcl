# Top floorplan hook: scan flops in place of plain ones, before any placement
source [file join [file dirname [info script]] scan.tcl]
scan::swap
