# Top constraints for placement, tree and routing at 1.4 GHz (the 1.4 GHz grade)
set period 714
source build/eco/reset_isolation/constraints/rcm_top_clocks.tcl
source build/eco/reset_isolation/constraints/rcm_top_variation.tcl

# The AXI domain runs on the divided clock. scan_en stays free, unlike in the modes' files, so
# that the flow repairs hold on the shift paths too, at the functional clock.
set_case_analysis 0 [get_ports scan_mode]

# scan_en changes only between shift and capture, and settles within a shift period of 10 ns.
# The flow times it over that period, so that the enable tree is built for 10 ns and not 714 ps.
set_multicycle_path -setup 12 -from [get_ports scan_en]
# Hold stays at the launch edge, as for any other port
set_multicycle_path -hold -end 11 -from [get_ports scan_en]

# Scan inputs of the flops, which exist once the floorplan has swapped them in, carry data only in
# shift at 10 ns. Their setup is timed over that period, and their hold as for any other path.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
  set_multicycle_path -setup 12 -to $scan_inputs
  # Hold stays at the launch edge, so the flow repairs it on the chains
  set_multicycle_path -hold -end 11 -to $scan_inputs
  # Except from the scan_in ports: sign-off times a port to its chain's first flop in every mode,
  # with the port's budget of half the period, and at 714 ps the top's own chains start up to the
  # far end of the spine from their pins, so the flow times and buffers those wires at speed.
  set_multicycle_path -setup 1 -from [get_ports scan_in*] -to $scan_inputs
  set_multicycle_path -hold 0 -from [get_ports scan_in*] -to $scan_inputs
}

set west_share 50
set east_share 40
set axi_share 45
source build/eco/reset_isolation/constraints/rcm_top_ports.tcl

# The flow reads the forwarded n_axi_clk with both corners in one session, and sign-off, one corner
# at a time, read the hold of the AXI outputs at FF up to 11 ps worse (run 049). The flow keeps 10 ps
# more hold on them than the port budget asks.
set_output_delay {*}$axi -min -10 [get_ports {n_axi_awready n_axi_wready n_axi_bvalid n_axi_bresp[*]
  n_axi_arready n_axi_rvalid n_axi_rdata[*] n_axi_rresp[*]}]
