# Tile off the site grid

# Move tile 5 right by half a site
set tile [$block findInst {tile\[5\].u_tile}]
set step [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / 2}]
lassign [$tile getLocation] x y
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + $step}] $y
$tile setPlacementStatus $status
puts "route_check: test edit moved [$tile getName] right by [microns $step] um"
