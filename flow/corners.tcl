# Gardiner-RSF slow and fast corners

# Fast Liberty of the cells; the SRAMs have one typical view, which serves both corners
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# Read the platform views at SS and FF
proc read_corners {} {
  define_corners slow fast
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Load a saved stage with both corners and the functional constraints
proc read_stage_corners {stage} {
  read_corners
  read_db $::build_dir/$stage/$::design.odb
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  if {[info exists ::env(PNR_STAGE_HOOK)] && $::env(PNR_STAGE_HOOK) ne ""} {
    source $::env(PNR_STAGE_HOOK)
  }
}

# Setup and hold slack of the loaded mode at each corner, in ps
proc corner_slacks {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures $corner setup_wns [worst_slack -max -corner $corner]
    dict set figures $corner setup_tns [total_negative_slack -max -corner $corner]
    dict set figures $corner hold_wns [worst_slack -min -corner $corner]
    dict set figures $corner hold_tns [total_negative_slack -min -corner $corner]
  }
  return $figures
}

# Print the slacks of corner_slacks under a stage's name
proc report_corner_slacks {stage label} {
  dict for {corner values} [corner_slacks] {
    puts [format "%s: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $label $corner \
      [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values hold_wns] [dict get $values hold_tns]]
  }
}

# Read a mode's constraints on the loaded parasitics
# The port budgets count from the register nearest the mean clock arrival, which is chosen when the constraints are read, so they are read again whenever the parasitics change.
proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Time both modes at once for hold repair
# The functional mode holds scan_en at 0, which hides the chains, and the shift mode holds it at 1, which stops the clock gates in the timer. The scan enable is constant in both signed-off modes, so its own hold checks are left out.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# Count failing hold ends by the kind of pin and the clocks, with the worst path of each kind, and return their number
proc write_hold_kinds {file} {
  set kinds [dict create]
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set kind [lindex [split $name /] end]
    if {[string match *u_macro/* $name]} {
      set kind "SRAM [regsub {\[\d+\]} $kind {}]"
    }
    set launch [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [get_property $path_end endpoint_clock]]
    set start [get_property $path_end startpoint]
    set from [expr {[get_property $start is_port] ? "port" : "register"}]
    set key "$launch -> $capture, $from to $kind"
    dict incr kinds $key
    if {![dict exists $worst $key]} {
      dict set worst $key $path_end
    }
  }
  set handle [open $file w]
  set total 0
  dict for {kind count} $kinds {
    puts $handle [format "%6d  %s" $count $kind]
    incr total $count
  }
  close $handle
  dict for {kind path_end} $worst {
    report_checks -path_delay min -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] -format full_clock -digits 1 >> $file
  }
  return $total
}
