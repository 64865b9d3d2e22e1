# Tile row queries

# Read a tile's lane from the tie cells on its lane_id straps
proc strap_lane {tile} {
    set lane 0
    for {set bit 3} {$bit >= 0} {incr bit -1} {
        set net [[$tile findITerm "lane_id\[$bit\]"] getNet]
        set value ""
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                switch -regexp [[[$term getInst] getMaster] getName] {
                    {^TIEHI} { set value 1 }
                    {^TIELO} { set value 0 }
                }
            }
        }
        if {$value eq ""} { error "tiles: lane_id\[$bit\] of [$tile getName] is not tied" }
        set lane [expr {2 * $lane + $value}]
    }
    return $lane
}

# Return the tiles in lane order, and stop unless each lane has exactly one
proc lane_order {} {
    set found {}
    foreach inst [[db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::tile_master} { lappend found [list [strap_lane $inst] $inst] }
    }
    set found [lsort -integer -index 0 $found]
    set expected {}
    for {set lane 0} {$lane < $::lanes} {incr lane} { lappend expected $lane }
    if {[lmap entry $found { lindex $entry 0 }] ne $expected} {
        error "tiles: found lanes [lmap entry $found { lindex $entry 0 }], not 0 to [expr {$::lanes - 1}]"
    }
    return [lmap entry $found { lindex $entry 1 }]
}
