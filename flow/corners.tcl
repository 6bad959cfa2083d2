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
