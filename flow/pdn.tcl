# Gardiner-RSF power grid

source flow/settings.tcl
read_stage floorplan
source $build_dir/floorplan_plan.tcl

# Connect the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps over the whole core, SRAMs included
# The M5 pairs stand every 2.7 um, so that no rail runs more than 1.35 um to its via stack and every replacement SRAM has three pairs over it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Put two M7 groups in each gap between the reserved bands; these straps are the block's supply pins
# Each rail carries the current of a 21 um column for 20 um to the nearest M8 crossing, which needs about 1.1 um of M7.
# M7 is at most 0.64 um wide, so each rail is two 0.544 um straps side by side, VDD VDD VSS VSS, from two stripe sets.
set m7_width 0.544
set m7_twin_gap 0.2
set m7_rail_gap 0.5
set m7_spacing [expr {$m7_width + $m7_twin_gap + $m7_rail_gap}]
set m7_group [expr {4 * $m7_width + 2 * $m7_twin_gap + $m7_rail_gap}]
set m7_pitch [expr {$plan_band_pitch / 2}]
set m7_offset [expr {$plan_band_pitch / 4 - $m7_group / 2}]
foreach twin {0 1} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr {$m7_offset + $twin * ($m7_width + $m7_twin_gap)}] -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts at 78 nm, because the default arrays break the 45 nm cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Reach the SRAMs' M4 supply pins from the M5 straps, rails stopping at the keep-outs
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list [lindex $plan_halo 0] [lindex $plan_halo 1]]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# List the feed points where the parent's M8 straps cross the M7 straps
set m8_pitch 40.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/pdn
set sources [open $build_dir/pdn/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      for {set y [expr {$plan_margin + $m8_pitch / 2}]} {$y < $plan_margin + $plan_core_height} {set y [expr {$y + $m8_pitch}]} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources
puts "pdn: [llength $points] feed points per net at an M8 pitch of $m8_pitch um"

write_stage pdn
