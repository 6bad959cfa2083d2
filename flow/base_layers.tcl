# Gardiner-RSF base-layer digest

# Digest of every instance's master, place and orientation, fillers and taps included, as the finish stage writes it
proc base_layer_digest {block file} {
  set die [$block getDieArea]
  set lines [list [format "die %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [format "%s %d %d %s" [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  set listing [open $file w]
  puts $listing [join [lsort $lines] \n]
  close $listing
  return [lindex [exec sha256sum $file] 0]
}
