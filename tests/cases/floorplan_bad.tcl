# Bad floorplan for the floorplan check

# Turn the first SRAM pair's R0 partner to MY and move it, so that the pair breaks
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

# Let signals route on M1
set signal_layers M1-M7
