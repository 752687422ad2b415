# Top power grid: rails in the spine, M7 straps, M8 and M9 meshes for VDD, VDD_RING and VSS
source [file join [file dirname [info script]] top_outline.tcl]

# Supplies: VDD for the top's own cells (always on), VDD_RING for every slice (switched), VSS shared
add_global_connection -net VDD_RING -inst_pattern {^u_slice[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_slice[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_RING

define_pdn_grid -name top -voltage_domains CORE

# Rails of the spine's rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}

# M7 runs over the slices and the spine alike, so every 21.6 um holds a strap of each supply and two
# of VSS. VDD_RING reaches the slices' M6 pins from these, VDD the spine's rails. Each strap that
# meets a rail takes a via stack through M3 to M6, which blocks the spine's horizontal tracks, so
# the straps are no denser than the drop needs.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 21.6 -offset 2.0 \
  -nets {VDD VSS VDD_RING VSS}

# M8 follows the rows of the floorplan: VDD_RING over the slices, VDD over the spine
set m8_pitch 8.0
set slice_pairs [expr {int(($slice_height - 4.0) / $m8_pitch)}]
set spine_pairs [expr {int(($spine - 4.0) / $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch \
  -offset [expr {$channel + 2.0}] -number_of_straps $slice_pairs -nets {VDD_RING VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch \
  -offset [expr {$spine_bottom + 2.0}] -number_of_straps $spine_pairs -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch \
  -offset [expr {$spine_top + 2.0}] -number_of_straps $slice_pairs -nets {VDD_RING VSS}

# M9 carries the bumps: VDD, VSS, VDD_RING and VSS again in every 12 um
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.4 -pitch 12.0 -offset 3.0 \
  -nets {VDD VSS VDD_RING VSS}

# Vias; the deck wants V6 cuts 45 nm apart and V8 cuts wider than pdngen's default array gives
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins meet the M7 straps above them
define_pdn_grid -name slices -macro -cells rcm_slice -grid_over_pg_pins -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
