# Core clock and the AXI clocks taken from it, for the modes at speed; the mode's file sets period in ps
create_clock -name clk -period $period [get_ports clk]

# The divider's clock gate passes every second pulse of clk, so axi_clk rises with clk's first edge,
# falls with its second and rises again with its fifth. It is defined on the gate's output: the tree
# builder fails on a clock defined at a register's own output.
set axi_period [expr {2 * $period}]
set axi_gate [get_pins u_clock_div.u_divider.u_icg/GCLK]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate

# The AXI master is clocked by the forwarded copy, and the AXI ports count from its pin
create_generated_clock -name n_axi_clk -source $axi_gate -master_clock axi_clk -divide_by 1 \
  [get_ports n_axi_clk]
