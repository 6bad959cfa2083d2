# Gardiner-RSF floorplan and scan plan check

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set misses 0
proc judge {name ok detail} {
  if {$ok} {
    puts "check: $name: pass ($detail)"
  } else {
    puts "check: $name: MISS ($detail)"
    incr ::misses
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
judge "core aspect" [expr {abs($aspect - 1.2) < 0.012}] [format "%.3f x %.3f um, height %.3f times the width" $core_width $core_height $aspect]

# SRAMs and standard cells
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
  }
}
judge "SRAM count" [expr {[llength $macros] > 0 && [llength $macros] % 5 == 0}] "[llength $macros] SRAMs"

# Utilization by the specification's rule: scan-inserted cells over the core less the SRAMs
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set target [expr {$::env(REVISION) eq "final" ? 58.0 : 54.0}]
set placed_area [cell_area [$block getInsts]]
if {[info exists ::env(SCAN_DEF)] && [file exists $::env(SCAN_DEF)]} {
  set scan_area 0.0
  set scan_file [open $::env(SCAN_DEF)]
  set in_components 0
  set sizes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE"} {
        dict set sizes [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  while {[gets $scan_file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] && [dict exists $sizes $master]} {
      set scan_area [expr {$scan_area + [dict get $sizes $master]}]
    }
  }
  close $scan_file
  set utilization [expr {100.0 * $scan_area / $free_area}]
  # The outline was set by the base's 54%, so the base is held near it and the final only under its 58%
  if {$::env(REVISION) eq "final"} {
    set within [expr {$utilization <= $target}]
    set bound "at most"
  } else {
    set within [expr {abs($utilization - $target) <= 1.0}]
    set bound "target"
  }
  judge "utilization" $within [format "scan-inserted cells %.1f um2 over %.1f um2 is %.2f%%, %s %.0f%%" $scan_area $free_area $utilization $bound $target]

  # Give the figure with the spare cells too, which the placement stage adds to the final revision
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  if {[llength $spares]} {
    set spare_area 0.0
    foreach inst $spares {
      set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    puts [format "check: with %d spare cells of %.1f um2 the utilization is %.2f%%" [llength $spares] $spare_area \
      [expr {100.0 * ($scan_area + $spare_area) / $free_area}]]
  }
} else {
  judge "utilization" 0 "no scan-inserted layout to measure"
}
puts [format "check: placed cells %.1f um2, %.2f%% of the core less the SRAMs" $placed_area [expr {100.0 * $placed_area / $free_area}]]

# Keep-outs around every SRAM, clear of standard cells
set bad_halos 0
set boxes {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < 0.5 || [um [$halo yMin]] < 1.0 || [um [$halo xMax]] < 0.5 || [um [$halo yMax]] < 1.0} {
    incr bad_halos
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
judge "SRAM keep-outs" [expr {$bad_halos == 0}] "[expr {[llength $macros] - $bad_halos}] of [llength $macros] have at least 0.5 um beside and 1 um above and below"
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach keep $boxes {
    lassign $keep x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
      break
    }
  }
}
judge "cells clear of keep-outs" [expr {$intruders == 0}] "$intruders cells inside"

# Mirrored pairs: an MY SRAM faces an R0 SRAM of its kind across a channel of about 7 um
set by_place [dict create]
foreach inst $macros {
  lassign [$inst getLocation] x y
  dict set by_place [list [[$inst getMaster] getName] $y $x] $inst
}
set unpaired 0
set paired {}
foreach inst $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    incr unpaired
    continue
  }
  if {$orientation ne "MY"} continue
  lassign [$inst getLocation] x y
  set partner ""
  foreach other $macros {
    lassign [$other getLocation] ox oy
    set channel [expr {[um $ox] - [um $x] - [um [[$inst getBBox] getDX]]}]
    if {$oy == $y && [$other getOrient] eq "R0" && [[$other getMaster] getName] eq [[$inst getMaster] getName] && $channel > 6.0 && $channel < 8.0} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    incr unpaired
  } else {
    lappend paired $partner
  }
}
foreach inst $macros {
  if {[$inst getOrient] eq "R0" && $inst ni $paired} {
    incr unpaired
  }
}
judge "mirrored SRAM pairs" [expr {$unpaired == 0}] "[llength $paired] pairs, $unpaired SRAMs outside a pair"

# Tiers: the middle one holds the replacement SRAMs
set middle_y ""
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set y [um [lindex [$inst getLocation] 1]]
    if {$middle_y eq "" || $y < $middle_y} {
      set middle_y $y
    }
  }
}
set tier_height 84.0
set middle_top [expr {$middle_y + $tier_height}]

# Pin sides, layers and groups
set die [$block getDieArea]
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}
set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  lassign [pin_place $bterm] layer x y
  if {$layer eq ""} {
    lappend pin_misses "$name unplaced"
    continue
  }
  set y_um [um $y]
  if {[regexp {^(req[0-3]_|ofw_|binv_)} $name]} {
    set ok [expr {$x <= [$die xMin] + 100 && $layer in {M4 M6}}]
  } elseif {[regexp {^(mc_|ha_)} $name]} {
    set ok [expr {$x >= [$die xMax] - 100 && $layer in {M4 M6}}]
  } else {
    set ok [expr {$y <= [$die yMin] + 100 && $layer eq "M5"}]
  }
  if {[regexp {^req[0-3]_} $name]} {
    set ok [expr {$ok && $y_um >= $middle_y - 1.0 && $y_um <= $middle_top + 1.0}]
  } elseif {[regexp {^(ofw_|mc_)} $name]} {
    set ok [expr {$ok && $y_um >= $middle_y - 13.2 - 5.0 && $y_um <= $middle_y + 5.0}]
  } elseif {[regexp {^(binv_|ha_)} $name]} {
    set ok [expr {$ok && $y_um >= $middle_top - 5.0 && $y_um <= $middle_top + 13.2 + 5.0}]
  }
  if {!$ok} {
    lappend pin_misses [format "%s on %s at (%.2f, %.2f)" $name $layer [um $x] $y_um]
  }
}
judge "pin sides, layers and groups" [expr {[llength $pin_misses] == 0}] "$pin_count pins, [llength $pin_misses] misplaced [lrange $pin_misses 0 4]"

# Routing layers and the M7 reservation
judge "signal routing layers" [expr {$signal_layers eq "M2-M7"}] "signal nets on $signal_layers"
set reserved 0.0
set short_bands 0
set die_box [$block getDieArea]
set m7_bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  set reserved [expr {$reserved + [um [$box getDX]]}]
  lappend m7_bands [list [$box xMin] [$box xMax]]
  if {[$box yMin] > [$die_box yMin] || [$box yMax] < [$die_box yMax]} {
    incr short_bands
  }
}
set share [expr {100.0 * $reserved / $core_width}]
judge "M7 reservation" [expr {abs($share - 100.0 / 3) <= 1.0 && $short_bands == 0}] [format "%d bands take %.1f%% of the M7 tracks over the core" [llength $m7_bands] $share]
set straps 0
set straps_in_bands 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      incr straps
      foreach band $m7_bands {
        lassign $band x1 x2
        if {[$wire xMax] > $x1 && [$wire xMin] < $x2} {
          incr straps_in_bands
        }
      }
    }
  }
}
judge "M7 supply straps outside the bands" [expr {$straps > 0 && $straps_in_bands == 0}] "$straps straps, $straps_in_bands inside a band"

# Scan chains: follow each from scan_in through the SI pins to scan_out
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# The scan enable's repair tree can be over 20 buffers deep, so the search goes as deep as the clock's
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
# The gate on a chain's end that passes it to scan_out while scan_en is high
proc is_scan_out_gate {iterm} {
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  return [expr {[driving_port [[$inst findITerm B] getNet]] eq "scan_en"}]
}
# The scan input pins and output ports that a net reaches through buffers and that gate
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[is_buffer $inst] || [is_scan_out_gate $iterm]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}
# The spare flops of the final revision are scan flops out of every chain, held with their scan pins tied low
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
if {$spare_flops} {
  puts "check: $spare_flops spare flops left out of the chains"
}
set chained 0
set chain_misses {}
for {set chain 0} {$chain < 16} {incr chain} {
  set expected [expr {$chain < 15 ? "clk" : "aclk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend chain_misses "no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_misses "chain $chain splits or stops after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set end $load
      break
    }
    incr length
    set last $load
    lappend clocks [clock_port [[$load findITerm CLK] getNet]]
    set net [[$load findITerm QN] getNet]
    if {$length > $scan_flops} {
      lappend chain_misses "chain $chain loops"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  incr chained $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_misses "chain $chain ends at '$end'"
  }
  if {$clocks ne [list $expected]} {
    lappend chain_misses "chain $chain holds flops of {$clocks}"
  }
  if {$last ne "" && [driving_port [[$last findITerm D] getNet]] in $async_inputs} {
    lappend chain_misses "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "check: chain $chain: $length flops on {$clocks} to $end"
}
judge "16 scan chains, one clock each" [expr {[llength $chain_misses] == 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops chained; [lrange $chain_misses 0 4]"

if {$misses} {
  puts "check: FAIL ($misses misses)"
  exit 1
}
puts "check: PASS"
