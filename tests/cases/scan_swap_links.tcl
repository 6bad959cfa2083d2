# Scan chain link swap

# Take the chain description, the stitched netlist and the name of the copy
lassign $argv chains_path netlist_in netlist_out

# Trade the scan inputs of the 500th flop of chain 3 and the 700th flop of chain 4
set picks {{3 500} {4 700}}

# Read the flop order of each chain
set members [dict create]
set handle [open $chains_path]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set members $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend members $chain [string map {\\ {}} [string trim $line]]
  }
}
close $handle

# Find each picked flop and the net on its SI pin
set handle [open $netlist_in]
set text [read $handle]
close $handle

set spans {}
set nets {}
foreach pick $picks {
  lassign $pick chain position
  set flop [lindex [dict get $members $chain] [expr {$position - 1}]]
  if {$flop eq ""} {
    puts stderr "scan_swap_links: chain $chain has no flop $position"
    exit 1
  }
  set start [string first "\\$flop " $text]
  if {$start < 0} {
    puts stderr "scan_swap_links: $flop is not in $netlist_in"
    exit 1
  }
  set end [string first ");" $text $start]
  if {![regexp -indices -start $start {\.SI\(([^)]*)\)} $text -> net_span] || [lindex $net_span 0] > $end} {
    puts stderr "scan_swap_links: $flop has no SI pin"
    exit 1
  }
  lappend spans $net_span
  lappend nets [string range $text {*}$net_span]
  puts "scan_swap_links: chain $chain flop $position is $flop, SI on [lindex $nets end]"
}

# Swap the two nets, the later one first so that the earlier offsets hold
set order [lsort -integer -decreasing -index 1 [list [list 0 [lindex $spans 0 0]] [list 1 [lindex $spans 1 0]]]]
foreach entry $order {
  set index [lindex $entry 0]
  set text [string replace $text {*}[lindex $spans $index] [lindex $nets [expr {1 - $index}]]]
}

set handle [open $netlist_out w]
puts -nonewline $handle $text
close $handle
puts "scan_swap_links: wrote $netlist_out"
