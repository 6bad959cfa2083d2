# Gardiner-RSF spare cell clusters

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_report [open $build_dir/place/spares.txt w]

# Cells of one cluster, as kind and master, in two groups of about equal width
# Every kind has the x2 drive where the kit offers one, so that a reconnected spare loads its wire by about 0.5 ps/um at SS.
set spare_groups {
  {flop SDFHx1_ASAP7_75t_L nand NAND2x2_ASAP7_75t_L xor XOR2x2_ASAP7_75t_L}
  {nor NOR2x2_ASAP7_75t_L aoi AOI21x1_ASAP7_75t_L oai OAI21x1_ASAP7_75t_L inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L
   buf BUFx4_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
}

# Reach of a cluster, in um of Manhattan distance from any logic cell outside the SRAM channels
# The cells of a cluster lie up to 1.6 um from its centre, which leaves the rest for the lattice below.
set spare_reach $::env(SPARE_REACH)
set spare_extent 1.6
set spare_radius [expr {$spare_reach - $spare_extent}]

# Channel and mouth sizes
# A gap narrower than this between two SRAMs of one tier is a channel. A mouth is the band area in front of a channel, 1 um wider on each side and 4 um deep, where the SRAM nets turn into the band.
set channel_limit 10.0
set mouth_side 1.0
set mouth_depth 4.0

proc spare_um {value} {
  return [expr {double($value) / $::spare_dbu}]
}

proc spare_dbu {value} {
  return [expr {round($value * $::spare_dbu)}]
}

# Find the SRAM keep-outs and the core
lassign $plan_halo halo_x halo_y
set core [$spare_block getCoreArea]
set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
set keepouts {}
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[spare_um [$box xMin]] - $halo_x}] [expr {[spare_um [$box yMin]] - $halo_y}] \
    [expr {[spare_um [$box xMax]] + $halo_x}] [expr {[spare_um [$box yMax]] + $halo_y}]]
}

# Merge intervals that overlap or touch
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1] + 1e-6} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Split the core into tiers of SRAMs and the bands between them
set tiers [merge_spans [lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}]]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set regions {}
set channels {}

# Add a strip or a channel, joining it to one of the same width that ends where it starts
proc add_area {list_name kind x1 y1 x2 y2} {
  upvar 1 $list_name areas
  for {set i 0} {$i < [llength $areas]} {incr i} {
    lassign [lindex $areas $i] other_kind ox1 oy1 ox2 oy2
    if {$other_kind eq $kind && abs($ox1 - $x1) < 1e-6 && abs($ox2 - $x2) < 1e-6 && abs($oy2 - $y1) < 1e-6} {
      lset areas $i 4 $y2
      return
    }
  }
  lappend areas [list $kind $x1 $y1 $x2 $y2]
}

set previous $core_y1
foreach tier $tiers {
  lassign $tier tier_y1 tier_y2
  if {$tier_y1 - $previous > 0.5} {
    lappend regions [list band $core_x1 $previous $core_x2 $tier_y1]
  }
  set previous $tier_y2

  # Cut a tier into slabs at the SRAM edges inside it, since the replacement tile is taller than the banks
  set levels [list $tier_y1 $tier_y2]
  foreach box $keepouts {
    foreach y [list [lindex $box 1] [lindex $box 3]] {
      if {$y > $tier_y1 && $y < $tier_y2} {
        lappend levels $y
      }
    }
  }
  set levels [lsort -real -unique $levels]
  for {set level 0} {$level + 1 < [llength $levels]} {incr level} {
    set slab_y1 [lindex $levels $level]
    set slab_y2 [lindex $levels [expr {$level + 1}]]
    if {$slab_y2 - $slab_y1 < 1e-6} continue

    # Split a slab into channels between SRAMs and strips at its ends or in wider gaps
    set spans {}
    foreach box $keepouts {
      if {[lindex $box 1] < $slab_y2 - 1e-6 && [lindex $box 3] > $slab_y1 + 1e-6} {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set edges [concat [list [list {} $core_x1]] [merge_spans $spans] [list [list $core_x2 {}]]]
    for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
      set x1 [lindex $edges $i 1]
      set x2 [lindex $edges [expr {$i + 1}] 0]
      if {$x2 - $x1 < 0.5} continue
      if {$i > 0 && $i + 2 < [llength $edges] && $x2 - $x1 < $channel_limit} {
        add_area channels channel $x1 $slab_y1 $x2 $slab_y2
      } else {
        add_area regions strip $x1 $slab_y1 $x2 $slab_y2
      }
    }
  }
}
if {$core_y2 - $previous > 0.5} {
  lappend regions [list band $core_x1 $previous $core_x2 $core_y2]
}
set channels [lmap channel $channels {lrange $channel 1 end}]

# Put a mouth at both ends of each channel
set mouths {}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  lappend mouths [list [expr {$x1 - $mouth_side}] [expr {$y1 - $mouth_depth}] [expr {$x2 + $mouth_side}] $y1]
  lappend mouths [list [expr {$x1 - $mouth_side}] $y2 [expr {$x2 + $mouth_side}] [expr {$y2 + $mouth_depth}]]
}
puts $spare_report "channels [llength $channels], mouths [llength $mouths], regions [llength $regions]"

# Spread points along one row of a region, cut by the mouths that the row crosses
# A segment end at a mouth gets a point on it, so that the cells in the mouth are reached from its sides, and the cluster is then placed just outside the mouth; an end at the region's edge gets half a step.
proc row_points {x1 x2 y step_limit} {
  set cuts {}
  foreach mouth $::mouths {
    lassign $mouth mx1 my1 mx2 my2
    if {$y >= $my1 && $y <= $my2 && $mx2 > $x1 && $mx1 < $x2} {
      lappend cuts [list $mx1 $mx2]
    }
  }
  set segments {}
  set low $x1
  set low_mouth 0
  foreach cut [merge_spans $cuts] {
    lassign $cut cut1 cut2
    if {$cut1 > $low} {
      lappend segments [list $low $cut1 $low_mouth 1]
    }
    set low [expr {max($low, $cut2)}]
    set low_mouth 1
  }
  if {$x2 > $low} {
    lappend segments [list $low $x2 $low_mouth 0]
  }
  set points {}
  foreach segment $segments {
    lassign $segment a b mouth_a mouth_b
    set width [expr {$b - $a}]
    if {$width < 0.5} continue
    set ka [expr {$mouth_a ? 0.0 : 0.5}]
    set kb [expr {$mouth_b ? 0.0 : 0.5}]
    set count [expr {max(1, int(ceil($width / $step_limit - $ka - $kb + 1 - 1e-9)))}]
    set parts [expr {$count - 1 + $ka + $kb}]
    if {$parts <= 0} {
      lappend points [expr {($a + $b) / 2}]
      continue
    }
    set step [expr {$width / $parts}]
    for {set i 0} {$i < $count} {incr i} {
      lappend points [expr {$a + ($ka + $i) * $step}]
    }
  }
  return $points
}

# Lay each region out in rows of points, choosing the row count that needs the fewest clusters
set centres {}
foreach region $regions {
  lassign $region kind x1 y1 x2 y2
  set height [expr {$y2 - $y1}]
  set best {}
  for {set rows 1} {$rows <= 40} {incr rows} {
    set half [expr {$height / (2.0 * $rows)}]
    if {$half >= $spare_radius} continue
    set step_limit [expr {2.0 * ($spare_radius - $half)}]
    set points {}
    for {set j 0} {$j < $rows} {incr j} {
      set y [expr {$y1 + ($j + 0.5) * $height / $rows}]
      foreach x [row_points $x1 $x2 $y $step_limit] {
        lappend points [list $x $y]
      }
    }
    if {![llength $best] || [llength $points] < [llength $best]} {
      set best $points
    }
  }
  puts $spare_report [format "region %s %.2f %.2f %.2f %.2f: %d clusters" $kind $x1 $y1 $x2 $y2 [llength $best]]
  foreach point $best {
    lappend centres [list {*}$point $kind]
  }
}

# Index the rows and the fixed cells in them, such as the taps
set rows [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set occupied [dict create]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![string match TAPCELL* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set first_site [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 3]
set row_height [$first_site getHeight]
set site_width [$first_site getWidth]

# Keep every spare cell out of the mouths, not only the cluster centres
set mouth_boxes [lmap mouth $mouths {lmap value $mouth {spare_dbu $value}}]

# Find a free span of a row near a wanted left edge, searching outwards one site at a time
proc free_span {row_y want width} {
  if {![dict exists $::rows $row_y]} {
    return ""
  }
  set taken [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}]
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set x [expr {$want + $sign * $step * $::site_width}]
      foreach segment [dict get $::rows $row_y] {
        lassign $segment low high orient
        set x_snapped [expr {$low + (($x - $low) / $::site_width) * $::site_width}]
        if {$x_snapped < $low || $x_snapped + $width > $high} continue
        set clear 1
        foreach span $taken {
          if {$x_snapped < [lindex $span 1] && $x_snapped + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        foreach mouth $::mouth_boxes {
          lassign $mouth mx1 my1 mx2 my2
          if {$x_snapped < $mx2 && $x_snapped + $width > $mx1 && $row_y < $my2 && $row_y + $::row_height > $my1} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $x_snapped $orient]
        }
      }
    }
  }
  return ""
}

# Place one cluster at each point as fixed cells, every input but the flop's clock on the cluster's tie-low cell
set db [ord::get_db]
set clock_net [[$spare_block findBTerm clk] getNet]
set core_y1_dbu [$core yMin]
set index 0
set spare_area 0.0
set spare_cells 0
foreach centre $centres {
  lassign $centre cx cy kind
  set name [format spare_%03d $index]
  set base_row [expr {$core_y1_dbu + (([spare_dbu $cy] - $core_y1_dbu) / $row_height) * $row_height}]
  set cluster {}
  foreach group $spare_groups row_y [list $base_row [expr {$base_row + $row_height}]] {
    set width 0
    foreach {part master_name} $group {
      incr width [[$db findMaster $master_name] getWidth]
    }
    set found [free_span $row_y [expr {[spare_dbu $cx] - $width / 2}] $width]
    if {$found eq ""} {
      set row_y [expr {$base_row - $row_height}]
      set found [free_span $row_y [expr {[spare_dbu $cx] - $width / 2}] $width]
    }
    if {$found eq ""} {
      error "spares: no room for cluster $name at [format %.2f,%.2f $cx $cy]"
    }
    lassign $found x orient
    foreach {part master_name} $group {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $spare_block $master ${name}_$part]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict lappend occupied $row_y [list $x [expr {$x + [$master getWidth]}]]
      incr x [$master getWidth]
      lappend cluster $inst
      set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
      incr spare_cells
    }
  }

  # Tie every input of the cluster low but the flop's clock, scan pins included, and put the flop's clock on clk
  # Sign-off wants a clock at every register, so the flop is a sink of the clk tree from the start, and a change that uses it never touches the tree.
  set tie_net [odb::dbNet_create $spare_block ${name}_tie]
  foreach inst $cluster {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT" || ([string match TIELO* [[$inst getMaster] getName]] && [$mterm getIoType] eq "OUTPUT")} {
        $iterm connect $tie_net
      }
    }
  }

  # Keep the cluster from every repair, resizing and removal
  # The flop is left free until its tree is built, because the tree builder stops on a do-not-touch sink.
  $tie_net setDoNotTouch 1
  foreach inst $cluster {
    if {![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts $spare_report [format "%s %s %.2f %.2f" $name $kind $cx $cy]
  incr index
}
global_connect

set line [format "spares: %d clusters, %d cells, %.1f um2 of spare cells" $index $spare_cells $spare_area]
puts $spare_report $line
close $spare_report
puts $line
