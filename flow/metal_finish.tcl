# Gardiner-RSF final views of a metal-only change

source flow/settings.tcl
source flow/corners.tcl
set start_digest $::env(ECO_START_DIGEST)
set report_dir $build_dir/final
file mkdir $report_dir

# Read the spliced layout
read_corners
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
write_stage final

# Write the functional netlist, without taps and fillers
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $report_dir/$design.v

# Compare the base layers with the start's
source flow/base_layers.tcl
set digest [base_layer_digest $block $report_dir/base_layers.txt]
set handle [open $report_dir/base_layers.sha256 w]
puts $handle $digest
close $handle
puts "metal-finish: base-layer digest $digest over [llength [$block getInsts]] instances"
if {$digest ne $start_digest} {
  puts "metal-finish: FAIL the base layers differ from the start's ($start_digest)"
  exit 1
}
puts "metal-finish: base layers as the start's"
