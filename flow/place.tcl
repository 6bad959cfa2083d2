# Gardiner-RSF timing-driven placement and repair

source flow/settings.tcl
read_stage stitch
source $build_dir/floorplan_plan.tcl
set report_dir $build_dir/place
file mkdir $report_dir

# Place the spare clusters of the final revision first, as fixed cells, so that the placer and every repair work around them
if {$::env(REVISION) ne "base"} {
  source flow/spares.tcl
}

# Place for timing from the stitched placement, leaving buffering and sizing to the repairs below
# Resizing inside the placer added 6% of cell area and some 3,000 buffers that the repairs did not take out again.
set place_density [expr {min(0.9, $plan_utilization + $density_margin)}]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -skip_initial_place -density $place_density -keep_resize_below_overflow 0

# Buffer the ports and repair slew, capacitance and fanout with the scan enable free
# The functional mode holds scan_en at 0, which would leave its net with its 25,000 loads unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
detailed_placement

# Hold the scan enable at 0 again, as the functional mode is signed off
set_case_analysis 0 [get_ports scan_en]

# Repair setup on placement parasitics
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
check_placement

write_stage place
write_verilog -remove_cells [list $tap_cell] $report_dir/$design.v

# Time the functional mode as it is signed off
estimate_parasitics -placement
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at SS in the functional mode" $wns $tns]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Name the unit of a path's end
proc unit_of {name} {
  if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank} $name -> bank]} {
    return "bank $bank"
  }
  if {[regexp {^gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    return "bank $bank steering"
  }
  foreach unit {u_ingress gen_ingress u_steering u_egress u_core_regs u_regs u_core_reset_sync u_axi_reset_sync} {
    if {[string match $unit* $name]} {
      return $unit
    }
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

# Group the worst setup paths by the units at their two ends
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
set failing 0
foreach path_end $paths {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set route "[unit_of $start] -> [unit_of $end]"
  set slack [expr {[$path_end slack] * 1e12}]
  set miss [expr {$slack < 0}]
  incr failing $miss
  if {![dict exists $worst $route]} {
    dict set worst $route [list $slack 0 $start $end]
  }
  dict set worst $route [lreplace [dict get $worst $route] 1 1 [expr {[lindex [dict get $worst $route] 1] + $miss}]]
}
set table [open $report_dir/worst_by_unit.txt w]
puts $table [format "%-40s %10s %8s  %s" "from -> to" "worst ps" "failing" "worst path"]
dict for {route entry} $worst {
  lassign $entry slack count start end
  puts $table [format "%-40s %10.1f %8d  %s -> %s" $route $slack $count $start $end]
}
close $table
puts "place: $failing failing ends among the worst [llength $paths], by unit in worst_by_unit.txt"

# Count cells by threshold and measure the placed utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count [dict create LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set repair_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(BUF|HB|INV)} [$master getName]] && ![regexp {^_\d+_$} [$inst getName]]} {
    incr repair_buffers
  }
  switch -glob -- [$master getName] {
    *_ASAP7_75t_SL { dict incr count SLVT }
    *_ASAP7_75t_L { dict incr count LVT }
    *_ASAP7_75t_R { dict incr count RVT }
  }
}
set cells [expr {[dict get $count LVT] + [dict get $count RVT] + [dict get $count SLVT]}]
set summary [open $report_dir/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" $wns]
puts $summary [format "setup_tns_ps %.1f" $tns]
puts $summary [format "cells %d" $cells]
puts $summary [format "repair_buffers %d" $repair_buffers]
foreach flavor {LVT RVT SLVT} {
  puts $summary [format "%s_share_pct %.1f" $flavor [expr {100.0 * [dict get $count $flavor] / $cells}]]
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "placed_utilization_pct %.2f" [expr {100.0 * $cell_area / ($plan_core_width * $plan_core_height - $plan_macro_area)}]]
close $summary
puts [read [open $report_dir/summary.txt]]
