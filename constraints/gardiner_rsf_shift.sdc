# Gardiner-RSF scan shift mode

# Clocks
set core_period 10000
set axi_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name aclk -period $axi_period [get_ports aclk]

set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# The shift mode holds the scan enable at 1 for its whole length, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

# Ports and resets
source constraints/gardiner_rsf_ports.sdc
