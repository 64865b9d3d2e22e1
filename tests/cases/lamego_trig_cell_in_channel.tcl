# Top level cell in a channel

# Move one scan flop of the control region into the channel right of tile 3
set row [lsort -integer -index 1 [lmap inst [[db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $tile_master ? [list $inst [lindex [$inst getLocation] 0]] : [continue]} }]]
set box [[lindex $row 3 0] getBBox]
set moved [lindex [scan_flops] 0]
$moved setLocation [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
puts "check: test edit moved [$moved getName] into the channel right of tile 3"
