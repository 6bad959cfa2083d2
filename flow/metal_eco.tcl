# Gardiner-RSF metal-only change on the final's routed layout

source flow/settings.tcl
source flow/corners.tcl

set start_db $::env(ECO_START_DB)
set patch_file $::env(ECO_PATCH)
set start_digest $::env(ECO_START_DIGEST)
set report_dir $build_dir/metal_eco
file mkdir $report_dir
set spare_reach_gain 6.0

read_corners
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Check the start's base layers against the released layout
source flow/base_layers.tcl
set digest [base_layer_digest $block $report_dir/start_base_layers.txt]
if {$digest ne $start_digest} {
  puts "metal-eco: FAIL the start's base-layer digest $digest is not the released $start_digest"
  exit 1
}
puts "metal-eco: start $start_db, base-layer digest $digest as released"

# Read the patch, which the mapping script writes as a Tcl dictionary
source $patch_file

# List the spare cells by kind
# Each cluster holds one cell of each kind and two inverters, named spare_NNN_KIND.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
    set box [$inst getBBox]
    dict lappend spares $kind [list [$inst getName] $cluster \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
puts "metal-eco: [llength [dict get $spares flop]] spare clusters"

# Logic kinds and the spares that can stand for them, with the pins that they take
# A NOR2 can be an OAI21 with its B pin on the cluster's tie-high cell, and a NAND2 an AOI21 with B left on the tie-low net.
set stand_ins {
  NOR2  {{nor {A A B B}} {oai {A A1 B A2 tiehi B}}}
  NAND2 {{nand {A A B B}} {aoi {A A1 B A2}}}
  AOI21 {{aoi {A1 A1 A2 A2 B B}}}
  OAI21 {{oai {A1 A1 A2 A2 B B}}}
  INV   {{inv0 {A A}} {inv1 {A A}}}
  BUF   {{buf {A A}}}
  FLOP  {{flop {D D}}}
}

# Place of an existing net: its driver, else the centre of its pins
set used [dict create]
set points [dict create]
proc net_point {name} {
  global block dbu points
  if {[dict exists $points $name]} {
    return [dict get $points $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return {}
}

# Net names of the patch: @name is a new net
proc patch_net {name} {
  if {[string index $name 0] eq "@"} {
    return "eco_[string range $name 1 end]"
  }
  return $name
}

proc find_or_create_net {name} {
  global block changed
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  dict set changed $name 1
  return $net
}

# Take the nearest free spare of a kind or of one that stands in for it
proc take_spare {logic target} {
  global spares used stand_ins spare_reach_gain
  lassign $target x y
  set best {}
  set best_cost 1e12
  set rank 0
  foreach option [dict get $stand_ins $logic] {
    lassign $option kind pins
    foreach spare [dict get $spares $kind] {
      lassign $spare name cluster sx sy
      if {[dict exists $used $name]} {
        continue
      }
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      set cost [expr {$distance + $rank * $spare_reach_gain}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $name $cluster $kind $pins $distance $sx $sy]
      }
    }
    incr rank
  }
  if {$best eq {}} {
    error "no spare left for $logic"
  }
  dict set used [lindex $best 0] $logic
  return $best
}

# Connect a pin of a spare, taking it off the cluster's tie net
proc connect_pin {inst pin net_name} {
  global changed
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    # The cluster's tie net is do-not-touch until a spare leaves it
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect [find_or_create_net $net_name]
}

# Average of the known places among a list of nets
proc centre {nets} {
  set xs {}
  set ys {}
  foreach name $nets {
    set point [net_point $name]
    if {$point ne {}} {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  if {$xs eq {}} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set changed [dict create]
set taken {}
set renamed {}

# Leave out the spares whose pins an earlier try found shut in by the start's wiring
set blocked_file $report_dir/blocked_spares.txt
if {[file exists $blocked_file]} {
  set handle [open $blocked_file]
  foreach name [split [string trim [read $handle]] \n] {
    dict set used $name blocked
  }
  close $handle
  puts "metal-eco: [dict size $used] spares left out, whose pins were shut in"
}
set moves [dict get $patch moves]

# Loads that each new net takes over from the start's nets
set move_targets [dict create]
foreach move $moves {
  dict lappend move_targets [patch_net [dict get $move net]] [dict get $move instance]
}
proc load_nets {net_name} {
  global move_targets block
  set nets {}
  if {[dict exists $move_targets $net_name]} {
    foreach inst_name [dict get $move_targets $net_name] {
      set inst [$block findInst $inst_name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  return $nets
}

# Place the flops: the central register beside its inputs, each bank's copy beside its restore root
foreach flop [dict get $patch flops] {
  set target [centre [lmap net [dict get $flop near] {patch_net $net}]]
  set spare [take_spare FLOP $target]
  lassign $spare name cluster kind pins distance sx sy
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  connect_pin $inst D [patch_net [dict get $flop D]]
  set output [find_or_create_net [patch_net [dict get $flop QN]]]
  [$inst findITerm QN] connect $output
  dict set points [patch_net [dict get $flop QN]] [list $sx $sy]
  lappend taken [list $name $cluster FLOP [dict get $flop role] $distance]

  # Name the spare after the register that it holds, since equivalence pairs registers by name
  # A name is no mask, so the base layers stay as they are.
  # The database keeps the brackets of a register's name escaped, as the netlist reader left them.
  set register [string map {[ \\[ ] \\]} [dict get $flop instance]]
  lappend renamed [list $name $register]
  $inst rename $register
}

# Place the gates, each at the centre of the nets that it joins
foreach cell [dict get $patch cells] {
  set output [patch_net [dict get $cell output]]
  set nets [lmap net [dict values [dict get $cell inputs]] {patch_net $net}]
  set target [centre [concat $nets [load_nets $output]]]
  if {$target eq {}} {
    set target [centre [lmap net [dict get $cell near] {patch_net $net}]]
  }
  set spare [take_spare [dict get $cell kind] $target]
  lassign $spare name cluster kind pins distance sx sy
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach {logic_pin cell_pin} $pins {
    if {$logic_pin eq "tiehi"} {
      # Feed the stand-in's B pin from the cluster's tie-high cell
      set tie [$block findInst spare_${cluster}_tiehi]
      $tie setDoNotTouch 0
      set tie_net eco_tiehi_$cluster
      [$tie findITerm H] connect [find_or_create_net $tie_net]
      connect_pin $inst $cell_pin $tie_net
      $tie setDoNotTouch 1
      continue
    }
    connect_pin $inst $cell_pin [patch_net [dict get $cell inputs $logic_pin]]
  }
  [$inst findITerm Y] connect [find_or_create_net $output]
  dict set points $output [list $sx $sy]
  lappend taken [list $name $cluster [dict get $cell kind] [dict get $cell role] $distance]
}

# Buffer the bit's wire from the register block to the banks' copies
# The copies lie across the die: a buffer beside the register block drives a tree that halves the copies
# along their longer spread at each level, with a spare buffer at the centre of each half.
proc sink_centre {sinks} {
  set count [llength $sinks]
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]]
}

proc drive_sinks {net_name sinks depth} {
  global block taken
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {[llength $sinks] <= 2 && $span < 60.0} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
    }
    return
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
  if {[llength $sinks] == 1} {
    set halves [list $sinks]
  }
  set index 0
  foreach half $halves {
    set spare [take_spare BUF [sink_centre $half]]
    lassign $spare name cluster kind pins distance sx sy
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    connect_pin $inst A $net_name
    set branch ${net_name}_$index
    [$inst findITerm Y] connect [find_or_create_net $branch]
    lappend taken [list $name $cluster BUF "restore_dis tree level $depth, [llength $half] banks" $distance]
    incr index
    drive_sinks $branch $half [expr {$depth + 1}]
  }
}

set broadcast [$block findNet eco_restore_dis]
set sinks {}
set source_point {}
foreach iterm [$broadcast getITerms] {
  set box [[$iterm getInst] getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$iterm isInputSignal]} {
    lappend sinks [concat [list $iterm] $point]
  } else {
    set source_point $point
  }
}
set spare [take_spare BUF $source_point]
lassign $spare name cluster kind pins distance sx sy
set inst [$block findInst $name]
$inst setDoNotTouch 0
connect_pin $inst A eco_restore_dis
[$inst findITerm Y] connect [find_or_create_net eco_restore_dis_tree]
lappend taken [list $name $cluster BUF "restore_dis tree root" $distance]
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
drive_sinks eco_restore_dis_tree $sinks 1

# Move the cut pins onto the new nets
foreach move $moves {
  set inst [$block findInst [dict get $move instance]]
  set iterm [$inst findITerm [dict get $move pin]]
  set old [$iterm getNet]
  dict set changed [$old getName] 1
  if {[$old isDoNotTouch] || [$inst isDoNotTouch]} {
    puts "metal-eco: FAIL [dict get $move instance] or its net [$old getName] is do-not-touch"
    exit 1
  }
  $iterm disconnect
  $iterm connect [find_or_create_net [patch_net [dict get $move net]]]
}

# Keep the taken spares as they are from here on
set names [dict create {*}[concat {*}$renamed]]
foreach item $taken {
  set name [lindex $item 0]
  if {[dict exists $names $name]} {
    set name [dict get $names $name]
  }
  [$block findInst $name] setDoNotTouch 1
}
set rename_list [open $report_dir/renamed.txt w]
foreach pair $renamed {
  puts $rename_list [join $pair " "]
}
close $rename_list

# Report the spares taken
set spare_report [open $report_dir/spares_taken.txt w]
puts $spare_report "# spare cluster logic role distance_um"
foreach item $taken {
  lassign $item name cluster logic role distance
  puts $spare_report [format "%s %s %s {%s} %.1f" $name $cluster $logic $role $distance]
}
close $spare_report
puts "metal-eco: [llength $taken] spares taken, [dict size $changed] nets changed, list in $report_dir/spares_taken.txt"

# Take the wiring off every changed net and write the patched design
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changed_list [open $report_dir/changed_nets.txt w]
puts $changed_list [join [lsort [dict keys $changed]] \n]
close $changed_list
write_def $report_dir/patched.def

# Hold every other net: its wires become special wires, which the router leaves in place
# The router moves neighbours of the nets that it routes, clock trunks included, whatever their wire type.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal-eco: $held nets held as special wiring"

# Route the changed nets alone
# No repeater or diode may be added, so antennas are mended with metal bridges and the route runs without timing.
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The change keeps to the top layer that the caller gives, so the masks above stay A0's
set eco_top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$eco_top_layer -clock M2-$eco_top_layer
global_route -guide_file $report_dir/route.guide -verbose
# A spare pin that the held wiring shuts in stops the router (DRT-0073): the caller notes the spare in
# blocked_spares.txt and runs the stage again without it.
detailed_route -bottom_routing_layer M2 -top_routing_layer $eco_top_layer -no_timing -bridge_antennas \
  -output_drc $report_dir/route_drc.rpt -verbose 1
write_def $report_dir/routed_scratch.def
puts "metal-eco: changed nets routed"
