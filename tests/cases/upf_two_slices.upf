# Two switched slices with a clamp each, as in the top's power intent
upf_version 2.1

create_supply_port VDD
create_supply_port VDD_RING
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_RING
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_RING -ports VDD_RING
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_RING -function {power VDD_RING} -function {ground VSS}

create_power_domain PD_TOP -elements {.}
create_power_domain PD_RING -elements {u_slice0 u_slice1}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_RING -handle PD_RING.primary

add_power_state SS_RING \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

set_isolation iso_slice0 -domain PD_RING -elements {u_slice0} -applies_to outputs -location parent \
  -clamp_value 0 -isolation_signal u_clamp0/pass -isolation_sense low -isolation_supply SS_TOP
set_isolation iso_slice1 -domain PD_RING -elements {u_slice1} -applies_to outputs -location parent \
  -clamp_value 0 -isolation_signal u_clamp1/pass -isolation_sense low -isolation_supply SS_TOP
