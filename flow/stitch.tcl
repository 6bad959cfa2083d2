# Gardiner-RSF first placement and scan stitching

source flow/settings.tcl
read_stage scan
source $build_dir/floorplan_plan.tcl

# Place roughly, so that the chains can follow the cells
set place_density [expr {min(0.9, $plan_utilization + $density_margin)}]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density

set db [ord::get_db]
set block [ord::get_db_block]

# Follow a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop that a flop's output reaches through inverters and buffers
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set through ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set through [[$load findITerm Y] getNet]
      }
    }
    if {$through eq ""} {
      return ""
    }
    set net $through
  }
  return ""
}

# The clock gate that drives a clock net through buffers, or the clock port itself
proc clock_gate {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Group the scan flops by clock and clock gate, keeping each synchronizer's stages together
set async_nets {}
foreach port $async_inputs {
  lappend async_nets [[$block findBTerm $port] getNet]
}
set units [dict create]
set gate_of [dict create]
set follower [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $async_nets [[$inst findITerm D] getNet]] >= 0} {
    set second [next_flop $inst]
    if {$second eq ""} {
      error "stitch: synchronizer stage [$inst getName] has no second stage"
    }
    dict set follower $second $inst
    lappend first_stages $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[dict exists $follower $inst]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port $clock_net]
  if {$clock ni {clk aclk}} {
    error "stitch: [$inst getName] is clocked from '$clock'"
  }
  set members [list $inst]
  if {$inst in $first_stages} {
    set second [next_flop $inst]
    if {[clock_gate [[$second findITerm CLK] getNet]] ne [clock_gate $clock_net]} {
      error "stitch: the stages of synchronizer [$inst getName] sit under different clock gates"
    }
    set members [list $inst $second]
  }
  set gate [clock_gate $clock_net]
  foreach member $members {
    dict set gate_of $member $gate
  }
  lassign [$inst getLocation] x y
  dict lappend units [list $clock $gate] [list $x $y $members]
}

# Order the units of one clock gate from a start point, always to the nearest unit not yet taken
proc nearest_path {group x y} {
  set order {}
  while {[llength $group]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach unit $group {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $group $best]
    set group [lreplace $group $best $best]
    lappend order $unit
    lassign $unit x y
  }
  return $order
}

# Order the units of one clock: clock gates in turn from the south-west, each gate's flops in one run
# A shift path between two branches of the tree loses the common clock path and misses hold at the fast corner, so each gate's flops stay together and a chain leaves a branch at most once.
proc clock_order {units clock} {
  set gates [dict filter $units script {key group} {expr {[lindex $key 0] eq $clock}}]
  set centres {}
  dict for {gate group} $gates {
    set xs [lmap unit $group {lindex $unit 0}]
    set ys [lmap unit $group {lindex $unit 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $gate]
  }
  set order {}
  lassign {0 0} x y
  foreach centre [nearest_path $centres 0 0] {
    set group [nearest_path [dict get $gates [lindex $centre 2]] $x $y]
    lappend order {*}$group
    lassign [lindex $group end] x y
  }
  return $order
}

# Cut the ordered clk units into 15 chains of equal length; chain 15 takes the aclk flops
set core_units [clock_order $units clk]
set chains {}
set core_chains 15
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_units] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_units] / $core_chains - 1}]
  set order {}
  foreach unit [lrange $core_units $first $last] {
    lappend order {*}[lindex $unit 2]
  }
  lappend chains $order
}
set order {}
foreach unit [clock_order $units aclk] {
  lappend order {*}[lindex $unit 2]
}
lappend chains $order

# Stitch each chain from its scan_in to its scan_out through a gate
# The gate passes the chain only while scan_en is high, so scan_out is low in the functional mode as the interface states.
set scan_gate [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set record [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block $scan_gate scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $out_net
  set clock [expr {$chain < $core_chains ? "clk" : "aclk"}]
  puts $record "chain $chain $clock [llength $order]"
  foreach inst $order {
    puts $record "  [$inst getName]"
  }
  set changes 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[dict get $gate_of [lindex $order $index]] ne [dict get $gate_of [lindex $order [expr {$index - 1}]]]} {
      incr changes
    }
  }
  puts "stitch: chain $chain on $clock, [llength $order] flops, $changes changes of clock gate, ends at [[lindex $order end] getName]"
}
close $record
global_connect

write_stage stitch
