# gatesyn script for one level; tools/tools.mk passes the design through SYNTH_* variables

set_thread_count $::env(SYNTH_THREADS)

# Libraries: slow corner, first Vt first, SRAMs last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBERTY)
read_lef {*}$::env(SYNTH_LEF)
flow_source $::env(SYNTH_WIRE_RC)

# Registers stay as written, so that the sign-off's checks pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates are the RTL's own instances; the flow adds the port buffers
set_clock_gating -off
set_port_buffer -none
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Modules that stay whole, so that the power intent's names are found in the netlist
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}
# and modules kept whole: their ports as written, and no constant passes their borders
if {$::env(SYNTH_KEEP_WHOLE) ne ""} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_WHOLE)
}

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$boxes {*}$::env(SYNTH_RTL)
# Constraints may source the patched copies' files under build/eco, as the 1.4 GHz grade's top does;
# a file that can't be read leaves its clocks out of the mapping (warning SDC-002)
read_sdc -read_dir constraints -read_dir build/eco -read_dir /opt/signoff $::env(SYNTH_SDC)

set reports $::env(SYNTH_REPORTS)
file mkdir $reports
synthesize -effort high

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
write_netlist $::env(SYNTH_NETLIST)
