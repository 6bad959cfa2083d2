# Gardiner-RSF floorplan

source flow/settings.tcl

# Read the synthesized netlist
read_platform
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the scan-inserted cell area and the SRAM footprints
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Find the SRAMs by master and name, whose brackets the netlist may escape
set entry_srams [dict create]
set repl_srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {gen_bank\\?\[(\d+)\\?\].*gen_entry_sram\\?\[(\d+)\\?\]} $name -> bank entry]} {
    dict set entry_srams $bank $entry $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {gen_bank\\?\[(\d+)\\?\].*u_repl_sram} $name -> bank]} {
    dict set repl_srams $bank $inst
  }
}
set banks [lsort -integer [dict keys $entry_srams]]
set bank_count [llength $banks]
puts "floorplan: $bank_count banks, [expr {4 * $bank_count}] entry SRAMs, [dict size $repl_srams] replacement SRAMs"
if {$bank_count == 0 || [dict size $repl_srams] != $bank_count} {
  error "floorplan: the SRAM instances do not match the bank plan"
}

# Derive the SRAM tiers
set entry_master [$db findMaster fakeram_256x128]
set repl_master [$db findMaster fakeram7_256x32]
set entry_width [expr {double([$entry_master getWidth]) / $dbu}]
set entry_height [expr {double([$entry_master getHeight]) / $dbu}]
set repl_width [expr {double([$repl_master getWidth]) / $dbu}]
set repl_height [expr {double([$repl_master getHeight]) / $dbu}]
set channel 7.0
set entry_pair [expr {2 * $entry_width + $channel}]
set bank_tile [expr {2 * $entry_pair}]
set repl_columns [expr {($bank_count + 1) / 2}]
set repl_pair [expr {2 * $repl_width + $channel}]
set repl_tile [expr {(($repl_columns + 1) / 2) * $repl_pair}]
set middle_banks [expr {min(2, $bank_count)}]
set south_banks [expr {($bank_count - $middle_banks + 1) / 2}]
set north_banks [expr {$bank_count - $middle_banks - $south_banks}]
set tier_banks [expr {max($south_banks, $north_banks)}]
set east_margin 4.32
set west_margin 4.32
set tier_width [expr {$tier_banks * $bank_tile}]
set middle_width [expr {$middle_banks * $bank_tile + $repl_tile}]
set least_width [expr {$west_margin + max($tier_width, $middle_width) + $east_margin}]

# Stack three tiers with bands of about 13 um, on a 2.16 um grid that suits both the M4 pins and the rows
set tier_grid 2.16
set south_band 12.96
set north_band 4.32
set tier_pitch [expr {ceil(($entry_height + 13.0) / $tier_grid) * $tier_grid}]
set least_height [expr {$south_band + 2 * $tier_pitch + $entry_height + $north_band}]

# Size the core for the target utilization, snapped to sites and rows
set site_width 0.054
set row_height 0.27
set target_utilization 0.54
set aspect 1.2

# Size the core by the rule, for the record
set rule_width [expr {sqrt(($cell_area / $target_utilization + $macro_area) / $aspect)}]
set rule_width [expr {max($rule_width, $least_width, $least_height / $aspect)}]
set rule_width [expr {ceil($rule_width / $site_width - 1e-6) * $site_width}]
puts [format "floorplan: the 54%% rule gives a core %.3f um wide for this netlist" $rule_width]

# Keep the outline frozen at RTL freeze, for both revisions
# The rule gave 256.176 um from the base's scan-inserted cell area of 16,724.8 um2. The outline never grows.
set core_width 256.176
if {$core_width < max($least_width, $least_height / $aspect)} {
  error "floorplan: the SRAM tiers do not fit a core $core_width um wide"
}
set core_height [expr {ceil($aspect * $core_width / $row_height - 1e-6) * $row_height}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: scan-inserted cell area %.1f um2, SRAM area %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height [expr {100 * $utilization}]]

# Make the die and the rows
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the tiers from the south
set south_y [expr {$margin + $south_band}]
set middle_y [expr {$south_y + $tier_pitch}]
set north_y [expr {$middle_y + $tier_pitch}]
set north_top [expr {$north_y + $entry_height}]
if {$north_top > $margin + $core_height} {
  error "floorplan: the tiers do not fit the core height"
}
set east_x [expr {$margin + $core_width - $east_margin}]

# Place one bank tile as two mirrored pairs, pins facing the channels
proc place_bank_tile {bank x y} {
  foreach entry {0 1 2 3} {
    set inst [dict get $::entry_srams $bank $entry]
    set pair [expr {$entry / 2}]
    set left [expr {$x + $pair * $::entry_pair + ($entry % 2) * ($::entry_width + $::channel)}]
    set orientation [expr {$entry % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orientation
  }
}

# Place the south and north tiers, west to east, flush with the east margin
set south_list [lrange $banks 0 [expr {$south_banks - 1}]]
set middle_list [lrange $banks $south_banks [expr {$south_banks + $middle_banks - 1}]]
set north_list [lrange $banks [expr {$south_banks + $middle_banks}] end]
set tile_x [dict create]
foreach {tier_list tier_y} [list $south_list $south_y $north_list $north_y] {
  set x [expr {$east_x - [llength $tier_list] * $bank_tile}]
  foreach bank $tier_list {
    place_bank_tile $bank $x $tier_y
    dict set tile_x $bank $x
    set x [expr {$x + $bank_tile}]
  }
}

# Place the middle tier: the first bank, the replacement tile, the second bank
set x [expr {$east_x - $middle_width}]
set ingress_width [expr {$x - $margin}]
place_bank_tile [lindex $middle_list 0] $x $middle_y
dict set tile_x [lindex $middle_list 0] $x
set repl_x [expr {$x + $bank_tile}]
if {$middle_banks > 1} {
  place_bank_tile [lindex $middle_list 1] [expr {$repl_x + $repl_tile}] $middle_y
  dict set tile_x [lindex $middle_list 1] [expr {$repl_x + $repl_tile}]
}
puts [format "floorplan: ingress region %.2f um wide at the west end of the middle tier" $ingress_width]

# Stack the replacement SRAMs two high, the lower row for the southern banks
# The rows stand one grid step apart, because the lower row's clock pin lies 0.55 um below the seam and
# abutted rows left M4 spacing faults there between its wire, the upper row's pins and the supply vias.
set repl_gap $tier_grid
set repl_order [concat [lrange $middle_list 0 0] $south_list $north_list [lrange $middle_list 1 end]]
set slot 0
foreach bank $repl_order {
  set column [expr {$slot % $repl_columns}]
  set row [expr {$slot / $repl_columns}]
  set left [expr {$repl_x + ($column / 2) * $repl_pair + ($column % 2) * ($repl_width + $channel)}]
  set orientation [expr {$column % 2 ? "R0" : "MY"}]
  set inst [dict get $repl_srams $bank]
  place_macro -macro_name [$inst getName] -location [list $left [expr {$middle_y + $row * ($repl_height + $repl_gap)}]] -orientation $orientation
  incr slot
}

# Fix the SRAMs and give each a keep-out
set halo_x 0.54
set halo_y 1.08
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
  }
}

# Keep room beside each bank's lookup and tracker logic for the victim buffer of the final revision
# The blockages are soft, because the taps in their rows must stay for that revision.
set reserve_width 20.0
set reserve_height [expr {$tier_pitch - $entry_height - 2 * $halo_y}]
if {$::env(REVISION) eq "base"} {
  foreach {tier_list band_top} [list $south_list $south_y $middle_list $middle_y $north_list $north_y] {
    foreach bank $tier_list {
      set center [expr {[dict get $tile_x $bank] + $bank_tile / 2}]
      set y2 [expr {$band_top - $halo_y}]
      set y1 [expr {$y2 - $reserve_height}]
      set reserve [odb::dbBlockage_create $block \
        [expr {round(($center - $reserve_width / 2) * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round(($center + $reserve_width / 2) * $dbu)}] [expr {round($y2 * $dbu)}]]
      $reserve setSoft
    }
  }
}

# Add taps, cutting the rows around the keep-outs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Reserve a third of the M7 tracks over the core in vertical bands for the parent's buses,
# from die edge to die edge so that a bus can run the whole height of the slice
set m7 [[$db getTech] findLayer M7]
set m7_pitch 0.064
set m7_offset 0.016
set m7_bands 6
set band_pitch [expr {$core_width / $m7_bands}]
set band_tracks [expr {int(round($band_pitch / 3 / $m7_pitch))}]
set band_width [expr {$band_tracks * $m7_pitch}]
set m7_reserved {}
for {set band 0} {$band < $m7_bands} {incr band} {
  set center [expr {$margin + ($band + 0.5) * $band_pitch}]
  set first [expr {int(round(($center - $m7_offset) / $m7_pitch)) - $band_tracks / 2}]
  set x1 [expr {$m7_offset + ($first - 0.5) * $m7_pitch}]
  set x2 [expr {$x1 + $band_width}]
  odb::dbObstruction_create $block $m7 [expr {round($x1 * $dbu)}] 0 \
    [expr {round($x2 * $dbu)}] [expr {round($die_height * $dbu)}]
  lappend m7_reserved [list $x1 $x2]
}
puts [format "floorplan: %d M7 bands of %.3f um reserve %.1f%% of the core width" $m7_bands $band_width [expr {100.0 * $m7_bands * $band_width / $core_width}]]

# Name the ports of each pin group
proc ports_of {pattern {direction ""}} {
  set names {}
  foreach port [get_ports $pattern] {
    if {$direction eq "" || [get_property $port direction] eq $direction} {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# West pins: the fabric channels in front of the middle tier, owner forward and back-invalidate at the bands
set pin_reach 4.0
set middle_top [expr {$middle_y + $entry_height}]
set quarter [expr {$entry_height / 4}]
foreach channel_index {0 1 2 3} {
  set y1 [expr {$middle_y + $channel_index * $quarter}]
  set_io_pin_constraint -pin_names [ports_of req${channel_index}_*] -region left:$y1-[expr {$y1 + $quarter}]
}
set lower_band [list [expr {$south_y + $entry_height - $pin_reach}] [expr {$middle_y + $pin_reach}]]
set upper_band [list [expr {$middle_top - $pin_reach}] [expr {$north_y + $pin_reach}]]
set_io_pin_constraint -pin_names [ports_of ofw_*] -region left:[join $lower_band -]
set_io_pin_constraint -pin_names [ports_of binv_*] -region left:[join $upper_band -]

# East pins: memory controller below the middle tier, home agent above it
set_io_pin_constraint -pin_names [ports_of mc_*] -region right:[join $lower_band -]
set_io_pin_constraint -pin_names [ports_of ha_*] -region right:[join $upper_band -]

# South pins: clocks and resets in the middle, AXI4-Lite beside them, one window for each scan chain
set center [expr {$margin + $core_width / 2}]
set_io_pin_constraint -pin_names {clk aclk rst_n aresetn} -region bottom:[expr {$center - 2}]-[expr {$center + 2}]
set_io_pin_constraint -pin_names {scan_en} -region bottom:[expr {$center - 4}]-[expr {$center - 2}]
set_io_pin_constraint -pin_names [ports_of axi_* input] -region bottom:[expr {$center + 3}]-[expr {$center + 12}]
set_io_pin_constraint -pin_names [ports_of axi_* output] -region bottom:[expr {$center + 13}]-[expr {$center + 19}]
set_io_pin_constraint -pin_names {scan_in[15] scan_out[15]} -region bottom:[expr {$center + 20}]-[expr {$center + 22}]
for {set chain 0} {$chain < 15} {incr chain} {
  set x [expr {$margin + ($chain + 0.5) * $core_width / 15}]
  if {$x > $center - 7 && $x < $center + 25} {
    set x [expr {$x < $center + 9 ? $center - 8 : $center + 26}]
  }
  set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] -region bottom:[expr {$x - 1}]-[expr {$x + 1}]
}

# Take the pins of the frozen revision where given, else place them and write their places
file mkdir $build_dir/floorplan
if {[info exists ::env(FROZEN_PINS)] && $::env(FROZEN_PINS) ne ""} {
  # Make each pin with the frozen revision's layer and box, in database units, so that nothing rounds
  proc frozen_pin {name layer_name x1 y1 x2 y2} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: frozen pin $name is no port of this netlist"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[$::db getTech] findLayer $layer_name] $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    incr ::frozen_count
  }
  set frozen_count 0
  source $::env(FROZEN_PINS)
  if {$frozen_count != [llength [$block getBTerms]]} {
    error "floorplan: $frozen_count frozen pins for [llength [$block getBTerms]] ports"
  }
  puts "floorplan: $frozen_count pins taken from $::env(FROZEN_PINS)"
} else {
  place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
    -write_pin_placement $build_dir/floorplan/pins.tcl
}

# Record the plan for the later stages and the floorplan check
set plan [open $build_dir/floorplan_plan.tcl w]
puts $plan "set plan_core_width $core_width"
puts $plan "set plan_core_height $core_height"
puts $plan "set plan_margin $margin"
puts $plan "set plan_utilization $utilization"
puts $plan "set plan_macro_area $macro_area"
puts $plan "set plan_cell_area $cell_area"
puts $plan "set plan_halo {$halo_x $halo_y}"
puts $plan "set plan_m7_reserved {$m7_reserved}"
puts $plan "set plan_band_pitch $band_pitch"
close $plan

write_stage floorplan
