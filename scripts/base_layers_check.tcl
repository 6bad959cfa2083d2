# Gardiner-RSF base layers of a layout against its start

source flow/settings.tcl
source flow/corners.tcl
source flow/base_layers.tcl
read_corners
read_db $::env(BASE_DB)
set block [ord::get_db_block]

# Apply the bad case's edit, if any
if {[info exists ::env(BASE_EDIT)] && $::env(BASE_EDIT) ne ""} {
  source $::env(BASE_EDIT)
  puts "base-layers: edit $::env(BASE_EDIT) applied"
}

set listing $::env(TMPDIR)/base_layers_[pid].txt
set digest [base_layer_digest $block $listing]
file delete $listing
puts "base-layers: $::env(BASE_DB) has digest $digest over [llength [$block getInsts]] instances"
if {$digest ne $::env(BASE_EXPECTED)} {
  puts "base-layers: FAIL (the start's digest is $::env(BASE_EXPECTED))"
  exit 1
}
puts "base-layers: PASS (as the start's)"
