# Gardiner-RSF clock trees

source flow/settings.tcl
source flow/corners.tcl
read_stage_corners place
set report_dir $build_dir/cts
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires as M5, where the trunks are routed, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Find the clock gate that drives an SRAM clock pin alone, if there is one
proc sram_clock_gate {pin} {
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Take the SRAM clocks off the clock net
# The SRAMs are hung on the register tree once it is built, so that they are not balanced with the registers. An SRAM with a clock gate of its own is held off by the gate's clock pin.
set srams {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  set gate [sram_clock_gate [$inst findITerm clk]]
  if {$gate ne ""} {
    dict set sram_gates [$inst getName] $gate
    [$gate findITerm CLK] disconnect
  } else {
    [$inst findITerm clk] disconnect
  }
}
puts "cts: [llength $srams] SRAM clocks held off the tree, [dict size $sram_gates] of them through a gate of their own"

# Size each SRAM's own gate for the clock pin
# The RTL's gate cell takes 85 ps at SS into the 25 fF SRAM clock pin, against 36 ps for the buffer that the ungated SRAMs get, and cut the SRAMs' lead to about 20 ps. The SLVT x5 gate takes about 43 ps with the same 2.2 fF clock input. The x8 gate is faster, but its 5.9 fF input slowed the leaf nets that it was hung on by up to 300 ps.
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
dict for {name gate} $sram_gates {
  $gate swapMaster $sram_gate_master
}

# Build the trees of clk and aclk with SLVT buffers, skew bounded
# SLVT buffers cut the insertion delay at SS from about 400 to 330 ps, and with it the 5% derate on the branches that the scan chains cross. In trials against the largest LVT buffers, the ends that missed hold at FF before repair fell from 2,800 to 1,700.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set max_skew 25
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL {*}[clock_tree_limit_options $max_skew 50]

# Keep the spare flops of the final revision, now sinks of the tree, from every later repair
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Find the ungated nets of a clock tree, with the buffers that drive them
proc ungated_tree_nets {port} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        lappend nets [list $out $inst]
        lappend queue $out
      }
    }
  }
  return $nets
}

# Clock arrival at a pin at the slow corner, in ps
proc slow_arrival {pin} {
  get_property -object_type pin $pin arrival_max_rise
}

# Delay aclk by a chain of buffers at its port until its registers meet those of clk
# The tree builder balances each clock alone, and the aclk tree of 87 registers is about 300 ps shorter than the clk tree. The transfers between the clocks are timed paths, so the two insertion delays must match.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
set core_latency [mean_clock_arrival clk slow]
set axi_port_net [[$block findBTerm aclk] getNet]
set delay_cells 0
while {[mean_clock_arrival aclk slow] < $core_latency - 10 && $delay_cells < 40} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$axi_port_net getName] -buffer_name aclk_delay -net_name aclk_delay
  estimate_parasitics -placement
  incr delay_cells
}
puts [format "cts: %d buffers delay aclk, mean register arrival %.1f ps against %.1f ps of clk at SS" \
  $delay_cells [mean_clock_arrival aclk slow] $core_latency]

# Hang each SRAM through its own gate or buffer on an ungated clk tree net that arrives about 100 ps before the mean register at SS
# Balanced with the registers, every SRAM input would miss the 55 ps hold of the macro views (50 ps and the 10% derate) and need its own delay cells, about 4,700 pins in all. Clocked early, the SRAM inputs meet hold, the write paths give up that time and the read paths through the SEC-DED decoder gain it. Nets behind the register gates are never used, because an SRAM clock must run in every cycle in which its chip enable is asserted.
set sram_lead 100.0
set lead_window 20.0
set sram_target [expr {$core_latency - $sram_lead}]
set candidates {}
foreach entry [ungated_tree_nets clk] {
  lassign $entry net driver
  set arrival [slow_arrival [get_pins [$driver getName]/Y]]
  if {abs($arrival - $sram_target) <= $lead_window} {
    lappend candidates $net
  }
}
puts "cts: [llength $candidates] ungated clk nets arrive within $lead_window ps of [format %.1f $sram_target] ps at SS"
if {![llength $candidates]} {
  error "cts: no clk tree net arrives near the SRAM target"
}

# Find the ungated clk tree pins that arrive about 135 ps before the mean register, as taps for the SRAM gates
# A leaf net spans up to 90 um, and its far pins arrive well after its driver. Tapped at the pin nearest the SRAM, a gate is clocked as late as that pin, so only pins that arrive near the target are taps. The gate is 7 ps slower than the buffer, and a tap pin lies further down its net than a net's driver, so the taps are taken 20 ps earlier than the nets above, and 15 ps more for the gate's own buffer below. With taps at 100 ps the least lead of a gated SRAM was 9 ps, and at 120 ps without the gate's buffer it was 27 ps, against 34 ps for the buffered SRAMs.
set gate_lead 135.0
set tap_target [expr {$core_latency - $gate_lead}]
set taps {}
if {[dict size $sram_gates]} {
  foreach entry [ungated_tree_nets clk] {
    lassign $entry net driver
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set arrival [slow_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {abs($arrival - $tap_target) <= $lead_window} {
        lappend taps $iterm
      }
    }
  }
  puts "cts: [llength $taps] ungated clk tree pins arrive within $lead_window ps of [format %.1f $tap_target] ps at SS"
  if {![llength $taps]} {
    error "cts: no clk tree pin arrives near the SRAM target"
  }
}

# Manhattan distance in database units from a point to the centre of a pin
proc pin_distance {iterm x y} {
  set box [$iterm getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Join each SRAM beside its clock pin: a gated SRAM through its gate at the nearest tap, an ungated one through a buffer on the candidate net with the nearest pin
# An SRAM clock pin loads as much as 50 register clock pins, which would slow the shared net and every register below it.
# Each gate is fed through a buffer of its own at its tap, so that the tree net carries one small input and no branch.
# Hung on the tree nets directly, the gates' clock pins and branches of up to 70 um slowed every register below them: six on one BUFx4 net made those registers 40 ps later than the mean at SS, and the port-register skew grew from 18 to 41 ps. The buffer takes about 15 ps, so the taps are taken 15 ps earlier.
set gates_on_net [dict create]
set longest 0.0
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  if {[dict exists $sram_gates [$sram getName]]} {
    foreach iterm $taps {
      set distance [pin_distance $iterm $x $y]
      if {$distance < $best_distance} {
        set best [$iterm getNet]
        set best_pin $iterm
        set best_distance $distance
      }
    }
    dict incr gates_on_net [$best getName]
    set gate [dict get $sram_gates [$sram getName]]
    [$gate findITerm CLK] connect $best

    # Place the gate just outside the SRAM's edge nearest its clock pin
    # The clock pin lies at the channel's mouth, where the SRAM nets turn into the band, and a gate there brought its enable and test enable into the mouth too.
    set macro_box [$sram getBBox]
    if {$y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set gate_y [expr {[$macro_box yMax] + 2 * $dbu}]
    } else {
      set gate_y [expr {[$macro_box yMin] - 2 * $dbu}]
    }
    $gate setLocation $x $gate_y
    $gate setPlacementStatus PLACED

    # Feed the gate from a buffer at its tap
    set tap_box [$best_pin getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list [$gate getName]/CLK] \
      -location [list [expr {([$tap_box xMin] + [$tap_box xMax]) / 2.0 / $dbu}] [expr {([$tap_box yMin] + [$tap_box yMax]) / 2.0 / $dbu}]] \
      -buffer_name sram_gate_clock -net_name sram_gate_clock
  } else {
    foreach net $candidates {
      foreach iterm [$net getITerms] {
        set distance [pin_distance $iterm $x $y]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    $pin connect $best
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [list [$sram getName]/clk] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clock -net_name sram_clock
  }
  set longest [expr {max($longest, double($best_distance) / $dbu)}]
}
puts [format "cts: longest SRAM clock branch %.1f um, SRAM gates on %d tree nets" $longest [dict size $gates_on_net]]
estimate_parasitics -placement
set offsets [lmap sram $srams {expr {$core_latency - [slow_arrival [get_pins [$sram getName]/clk]]}}]
puts [format "cts: SRAMs clocked %.1f to %.1f ps before the mean register at SS" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Time the tree with port budgets from the mean register arrival
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slacks cts "before repair"
report_clock_latency > $report_dir/latency_before_repair.rpt

# Repair setup at both corners
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

write_stage cts

# Count the hold misses in both modes, which the route stage repairs
# Hold is repaired once, on the global routes. The clock nets take other layers and lengths there than in this estimate, so a repair here was followed by a second one of more than half its size.
estimate_parasitics -placement
free_scan_enable
puts "cts: [write_hold_kinds $report_dir/hold_before_repair.txt] hold ends fail in either mode, by kind in $report_dir/hold_before_repair.txt"
set_case_analysis 0 [get_ports scan_en]

# Report timing in the functional mode
estimate_parasitics -placement
report_corner_slacks cts "after setup repair"
report_clock_latency > $report_dir/latency.rpt
report_clock_skew > $report_dir/skew.rpt
report_clock_skew -hold >> $report_dir/skew.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/hold_paths.rpt
puts "cts: [llength [$block getInsts]] instances"
