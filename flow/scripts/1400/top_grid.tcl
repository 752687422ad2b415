# Top power grid of the 1.4 GHz grade: the 1.2 GHz grade's grid, inside the same bumps, with one more
# pair of M4 straps along each edge of the spine. At 1.17 times the power, the spine's rows below its
# lowest M4 pair and above its highest fed their current over the narrow M3 straps, and sign-off read
# 2.7% of static drop on VSS and 2.2% on VDD at the west end of the spine's bottom rows (run 049),
# against the top's 2.0%. The new pairs lie 1.5 um inside the spine, beside its first and last rows.
source [file join [file dirname [info script]] .. top_grid.tcl]

foreach edge_offset [list [expr {$spine_bottom + 1.5}] [expr {$spine_top - 1.5 - 0.216 - 0.6 - 0.216}]] {
  add_pdn_stripe -grid top -layer M4 -width 0.216 -spacing 0.6 -pitch $m4_pitch -offset $edge_offset \
    -number_of_straps 1 -nets {VDD VSS}
}
