# Gardiner-RSF routing

source flow/settings.tcl
source flow/corners.tcl
read_stage_corners cts
set report_dir $build_dir/route
file mkdir $report_dir

# Time the built tree, port budgets from the mean register arrival
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Leave the same share of tracks free as the trial global route
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Route globally and stop on overflow
# ROUTE_ALLOW_OVERFLOW=1 lets a trial go on to the detailed route, which is then slow and leaves violations.
set_routing_layers -signal $signal_layers -clock $clock_layers
set allow_overflow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW) eq "1"}]
set groute_options [list -congestion_report_file $report_dir/congestion.rpt -verbose]
if {$allow_overflow} {
  lappend groute_options -allow_congestion
}
if {[catch {global_route {*}$groute_options} message]} {
  error "route: global route failed: $message"
}

# Repair slew and capacitance on global-route parasitics, the scan enable tree included
# The placement estimates left 68 pins over the 320 ps slew limit at SS on the routed design, most of them on the scan enable tree.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold at both corners on global-route parasitics
estimate_parasitics -global_routing
read_mode_constraints $func_sdc
report_corner_slacks route "global route"
repair_timing -setup -setup_margin 5

# Repair hold in both modes, with a margin for the extracted parasitics of sign-off
# This is the one hold repair of the flow. Its margin of 5 ps covers the small differences of extraction and sign-off from the global routes at the fast corner.
free_scan_enable
puts "route: [write_hold_kinds $report_dir/hold_before_repair.txt] hold ends fail in either mode, by kind in $report_dir/hold_before_repair.txt"
# Free the LVT hold cells for this repair alone, because one of them gives the delay of several small buffers
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# Route the moved and added cells again
global_route {*}$groute_options
estimate_parasitics -global_routing
read_mode_constraints $func_sdc
report_corner_slacks route "global route after repair"

# Check antennas on the global routes
# The platform has no diode cell and its LEF no antenna rules, so a finding stops the stage instead of a repair.
set antenna_violations [check_antennas -report_file $report_dir/antenna_groute.rpt]
puts "route: $antenna_violations antenna violations on the global routes"
if {$antenna_violations > 0} {
  error "route: antenna violations on the global routes, see $report_dir/antenna_groute.rpt"
}

# Route in detail on M2 to M7, under the M7 blockages of the floorplan
set route_options [list -output_drc $report_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
if {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) ne ""} {
  lappend route_options -droute_time_limit $::env(ROUTE_TIME_LIMIT)
}
detailed_route {*}$route_options

# Count the router's violations and the wiring faults
set violations 0
if {[file exists $report_dir/drc.rpt]} {
  set handle [open $report_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $violations router violations"
set wiring_faults [count_wiring_faults]
puts "route: $wiring_faults wiring faults"
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "route: $antenna_violations antenna violations"

# Save the routed design before extraction, which drops the router's patches
write_stage route
set summary [open $report_dir/summary.txt w]
puts $summary "router_violations $violations"
puts $summary "wiring_faults $wiring_faults"
puts $summary "antenna_violations $antenna_violations"

# Time the routed design at both corners on extracted parasitics
extract_parasitics {*}$timing_extraction_options -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/$design.spef
read_mode_constraints $func_sdc
report_corner_slacks route "extracted"
dict for {corner values} [corner_slacks] {
  dict for {name value} $values {
    puts $summary [format "%s_%s_ps %.1f" $corner $name $value]
  }
}
close $summary
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/hold_paths.rpt
