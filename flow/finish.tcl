# Gardiner-RSF fill and final views

source flow/settings.tcl
source flow/corners.tcl
read_stage_corners eco
set report_dir $build_dir/final
file mkdir $report_dir

# Fill the gaps in the rows with plain fillers of every threshold, since the filler beside a cell must match its implant
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement

# Write the final database and DEF
write_stage final

# Write the functional netlist, without taps and fillers
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $report_dir/$design.v

# Count the cells of the final database
set block [ord::get_db_block]
set counts [dict create cells 0 taps 0 fillers 0 macros 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } elseif {$master eq $tap_cell} {
    dict incr counts taps
  } elseif {$master in $fill_cells} {
    dict incr counts fillers
  } else {
    dict incr counts cells
  }
}
puts "finish: [dict get $counts cells] cells, [dict get $counts macros] SRAMs, [dict get $counts taps] taps, [dict get $counts fillers] fillers"

# Write a digest of the base layers: every instance's master, place and orientation, fillers and taps included
# A change in the metal and via layers alone must leave it as it is, and two builds of one commit must agree on it.
set die [$block getDieArea]
set lines [list [format "die %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [format "%s %d %d %s" [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
set listing [open $report_dir/base_layers.txt w]
puts $listing [join [lsort $lines] \n]
close $listing
set digest [lindex [exec sha256sum $report_dir/base_layers.txt] 0]
set handle [open $report_dir/base_layers.sha256 w]
puts $handle $digest
close $handle
puts "finish: base-layer digest $digest over [expr {[llength $lines] - 1}] instances"
