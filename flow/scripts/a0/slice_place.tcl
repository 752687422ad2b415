# Slice placement hook of revision A0: the slice's chains as in release 1.1, then the spare groups
# on a 33 um grid around the SRAMs, each standard cell within 22 um of a group after global
# placement (25 um allows for the moves of legalization and repair). Spares join no chain.
source [file join [file dirname [info script]] .. slice_place.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

set lines [spare::insert {} 33.0 22.0 clk $::env(REPORTS_DIR)/spares.txt]
puts [join $lines \n]
