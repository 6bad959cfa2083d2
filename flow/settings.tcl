# Gardiner-RSF flow settings

set design gardiner_rsf
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count 4

# Platform views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram7_256x32.lef]
set slow_libs {}
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavor]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib

# Cells that the flow never adds
# RVT stays out as in synthesis, so that repair chooses between LVT and SLVT alone.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICG* *_ASAP7_75t_R}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Options of timing extraction, which the router's stage settings may add to
set timing_extraction_options {}

# Count the wiring faults of the routed design, as the router's stage settings define it
proc count_wiring_faults {} {
  error "the router's stage settings define no wiring check"
}

# Options that bound the clock trees' skew and sink slew, where the router's stage settings give them
proc clock_tree_limit_options {max_skew max_sink_slew} {
  return {}
}

# Check the routed design against the router's rules, as the router's stage settings define it
proc check_routed_design {report} {
  error "the router's stage settings define no check of the routed design"
}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
# M6 keeps less back, because the global router charges the SRAM pins to M6 in the gcells at the pin edges,
# where the detailed router reaches them on M4 from the channel.
set layer_adjustments {M2-M4 0.25 M5 0.15 M6 0.10 M7 0.15}

# Placement density over the utilization of the floorplan
set density_margin 0.08

# Constraints
set func_sdc constraints/gardiner_rsf_func.sdc
set async_inputs {rst_n aresetn}

# Read the platform views
proc read_platform {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Load a saved stage
proc read_stage {stage} {
  read_platform
  read_db $::build_dir/$stage/$::design.odb
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Save a stage as a database and a DEF
proc write_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
  write_def $::build_dir/$stage/$::design.def
}

# Scan twin of a flop master, or nothing
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
    return SDFHx${size}_$flavor
  }
  if {[regexp {^DFFLQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
    return SDFLx${size}_$flavor
  }
  return ""
}
