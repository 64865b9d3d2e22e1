# Pin placement helpers

proc db_block {} { return [[[ord::get_db] getChip] getBlock] }
proc db_units {} { return [[db_block] getDefUnits] }
proc to_dbu {microns} { return [expr {round($microns * [db_units])}] }
proc to_microns {dbu} { return [expr {double($dbu) / [db_units]}] }

proc tech_layer {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL"} { error "pins: no layer $name" }
    return $layer
}

proc is_horizontal {layer_name} {
    return [expr {[[tech_layer $layer_name] getDirection] eq "HORIZONTAL"}]
}

# Track centres of a layer across its direction (y of a horizontal layer), in DBU
proc layer_tracks {layer_name} {
    set grid [[db_block] findTrackGrid [tech_layer $layer_name]]
    if {$grid eq "NULL"} { error "pins: $layer_name has no tracks" }
    if {[is_horizontal $layer_name]} { return [$grid getGridY] }
    return [$grid getGridX]
}

# Spans across the layer's direction that the supply straps take, in DBU
proc strap_spans {layer_name} {
    set layer [tech_layer $layer_name]
    set horizontal [is_horizontal $layer_name]
    set spans {}
    foreach net [[db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lappend spans [list [$box yMin] [$box yMax]]
                } else {
                    lappend spans [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    return [lsort -unique $spans]
}

# Tracks between lo and hi (DBU) whose centre keeps clearance (DBU) from every strap
proc free_tracks {layer_name lo hi clearance} {
    set spans [strap_spans $layer_name]
    set free {}
    foreach track [layer_tracks $layer_name] {
        if {$track < $lo || $track > $hi} continue
        set clear 1
        foreach span $spans {
            lassign $span low high
            if {$track > $low - $clearance && $track < $high + $clearance} { set clear 0; break }
        }
        if {$clear} { lappend free $track }
    }
    return $free
}

# Place one port on an edge of the die at a track centre given in DBU
proc place_edge_pin {port layer_name edge track} {
    set die [[db_block] getDieArea]
    set at [to_microns $track]
    switch $edge {
        left   { set location [list [to_microns [$die xMin]] $at] }
        right  { set location [list [to_microns [$die xMax]] $at] }
        bottom { set location [list $at [to_microns [$die yMin]]] }
        top    { set location [list $at [to_microns [$die yMax]]] }
        default { error "pins: no edge $edge" }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
}

# Expand a bus port into its bits, lowest first, from the database
proc port_bits {bus} {
    set bits {}
    foreach port [[db_block] getBTerms] {
        set name [$port getName]
        if {$name eq $bus} { return [list $name] }
        if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} { error "pins: no port $bus" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}
