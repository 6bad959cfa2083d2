# Gardiner-RSF hand-off views

source flow/settings.tcl
source flow/corners.tcl
set view_dir $build_dir/views
file mkdir $view_dir
set rules $platform_dir/rcx_patterns.rules
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {"" slow fast}} {
  error "views: VIEW_CORNER is '$corner', not slow, fast or empty"
}

# Signal ports of the top, supplies left out
proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Read a whole file
proc slurp {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Copy the functional constraints without the input drivers
# The model's arcs must start at the ports, because the parent times the block behind its own drivers and would otherwise count them twice.
proc write_undriven_sdc {dir} {
  file mkdir $dir
  set ports_sdc constraints/gardiner_rsf_ports.sdc
  set lines {}
  set dropped 0
  foreach line [split [slurp $ports_sdc] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
    } else {
      lappend lines $line
    }
  }
  if {$dropped == 0} {
    error "views: no set_driving_cell line in $ports_sdc"
  }
  set handle [open $dir/gardiner_rsf_ports.sdc w]
  puts -nonewline $handle [join $lines \n]
  close $handle

  set func [slurp $::func_sdc]
  if {[regsub -all -line "^source $ports_sdc\$" $func "source $dir/gardiner_rsf_ports.sdc" func] != 1} {
    error "views: $::func_sdc does not source $ports_sdc exactly once"
  }
  set handle [open $dir/gardiner_rsf_func.sdc w]
  puts -nonewline $handle $func
  close $handle
  puts "views: $dropped set_driving_cell line left out of $dir/gardiner_rsf_func.sdc"
  return $dir/gardiner_rsf_func.sdc
}

if {$corner ne ""} {
  # Load the final database at this corner alone
  # Each corner's model is written in a session of its own, because with both corners loaded the fast model gets the slow corner's clock-to-output delays.
  define_corners $corner
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
  read_db $build_dir/final/$design.odb
  source $platform_dir/setRC.tcl
  if {[info exists ::env(PNR_STAGE_HOOK)] && $::env(PNR_STAGE_HOOK) ne ""} {
    source $::env(PNR_STAGE_HOOK)
  }

  # Time the extracted design on the undriven constraints
  extract_parasitics {*}$timing_extraction_options -ext_model_file $rules
  read_mode_constraints [write_undriven_sdc $view_dir/constraints_$corner]
  puts [format "views: %s setup WNS %.1f, hold WNS %.1f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

  # Write the timing model
  set lib_file $view_dir/${design}_$corner.lib
  write_timing_model -corner $corner -library_name ${design}_$corner $lib_file

  # Count its pins and arcs against the ports
  set text [slurp $lib_file]
  set ports [llength [signal_ports]]
  set pins [regexp -all -line {^\s*pin\s*\(} $text]
  set buses [regexp -all -line {^\s*bus\s*\(} $text]
  set arcs [regexp -all -line {^\s*timing\s*\(} $text]
  puts "views: $lib_file has $pins pins and $buses buses for $ports ports, $arcs timing groups, [file size $lib_file] bytes"
  if {$arcs == 0} {
    error "views: the timing model has no arcs"
  }
} else {
  # Load the final database at both corners
  read_stage_corners final
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Take the reserved M7 bands out of this session before the abstract is written
  # Written as obstructions, they would close the bands to the parent's buses, which they keep free.
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [lmap edge {xMin yMin xMax yMax} {expr {double([$box $edge]) / $dbu}}]
      odb::dbObstruction_destroy $obstruction
    }
  }

  # Write the abstract
  set lef_file $view_dir/$design.lef
  write_abstract_lef $lef_file

  # Check the abstract's pins and its M7 against the reserved bands
  set text [slurp $lef_file]
  set ports [llength [signal_ports]]
  set pins [regexp -all -line {^\s*PIN\s} $text]
  set supplies [regexp -all -line {^\s*USE\s+(POWER|GROUND)\s*;} $text]
  puts "views: $lef_file has $pins pins, $supplies of them supplies, for $ports signal ports, [file size $lef_file] bytes"
  if {$pins != $ports + 2 || $supplies != 2} {
    error "views: the abstract has $pins pins, $supplies supplies, where $ports ports and VDD and VSS were expected"
  }

  set m7_shapes 0
  set band_hits 0
  set margin_hits 0
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$layer ne "M7" || ![regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x1 y1 x2 y2]} continue
    incr m7_shapes
    foreach band $bands {
      lassign $band left bottom right top
      if {min($x1, $x2) >= $right || max($x1, $x2) <= $left} continue
      if {max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
        incr band_hits
      } else {
        incr margin_hits
      }
      break
    }
  }
  puts "views: [llength $bands] reserved M7 bands, $m7_shapes M7 shapes in the abstract, $band_hits of them inside a band, $margin_hits beside a band's end outside the core"
  if {[llength $bands] == 0 || $band_hits > 0 || $margin_hits > 0} {
    error "views: the abstract does not keep the reserved M7 bands free"
  }

  # Extract the routed design and write its parasitics
  extract_parasitics -ext_model_file $rules
  set spef_file $view_dir/$design.spef
  write_spef $spef_file
  set nets [regexp -all -line {^\*D_NET\s} [slurp $spef_file]]
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr signal_nets
    }
  }
  puts "views: $spef_file has $nets nets of $signal_nets routed signal nets, [file size $spef_file] bytes"

  # Write each mode's constraints as read on the extracted design
  # They are written flat, with the clock arrivals resolved, so they read without the constraints' own procedures.
  foreach {mode sdc} [list func $func_sdc shift constraints/gardiner_rsf_shift.sdc] {
    read_mode_constraints $sdc
    set sdc_file $view_dir/${design}_$mode.sdc
    write_sdc $sdc_file
    puts "views: $sdc_file, [file size $sdc_file] bytes"
  }

  # Write the gate-level netlist of the final database, without taps and fillers, which carry no signal
  set physical_cells [list $tap_cell]
  foreach flavor {L R SL} {
    lappend physical_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  set netlist_file $view_dir/$design.v
  write_verilog -remove_cells $physical_cells $netlist_file
  puts "views: $netlist_file, [file size $netlist_file] bytes"
}
