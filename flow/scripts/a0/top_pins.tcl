# Top footprint hook of revision A0: release 1.1's pins, and each revision bit's tie cell and net
# kept as they are (the flow otherwise gives each tie load a tie cell of its own and removes the
# original), so that each bit stays a net of its own driven by its own tie cell
source [file join [file dirname [info script]] .. top_pins.tcl]

set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_revision[0-7]/*} [$inst getName]]} {
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != 8} {
  error "revision A0: [llength $revision_ties] revision tie cells, not 8"
}
foreach inst $revision_ties {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}
