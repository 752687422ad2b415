# Top placement hook of revision A0: the top's chains as in release 1.1, then the opposite tie
# beside each revision bit, and the spare groups: one beside each reset synchronizer with three
# SLVT flops with asynchronous set and reset, one beside the clock divider, the sequencer, each
# clamp and the west and east port registers, and the rest on a 33 um grid of two rows along the
# spine, 15 um inside its edges, each standard cell within 23 um of a group after global placement
# (25 um allows for the moves of legalization and repair). Spares join no chain.
source [file join [file dirname [info script]] .. top_place.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

# A1's reset mux (AO22x1) and reset_next mux (AO21x1) take over the outputs of A0's reset register
# and of its synchronizer's last stage: both flops keep their single-strength scan flops, so that the
# flow buffers the trees behind them for that drive rather than upsizing the flops
foreach name {{u_core_reset.reset$_DFF_P_} {u_core_reset.u_sync.stage[1]$_DFF_P_}} {
  set flop [[ord::get_db_block] findInst $name]
  if {$flop eq "NULL" || $flop eq ""} {
    error "revision A0: no $name"
  }
  $flop setDoNotTouch 1
}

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
