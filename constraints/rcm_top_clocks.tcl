# Core clock and the AXI clocks divided from it, for the modes at speed; the mode's file sets period in ps
create_clock -name clk -period $period [get_ports clk]

# The divider's select gate, not its register, carries axi_clk: the tree builder fails on a clock
# defined at a register's own output.
set axi_period [expr {2 * $period}]
set axi_gate [get_pins u_clock_div.u_select/Y]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_gate

# The AXI master is clocked by the forwarded copy, and the AXI ports count from its pin
create_generated_clock -name n_axi_clk -source $axi_gate -master_clock axi_clk -divide_by 1 \
  [get_ports n_axi_clk]
