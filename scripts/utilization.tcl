# Gardiner-RSF utilization and threshold mix of a layout

source flow/settings.tcl
set stage $::env(UTIL_STAGE)
read_platform
read_db $build_dir/$stage/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(UTIL_EDIT)] && $::env(UTIL_EDIT) ne ""} {
  puts "utilization: applying $::env(UTIL_EDIT)"
  source $::env(UTIL_EDIT)
}

proc fail {message} {
  puts "utilization: FAIL ($message)"
  exit 1
}

# Add up the standard cells by threshold and the SRAM footprints, leaving out taps and fillers
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {$name eq $tap_cell || [string match FILLER* $name]} continue
  switch -glob -- $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    default { lappend unknown $name }
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0 || $macro_area == 0.0} {
  fail "no standard cells or no SRAMs in the $stage database"
}

# Utilization by the specification's rule: standard cells over the core less the SRAM footprints
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set target [expr {$::env(REVISION) ne "base" ? 58.0 : 54.0}]
puts [format "utilization: %s stage, %d cells, %.1f um2 of cells over %.1f um2 of core less %.1f um2 of SRAM" \
  $stage $cells $cell_area $core_area $macro_area]
puts [format "utilization: %.2f%% against %.0f%% planned for the scan-inserted netlist of the %s revision" $utilization $target $::env(REVISION)]

# Threshold mix, SLVT at most 32% of cells
foreach flavor {LVT RVT SLVT} {
  puts [format "utilization: %s %d cells, %.1f%%" $flavor [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$slvt_share > 32.0} {
  puts [format "utilization: FAIL (SLVT share %.1f%% over the 32%% limit)" $slvt_share]
  exit 1
}
puts [format "utilization: PASS (SLVT share %.1f%% within 32%%)" $slvt_share]
