# Gardiner-RSF hand-off view, read alone

source flow/settings.tcl
set view_dir $build_dir/views
set kind $::env(VIEW_KIND)
set view_file $::env(VIEW_FILE)
puts "views-check: reading $kind view $view_file in a session of its own"
if {![file exists $view_file]} {
  puts "views-check: FAIL $view_file does not exist"
  exit 1
}

# Mark the end of the platform's own views, whose warnings are not the view's
proc platform_read {} {
  puts "views-check: platform views read"
}

# Read the gate-level netlist with the platform's cells and the SRAMs
proc read_netlist {netlist} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  platform_read
  read_verilog $netlist
  link_design $::design
  set block [ord::get_db_block]
  puts "views-check: netlist has [llength [$block getInsts]] instances and [llength [$block getBTerms]] ports"
}

switch $kind {
  lef {
    # Abstract: the tech LEF and the block's LEF alone
    read_lef $tech_lef
    platform_read
    read_lef $view_file
    set master ""
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {[$candidate getName] eq $design} {
          set master $candidate
        }
      }
    }
    if {$master eq ""} {
      puts "views-check: FAIL no macro $design in $view_file"
      exit 1
    }
    puts [format "views-check: macro %s, %.3f x %.3f um, %d pins" $design \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]
  }
  lib {
    # Timing model: the Liberty alone
    platform_read
    read_liberty $view_file
    set cells [get_lib_cells */$design]
    if {[llength $cells] != 1} {
      puts "views-check: FAIL no cell $design in $view_file"
      exit 1
    }
    puts "views-check: cell $design with [llength [get_lib_pins */$design/*]] pins"
  }
  netlist {
    read_netlist $view_file
  }
  spef {
    # Parasitics: on the hand-off netlist
    read_netlist $view_dir/$design.v
    read_spef $view_file
    report_parasitic_annotation
  }
  sdc {
    # Constraints: on the hand-off netlist, without the project's own procedures
    read_netlist $view_dir/$design.v
    read_sdc $view_file
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [get_name $clock]
    }
    puts "views-check: clocks [lsort $clocks]"
  }
  default {
    puts "views-check: FAIL unknown view kind $kind"
    exit 1
  }
}
puts "views-check: $kind read"
