# Filler cell over its neighbour

# Move the first filler in name order right by one site, onto the next cell
set fillers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? $inst : [continue]} }]]
set filler [lindex $fillers 0]
lassign [$filler getLocation] x y
$filler setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
puts "route_check: test edit moved [$filler getName] right by one site"
