# Gardiner-RSF ports, drivers and derates for every mode

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have a typical view only, so their delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# clk: fabric channels, owner forward and back-invalidate (west)
set west_inputs [get_ports -filter "direction == input" {req* ofw_* binv_*}]
set west_outputs [get_ports -filter "direction == output" {req* ofw_* binv_*}]
set_input_delay {*}$core_clock -max 360 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 360 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# clk: memory controller and home agent (east)
set east_inputs [get_ports -filter "direction == input" {mc_* ha_*}]
set east_outputs [get_ports -filter "direction == output" {mc_* ha_*}]
set_input_delay {*}$core_clock -max 450 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 450 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# clk: scan enable and chains 0 to 14
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# aclk: AXI4-Lite register port (south)
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_clock -max 900 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 900 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# aclk: chain 15
set_input_delay {*}$axi_clock -max [expr {0.4 * $axi_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock -max [expr {0.4 * $axi_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n is asynchronous at the pin and feeds only the core reset synchronizer. Its wire is bounded to one core period so that the synchronizer adds no cycle beyond the two to three that the interface states.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# A hold check has no meaning for the asynchronous rst_n, whose bound is the maximum delay above.
set_false_path -hold -from [get_ports rst_n]
# aresetn is asynchronous at the pin and feeds only the AXI4-Lite reset synchronizer. It is bounded like rst_n, to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports aresetn]
# A hold check has no meaning for the asynchronous aresetn, whose bound is the maximum delay above.
set_false_path -hold -from [get_ports aresetn]
