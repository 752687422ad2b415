# Power intent of rcm_top: the spine on VDD, always on, and the eight slices on the switched VDD_RING
upf_version 2.1

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_RING
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_RING
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_RING -ports VDD_RING
connect_supply_net VSS -ports VSS

# Supply sets
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_RING -function {power VDD_RING} -function {ground VSS}

# Power domains
create_power_domain PD_TOP -elements {.}
create_power_domain PD_RING -elements {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_RING -handle PD_RING.primary

# Supply states. The external regulator switches VDD_RING when n_pwr_req asks and reports it on
# n_pwr_good, so the block holds no power switch. Both supplies have the same voltage, so no level
# shifter is needed.
add_power_state SS_TOP \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_RING \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# Domain states
add_power_state PD_TOP -state ON {-logic_expr {SS_TOP == ON}}
add_power_state PD_RING \
  -state ON {-logic_expr {SS_RING == ON}} \
  -state OFF {-logic_expr {SS_RING == OFF}}

# Isolation of the slice outputs. The library has no isolation cells, so the clamps are the RTL's own
# AND gates, u_clamp0 to u_clamp7 (rcm_iso_clamp) in the top, one a slice. Each clamp's enable is
# its net pass (iso_n OR scan_mode), low while the slice is isolated. No cell is to be inserted.
set_isolation iso_slice0 -domain PD_RING -elements {u_slice0} -applies_to outputs -location parent \
  -clamp_value 0 -isolation_signal u_clamp0/pass -isolation_sense low -isolation_supply SS_TOP
set_isolation iso_slice1 -domain PD_RING -elements {u_slice1} -applies_to outputs -location parent \
  -clamp_value 0 -isolation_signal u_clamp1/pass -isolation_sense low -isolation_supply SS_TOP
set_isolation iso_slice2 -domain PD_RING -elements {u_slice2} -applies_to outputs -location parent \
  -clamp_value 0 -isolation_signal u_clamp2/pass -isolation_sense low -isolation_supply SS_TOP
set_isolation iso_slice3 -domain PD_RING -elements {u_slice3} -applies_to outputs -location parent \
  -clamp_value 0 -isolation_signal u_clamp3/pass -isolation_sense low -isolation_supply SS_TOP
set_isolation iso_slice4 -domain PD_RING -elements {u_slice4} -applies_to outputs -location parent \
  -clamp_value 0 -isolation_signal u_clamp4/pass -isolation_sense low -isolation_supply SS_TOP
set_isolation iso_slice5 -domain PD_RING -elements {u_slice5} -applies_to outputs -location parent \
  -clamp_value 0 -isolation_signal u_clamp5/pass -isolation_sense low -isolation_supply SS_TOP
set_isolation iso_slice6 -domain PD_RING -elements {u_slice6} -applies_to outputs -location parent \
  -clamp_value 0 -isolation_signal u_clamp6/pass -isolation_sense low -isolation_supply SS_TOP
set_isolation iso_slice7 -domain PD_RING -elements {u_slice7} -applies_to outputs -location parent \
  -clamp_value 0 -isolation_signal u_clamp7/pass -isolation_sense low -isolation_supply SS_TOP

# No retention: the slices lose their contexts when VDD_RING is off, and software reloads them.
