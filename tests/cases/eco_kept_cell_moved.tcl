# Placed cell moved by the ECO

# Move the first placed cell by name, off the clock network, one site right
set clock_cells [dict get $clock_before cell]
set names [lsort [lmap inst [$design getInsts] {
    expr {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"
        && ![dict exists $clock_cells [$inst getName]] ? [$inst getName] : [continue]} }]]
set inst [$design findInst [lindex $names 0]]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
puts "eco: test edit moved [$inst getName] from $x $y to [$inst getLocation]"
