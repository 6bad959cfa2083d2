# Gardiner-RSF clock arrivals at registers, ports and SRAMs

source flow/settings.tcl
source flow/corners.tcl
set stage $::env(CLOCK_STAGE)
read_stage_corners $stage
set block [ord::get_db_block]
set report_file $build_dir/$stage/clock_report.txt

proc fail {message} {
  puts "clocks: FAIL ($message)"
  exit 1
}

# Check that each clock port drives a tree, not its registers directly
foreach port {clk aclk} {
  set loads [llength [[[$block findBTerm $port] getNet] getITerms]]
  if {$loads > 4} {
    fail "$port drives $loads pins directly, so no clock tree is built in the $stage stage"
  }
}

# Time the tree with parasitics of the stage
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {[[[$block findBTerm clk] getNet] getWire] eq "NULL"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} else {
  # Extract a routed stage with OpenROAD's extractor and the kit's via resistances, as sign-off does
  # Placement estimates put 30 ps less on the clock path of the memory-controller port registers at SS, and the router's own extraction 4 ps less, so neither foretells sign-off's port skew.
  set start [clock seconds]
  set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid]]
  file mkdir $scratch
  write_def $scratch/$design.def

  # Collect the via resistances, which a DEF does not carry
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  if {![llength $cuts]} {
    file delete -force $scratch
    fail "no via resistance is set for the extraction"
  }

  # Write the extraction script
  set handle [open $scratch/extract.tcl w]
  puts $handle [list set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]]
  puts $handle [list set cuts $cuts]
  puts $handle [list set def $scratch/$design.def]
  puts $handle [list set rules $platform_dir/rcx_patterns.rules]
  puts $handle [list set spef $scratch/$design.spef]
  puts $handle {
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  foreach {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
} message]} {
  puts "Error: $message"
  exit 1
}}
  close $handle

  # Extract and read the SPEF at both corners
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  if {[catch {exec openroad -threads $threads -no_splash -no_init -exit $scratch/extract.tcl 2>@1} output]} {
    puts $output
    file delete -force $scratch
    fail "the extraction of the $stage stage failed"
  }
  puts $output
  read_spef $scratch/$design.spef
  file delete -force $scratch
  set parasitics [format "extracted from the routed layout in %d s" [expr {[clock seconds] - $start}]]
}
set parasitics_line "clocks: $stage stage parasitics $parasitics"
puts $parasitics_line

# Clock latency of a pin's rising edge at one corner, midway between early and late
proc latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Collect register clock pins by clock, leaving out the SRAMs and clock gates
set registers [dict create]
foreach clock {clk aclk} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    fail "no registers on $clock"
  }
  dict set registers $clock $pins
}

# Measure the latency of every register at each corner
set means [dict create]
set handle [open $report_file w]
puts $handle $parasitics_line
foreach corner {slow fast} {
  foreach clock {clk aclk} {
    set values {}
    foreach pin [dict get $registers $clock] {
      set value [latency $pin $clock $corner]
      if {$value eq ""} {
        fail "no $clock arrival at [get_full_name $pin] at $corner"
      }
      dict set means $corner $clock pins [get_full_name [get_property $pin instance]] $value
      lappend values $value
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $corner $clock mean $mean
    set line [format "clocks: %s %s %d registers, latency mean %.1f, least %.1f, most %.1f ps" $corner $clock \
      [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    puts $line
    puts $handle $line
  }
  set line [format "clocks: %s aclk mean minus clk mean %.1f ps" $corner \
    [expr {[dict get $means $corner aclk mean] - [dict get $means $corner clk mean]}]]
  puts $line
  puts $handle $line
}

# Find the port registers: those that a timed path of the functional mode joins to a port
# The clock ports and the asynchronous resets start no such path. The scan inputs reach no register while scan_en holds the scan multiplexers, so only enabled arcs are followed, and the last register of each chain counts through its scan output.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk aclk} && $name ni $async_inputs} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -trace_arcs enabled] [get_fanin -to $data_outputs -startpoints_only -trace_arcs enabled]] {
  if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
  dict set port_registers [get_full_name $inst] 1
}
if {![dict size $port_registers]} {
  fail "no registers on port paths"
}

# Measure how far the port registers lie from their clock's mean
foreach corner {slow fast} {
  foreach clock {clk aclk} {
    set worst 0.0
    set worst_pin ""
    set count 0
    set mean [dict get $means $corner $clock mean]
    dict for {name value} [dict get $means $corner $clock pins] {
      if {![dict exists $port_registers $name]} continue
      incr count
      if {abs($value - $mean) > abs($worst)} {
        set worst [expr {$value - $mean}]
        set worst_pin $name
      }
    }
    if {!$count} {
      fail "no port registers found on $clock"
    }
    set line [format "clocks: %s %s %d port registers, farthest %+.1f ps from the mean (%s)" $corner $clock $count $worst $worst_pin]
    puts $line
    puts $handle $line
  }
}

# Measure how early the SRAMs are clocked against the mean register
foreach corner {slow fast} {
  set offsets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set value [latency [get_pins [$inst getName]/clk] clk $corner]
    if {$value eq ""} {
      fail "no clk arrival at [$inst getName]/clk at $corner"
    }
    lappend offsets [expr {[dict get $means $corner clk mean] - $value}]
  }
  if {![llength $offsets]} {
    fail "no SRAMs found"
  }
  set line [format "clocks: %s %d SRAMs clocked early by %.1f to %.1f ps, mean %.1f ps" $corner [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
  puts $line
  puts $handle $line
}
close $handle
puts "clocks: PASS, figures in $report_file"
