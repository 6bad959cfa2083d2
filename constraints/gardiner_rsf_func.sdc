# Gardiner-RSF functional mode

# Clocks
set core_period 909
set axi_period 1818
create_clock -name clk -period $core_period [get_ports clk]

# aclk is clk divided by two outside the slice, so it is timed as a primary clock on its own pin with the same origin.
create_clock -name aclk -period $axi_period -waveform [list 0 $core_period] [get_ports aclk]

set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# Scan shift is never entered in the functional mode, so the scan enable is held at 0.
set_case_analysis 0 [get_ports scan_en]

# Ports and resets
source constraints/gardiner_rsf_ports.sdc
