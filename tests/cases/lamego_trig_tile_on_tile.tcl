# Tile placed on its neighbour

# Move tile 6 onto the right half of tile 5
set tile [$block findInst {tile\[6\].u_tile}]
set neighbour [$block findInst {tile\[5\].u_tile}]
lassign [$neighbour getLocation] x y
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + [[$neighbour getMaster] getWidth] / 2}] $y
$tile setPlacementStatus $status
puts "route_check: test edit moved [$tile getName] onto the right half of [$neighbour getName]"
