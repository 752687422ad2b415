# Top power grid: rails in the spine, M7 straps, M8 and M9 meshes for VDD, VDD_RING and VSS
source [file join [file dirname [info script]] top_outline.tcl]

# Supplies: VDD for the top's own cells (always on), VDD_RING for every slice (switched), VSS shared
add_global_connection -net VDD_RING -inst_pattern {^u_slice[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_slice[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_RING

# The M9 straps are the supply pins of the die, on which the bumps land
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# Rails of the spine's rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}

# The rails rise to M7 through narrow M3 straps and four pairs of M4 straps along the spine. A via
# stack from every rail to every M7 strap would cut the spine's M4 and M6 tracks at each strap,
# where the east-west buses overflowed the global router. With two pairs of M4 straps and M7 straps
# every 21.6 um, VDD dropped 2.3% at the west end of the spine; this grid drops 1.1%.
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 5.31 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
set m4_pitch 12.0
set m4_pairs [expr {int(($spine - 4.0) / $m4_pitch)}]
set m4_band [expr {($m4_pairs - 1) * $m4_pitch + 0.216 + 0.6}]
add_pdn_stripe -grid top -layer M4 -width 0.216 -spacing 0.6 -pitch $m4_pitch \
  -offset [expr {$spine_bottom + ($spine - $m4_band) / 2}] -number_of_straps $m4_pairs -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 10.8 -offset 2.0 -nets {VDD VSS}

# M8 follows the rows of the floorplan: VDD_RING over the slices, VDD over the spine. The bands
# over the two rows mirror each other, as the slices do, and the spine's band is centred on it.
set m8_pitch 8.0
set m8_pair [expr {2.0 + 1.0}]
set slice_pairs [expr {int(($slice_height - 4.0) / $m8_pitch)}]
set spine_pairs [expr {int(($spine - 4.0) / $m8_pitch)}]
set slice_band [expr {($slice_pairs - 1) * $m8_pitch + $m8_pair}]
set spine_band [expr {($spine_pairs - 1) * $m8_pitch + $m8_pair}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch \
  -offset [expr {$channel + 2.0}] -number_of_straps $slice_pairs -nets {VDD_RING VSS}
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch \
  -offset [expr {$spine_bottom + ($spine - $spine_band) / 2}] -number_of_straps $spine_pairs -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch \
  -offset [expr {$die_height - $channel - 2.0 - $slice_band}] -number_of_straps $slice_pairs \
  -nets {VSS VDD_RING}

# M9 carries the bumps: VDD, VSS, VDD_RING and VSS again in every 12 um. M8 and M9 have 0.4 ohm a
# square here, so their straps are as wide as the rules let them be (2 um, 1 um apart): at 1.6 um
# and with M7 over the slices every 10.8 um, VDD_RING dropped 2.1%, against 1.6% now.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 12.0 -offset 3.0 \
  -nets {VDD VSS VDD_RING VSS}

# Vias; the deck wants V6 cuts 45 nm apart and V8 cuts wider than pdngen's default array gives.
# Every V7 cut under a 2 um M8 strap is a marker of the deck's V7.M8.AUX.2, so M7 meets M8 at
# twice the minimum cut pitch: 52 cuts a crossing instead of 182, which adds at most 0.1% to the
# drop (run 038). The M6 to M7 arrays stay dense, because single ones carry up to 5 mA.
set v7_pitch 0.156
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M4}
add_pdn_connect -grid top -layers {M4 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $v7_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: M7 straps over each slice, a VDD_RING and a VSS in every 5.4 um, meet its M6 supply pins
# below and the M8 bands above
define_pdn_grid -name slices -macro -cells rcm_slice -grid_over_boundary -halo {0 0 0 0} \
  -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 \
  -nets {VDD_RING VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch $v7_pitch
