# Gardiner-RSF timing ECO on the routed design

source flow/settings.tcl
source flow/corners.tcl
read_stage_corners route
set report_dir $build_dir/eco
file mkdir $report_dir
set block [ord::get_db_block]
set hold_margin 3.0

# Time both modes on the route stage's extracted parasitics
# Extraction in this session would drop the router's patches from the database, so the route stage writes the parasitics and they are read here.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route/$design.spef
}
read_mode_constraints $func_sdc
set worst_setup [worst_slack -max -corner slow]
puts [format "eco: routed setup WNS %.1f ps at SS in the functional mode" $worst_setup]
set slew_misses [sta::max_slew_violation_count]
puts "eco: $slew_misses pins over their slew limit"
free_scan_enable
set worst_hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set short_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin]]
puts [format "eco: routed hold WNS %.1f ps in either mode, %d ends under the %.1f ps margin" $worst_hold $short_ends $hold_margin]

# Leave a design that meets setup, the slew limits and the hold margin as it is
if {$short_ends == 0 && $worst_setup >= 0 && $slew_misses == 0} {
  puts "eco: no change"
  write_stage eco
  set summary [open $report_dir/summary.txt w]
  puts $summary "eco_changed_cells 0"
  close $summary
  exit
}
if {$short_ends > 0} {
  puts "eco: [write_hold_kinds $report_dir/hold_before_eco.txt] hold ends fail in either mode, by kind in $report_dir/hold_before_eco.txt"
}

# Note each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair hold with the global router following the edits
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Repair setup in the functional mode where the route stage left it short
# The route stage's hold repair times the crossings from aclk to clk on global-route estimates, and has left up to 500 ps of hold cells on them that the extracted design does not need. Setup is repaired before hold, because the hold repair keeps the setup slack that it finds.
if {$worst_setup < 0} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $hold_margin
  free_scan_enable
}

# Repair slew where the route stage's hold cells drive long wires
# Its hold repair comes after its slew repair, and a weak LVT hold cell on a long wire reached 327 ps against the 320 ps limit at SS.
if {$slew_misses > 0} {
  set_case_analysis 0 [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  free_scan_enable
}

if {$short_ends > 0} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
}
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells alone
# The cells that the repair left as they were are locked, so that their wires stay good.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco: [llength $changed] cells added or resized"

# Route again every net on a changed cell
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets unrouted for the detailed router"
global_route -end_incremental
set route_options [list -output_drc $report_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
detailed_route {*}$route_options

# Count the router's violations and the wiring faults
set violations 0
if {[file exists $report_dir/drc.rpt]} {
  set handle [open $report_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $violations router violations"
set wiring_faults [count_wiring_faults]
puts "eco: $wiring_faults wiring faults"
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "eco: $antenna_violations antenna violations"
write_stage eco

# Time the patched design on extracted parasitics
extract_parasitics {*}$timing_extraction_options -ext_model_file $platform_dir/rcx_patterns.rules
read_mode_constraints $func_sdc
report_corner_slacks eco "extracted"
set summary [open $report_dir/summary.txt w]
puts $summary "eco_changed_cells [llength $changed]"
puts $summary "router_violations $violations"
puts $summary "wiring_faults $wiring_faults"
puts $summary "antenna_violations $antenna_violations"
dict for {corner values} [corner_slacks] {
  dict for {name value} $values {
    puts $summary [format "%s_%s_ps %.1f" $corner $name $value]
  }
}
close $summary
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/hold_paths.rpt
