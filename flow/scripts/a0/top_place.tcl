# Top placement hook of revision A0: the top's chains as in release 1.1, then the opposite tie
# beside each revision bit and the spare groups (spare::top_groups in flow/scripts/spares.tcl), each
# standard cell within 23 um of a group after global placement (25 um allows for the moves of
# legalization and repair). Spares join no chain.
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

spare::top_groups
