# Gardiner-RSF gate on a flow stage: constraints, macros, supplies, slack and overflow

source flow/settings.tcl
set stage $::env(GATE_STAGE)
read_stage $stage
set failures 0

# Let a figure miss only within the bound that signoff/pending lists for it
# A count (max) may not exceed its bound and a slack (min) may not fall below it.
source scripts/pending.tcl
set revision $::env(REVISION)

proc gate {name ok detail {key ""} {figure ""} {sense max}} {
  global failures revision
  if {$ok} {
    puts "gate: $name: pass ($detail)"
    return
  }
  if {$key ne ""} {
    if {[catch {pending_bound $key $revision} bound]} {
      puts "gate: $name: FAIL ($detail; $bound)"
      incr failures
      return
    }
    if {$bound ne "" && $figure ne "" && (($sense eq "max" && $figure <= $bound) || ($sense eq "min" && $figure >= $bound))} {
      puts "gate: $name: miss listed in signoff/pending as $key ($detail, within $bound)"
      return
    }
  }
  puts "gate: $name: FAIL ($detail)"
  incr failures
}

# Count unconstrained endpoints and unclocked registers
set check_log $build_dir/$stage/check_setup.rpt
set fd [open $check_log w]
close $fd
check_setup -verbose > $check_log
# The reset pins are asynchronous and bounded by set_max_delay alone, so check_setup names them and their first synchronizer stages.
set handle [open $check_log]
set findings {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are \d+ (input ports missing set_input_delay|unconstrained endpoints)\.$} $line]} continue
  if {[lsearch -exact $async_inputs $line] >= 0 || [regexp {^u_(core|axi)_reset_sync\.stage\[0\]\S*/D$} $line]} continue
  lappend findings $line
}
close $handle
set findings [join $findings "; "]
gate "timing setup" [expr {$findings eq ""}] [expr {$findings eq "" ? "check_setup is clean" : "see $check_log"}]

# Check that every macro is placed inside the core without overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
set outside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
gate "macros" [expr {[llength $macros] == 40 && $outside == 0 && $overlaps == 0}] "[llength $macros] macros, $outside outside the core, $overlaps overlapping"

# Check that every supply pin is on a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
gate "supply pins" [expr {$open_supplies == 0}] "$open_supplies supply pins on no net"

# Check legal placement
set legal [expr {![catch {check_placement} message]}]
gate "legal placement" $legal [expr {$legal ? "check_placement is clean" : $message}]

# Check setup slack at SS on placement parasitics
estimate_parasitics -placement
set wns [worst_slack -max]
gate "setup slack" [expr {$wns >= 0.0}] [format "worst %.1f ps" $wns] ${stage}_setup_slack $wns min

# Check the overflow of the trial global route
if {[info exists ::env(GATE_GROUTE_LOG)]} {
  set overflow [groute_overflow $::env(GATE_GROUTE_LOG)]
  if {$overflow eq ""} {
    gate "global route overflow" 0 "no congestion total in $::env(GATE_GROUTE_LOG)"
  } else {
    gate "global route overflow" [expr {$overflow == 0}] "$overflow tracks" groute_overflow $overflow max
  }
}

if {$failures > 0} {
  puts "gate: FAIL ($failures)"
  exit 1
}
puts "gate: PASS"
