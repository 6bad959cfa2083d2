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

# Group the scan flops by clock, keeping each synchronizer's stages together
set async_nets {}
foreach port $async_inputs {
  lappend async_nets [[$block findBTerm $port] getNet]
}
set units [dict create]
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
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk aclk}} {
    error "stitch: [$inst getName] is clocked from '$clock'"
  }
  set members [list $inst]
  if {$inst in $first_stages} {
    set members [list $inst [next_flop $inst]]
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $members]
}

# Order one chain: up the west half of its strip and back down the east half
proc chain_order {strip} {
  set xs [lsort -integer [lmap unit $strip {lindex $unit 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach unit $strip {
    if {[lindex $unit 0] < $middle} {
      lappend up $unit
    } else {
      lappend down $unit
    }
  }
  set order {}
  foreach unit [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# Cut the clk flops into 15 strips of equal length from west to east; chain 15 takes the aclk flops
set core_units [lsort -integer -index 0 [dict get $units clk]]
set chains {}
set core_chains 15
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_units] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_units] / $core_chains - 1}]
  lappend chains [chain_order [lrange $core_units $first $last]]
}
lappend chains [chain_order [dict get $units aclk]]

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
  puts "stitch: chain $chain on $clock, [llength $order] flops, ends at [[lindex $order end] getName]"
}
close $record
global_connect

write_stage stitch
