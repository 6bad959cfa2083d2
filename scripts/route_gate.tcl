# Gardiner-RSF gate on the routed design: router violations, unrouted nets and slack

source flow/settings.tcl
source flow/corners.tcl
set stage $::env(GATE_STAGE)
set mode $::env(GATE_MODE)
read_stage_corners $stage
set block [ord::get_db_block]
set failures 0

# Let a figure miss only within the bound that signoff/pending lists for it
# A count (max) may not exceed its bound and a slack (min) may not fall below it.
source scripts/pending.tcl
set revision $::env(REVISION)

proc gate {name ok detail {key ""} {figure ""} {sense max}} {
  global failures revision
  if {$ok} {
    puts "route-gate: $name: pass ($detail)"
    return
  }
  if {$key ne ""} {
    if {[catch {pending_bound $key $revision} bound]} {
      puts "route-gate: $name: FAIL ($detail; $bound)"
      incr failures
      return
    }
    if {$bound ne "" && $figure ne "" && (($sense eq "max" && $figure <= $bound) || ($sense eq "min" && $figure >= $bound))} {
      puts "route-gate: $name: miss listed in signoff/pending as $key ($detail, within $bound)"
      return
    }
  }
  puts "route-gate: $name: FAIL ($detail)"
  incr failures
}

# Count the router's violations, as the router checks them afresh
set drc_report $build_dir/$stage/gate_drc.rpt
file delete $drc_report
check_routed_design $drc_report
if {![file exists $drc_report]} {
  gate "router violations" 0 "the router wrote no report"
} else {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  gate "router violations" [expr {$violations == 0}] "$violations in $drc_report" route_violations $violations max
}

# Count the signal nets with pins to join and no wire
set unrouted 0
set first ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$first eq ""} {
      set first [$net getName]
    }
  }
}
gate "routed nets" [expr {$unrouted == 0}] [expr {$unrouted ? "$unrouted unrouted, such as $first" : "every signal net has wire"}]

# Time the mode at both corners on extracted parasitics
if {$unrouted == 0} {
  extract_parasitics {*}$timing_extraction_options -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
read_mode_constraints [expr {$mode eq "shift" ? "constraints/gardiner_rsf_shift.sdc" : $func_sdc}]
dict for {corner values} [corner_slacks] {
  foreach check {setup hold} {
    set wns [dict get $values ${check}_wns]
    set tns [dict get $values ${check}_tns]
    gate "$mode $check at $corner" [expr {$wns >= 0.0}] [format "WNS %.1f ps, TNS %.1f ps" $wns $tns] route_${mode}_${check}_${corner} $wns min
  }
}

if {$failures > 0} {
  puts "route-gate: FAIL ($failures)"
  exit 1
}
puts "route-gate: PASS"
