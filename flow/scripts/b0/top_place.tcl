# Top placement hook of revision B0: revision A0's without the hold on the core reset's registers,
# which A1's ECO needed: the top's chains as in release 1.1, then the opposite tie beside each
# revision bit, and the spare groups as in A0 (spare::top_groups). Spares join no chain.
source [file join [file dirname [info script]] .. top_place.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

spare::top_groups
