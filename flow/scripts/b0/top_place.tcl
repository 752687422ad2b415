# Top placement hook of revision B0: revision A0's without the hold on the core reset's registers,
# which A1's ECO needed: the top's chains as in release 1.1, then the opposite tie beside each
# revision bit, and the spare groups as in A0. Spares join no chain.
source [file join [file dirname [info script]] .. top_place.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

set tie_lines [spare::revision_ties 8]
set seeds {
  {core_reset u_core_reset.* 1}
  {axi_reset u_axi_reset.* 1}
  {clock_divider u_clock_div.* 0}
  {sequencer u_power_seq.* 0}
  {west_ports ports:w_db_ready,w_ret_ready,w_fetch_valid 0}
  {east_ports ports:e_cpl0_ready,e_cpl1_ready,e_work0_valid,e_work1_valid 0}
}
for {set n 0} {$n < 8} {incr n} {
  lappend seeds [list clamp$n u_clamp$n/* 0]
}
set core [[ord::get_db_block] getCoreArea]
set spine_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set spine_half [expr {$::env(TOP_SPINE) / 2.0}]
set rows [list [expr {$spine_middle - $spine_half + 15.0}] [expr {$spine_middle + $spine_half - 15.0}]]
set lines [spare::insert $seeds 33.0 23.0 clk $::env(REPORTS_DIR)/spares.txt $rows]
set out [open $::env(REPORTS_DIR)/spares.txt a]
puts $out [join $tie_lines \n]
close $out
puts [join [concat $tie_lines $lines] \n]
