# Move one spare inverter by one site, a change of the base layers
set inst [$block findInst spare_000_inv0]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
