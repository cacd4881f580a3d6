# Slice copy one M7 track off the strap pitch

set inst [$top findInst u_slice5]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 64}] $y
