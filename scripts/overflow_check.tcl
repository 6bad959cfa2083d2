# Global-route overflow of a stage against zero, or against the figure that signoff/pending lists

source [file join [file dirname [info script]] pending.tcl]
lassign $argv revision log
if {$revision eq "" || $log eq ""} {
  puts "overflow: FAIL (usage: overflow_check.tcl REVISION LOG)"
  exit 1
}
if {![file exists $log]} {
  puts "overflow: FAIL ($log is missing)"
  exit 1
}

# Read the largest total of the log's congestion tables
set overflow [groute_overflow $log]
if {$overflow eq ""} {
  puts "overflow: FAIL (no congestion total in $log)"
  exit 1
}

# Compare it with the listed figure
if {[catch {pending_bound groute_overflow $revision} bound]} {
  puts "overflow: FAIL ($bound)"
  exit 1
}
if {$overflow == 0} {
  puts "overflow: PASS (no overflow in $log)"
} elseif {$bound ne "" && $overflow <= $bound} {
  puts "overflow: PASS ($overflow tracks in $log, within the $bound that signoff/pending lists as groute_overflow)"
} elseif {$bound ne ""} {
  puts "overflow: FAIL ($overflow tracks in $log, over the $bound that signoff/pending lists as groute_overflow)"
  exit 1
} else {
  puts "overflow: FAIL ($overflow tracks in $log, and signoff/pending lists none)"
  exit 1
}
