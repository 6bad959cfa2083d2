# Gardiner-RSF synthesis

set top gardiner_rsf
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the SS corner in LVT and SLVT, LVT first so that its units hold, the SRAM views last
# RVT is left out on purpose. Synthesis prices only the leakiest twin of a cell, so with RVT offered it
# takes RVT for every gate with slack and LVT for the flops alone, and placement then swaps half of them back.
set libraries {}
foreach flavor {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib
foreach library $libraries {
  read_liberty $library
}

# Bar the cells that layout cannot use
# Every flop must have a scan twin with the same pins, so DFFHQx4, DFFLQx4 and the set/reset flop are barred.
# Scan flops are swapped in after the floorplan, and the tiny x1p and xp cells crowd the M1 pins.
set_dont_use {*/DFFHQx4_* */DFFLQx4_* */DFFASRHQN* */SDF* */DHL* */DLL* */*x1p*_ASAP7* */*xp*_ASAP7*}

# Read the RTL
set rtl_options [list -top $top]
if {[info exists ::env(NUM_BANKS)] && $::env(NUM_BANKS) ne ""} {
  lappend rtl_options -parameter NUM_BANKS=$::env(NUM_BANKS)
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Keep the registers of the RTL by name and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Limit the SLVT share by pricing its leakage
if {[info exists ::env(SLVT_LEAK_PRICE)] && $::env(SLVT_LEAK_PRICE) ne ""} {
  set_layout_estimate -figures [list leak_price $::env(SLVT_LEAK_PRICE)]
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages

# Write the netlist and the reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_reference $out/reference.v

# Count cells by threshold
set count [dict create LVT 0 RVT 0 SLVT 0 macro 0 other 0]
set area [dict create LVT 0.0 RVT 0.0 SLVT 0.0 macro 0.0 other 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_SL { set flavor SLVT }
    *_ASAP7_75t_L { set flavor LVT }
    *_ASAP7_75t_R { set flavor RVT }
    fakeram* { set flavor macro }
    default { set flavor other }
  }
  dict incr count $flavor
  dict set area $flavor [expr {[dict get $area $flavor] + [get_property $cell area]}]
}
set standard [expr {[dict get $count LVT] + [dict get $count RVT] + [dict get $count SLVT] + [dict get $count other]}]
set standard_area [expr {[dict get $area LVT] + [dict get $area RVT] + [dict get $area SLVT] + [dict get $area other]}]
set report [open $out/vt_mix.txt w]
puts $report [format "%-8s %8s %7s %12s" flavor cells share area_um2]
foreach flavor {LVT RVT SLVT other} {
  puts $report [format "%-8s %8d %6.1f%% %12.1f" $flavor [dict get $count $flavor] [expr {100.0 * [dict get $count $flavor] / max(1, $standard)}] [dict get $area $flavor]]
}
puts $report [format "%-8s %8d %7s %12.1f" standard $standard "" $standard_area]
puts $report [format "%-8s %8d %7s %12.1f" macro [dict get $count macro] "" [dict get $area macro]]
close $report
puts [read [open $out/vt_mix.txt]]
