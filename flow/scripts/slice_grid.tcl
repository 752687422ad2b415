# Slice power grid: M1 and M2 rails under the rows, M5 and M6 straps over the whole slice,
# supply pins on the M6 straps, where the top's M7 lands. The slice routes no higher.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps. A VSS and a VDD strap every 2.7 um on M5 and every 5.4 um on M6. Each
# rail reaches M5 through a single stack of small vias, so the M5 pitch sets how many stacks
# feed a row: at 5.4 um the slice dropped 0.51% under its big clock buffers and SRAMs,
# against its share of 0.4%.
# The rails are thin (about 28 ohm/um for M1 and M2 together), so a row that ends beside an
# SRAM is fed from one side only up to its first stack. With the straps at an offset of 1.35 um
# the rows west of the descriptor and receive context SRAMs ended 2.2 to 2.5 um past their last
# stack, and a clock buffer there dropped 0.41% (VDD) and 0.53% (VSS), six times the slice's
# usual drop. At an offset of 0.714 um, with the rows' halo of 1.89 um (floorplan settings), a
# strap pair stands 0.3 to 0.6 um inside every row end beside an SRAM.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.714
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAMs: their M4 supply straps join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
