# Gardiner-RSF scan flop swap

source flow/settings.tcl
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin under the same name, so that the registers keep pairing with the RTL
# The masters differ in their pins, so the instance is made anew and its D, CLK and QN nets are carried over.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {![string match ICG* [$master getName]]} {
      lappend refused "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {term net} $nets {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
if {[llength $refused]} {
  error "scan: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}

# Connect the supplies of the new cells
global_connect

write_stage scan
