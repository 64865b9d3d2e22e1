# Supply rail apart from the grid

# Remove the vias that join the middle VDD rail on M2 to the straps above it
set rails {}
set vias {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "M2"} { lappend vias $box }
        } elseif {[[$box getTechLayer] getName] eq "M2"} {
            lappend rails $box
        }
    }
}
set rails [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $rails]
set rail [lindex $rails [expr {[llength $rails] / 2}]]
set removed 0
foreach box $vias {
    if {[$box yMax] >= [$rail yMin] && [$box yMin] <= [$rail yMax]} {
        odb::dbSBox_destroy $box
        incr removed
    }
}
puts "route_check: test edit removed $removed vias above the VDD rail at y [microns [$rail yMin]] um"
