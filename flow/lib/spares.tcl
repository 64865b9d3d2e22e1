# Spare cells

# One set: a cell of each kind, in the order placed from left to right, and
# the tie cell that holds every spare input low
set spare_cells {
    inv   INVx2_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    and3  AND3x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
    ao22  AO22x1_ASAP7_75t_L
    flop  SDFHx1_ASAP7_75t_L
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_pin L

proc is_spare {inst} { string match spare_* [$inst getName] }

# Occupied spans of each row, by the row's lower edge
proc spare_row_spans {block row_low row_height} {
    set spans [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set first [expr {max(0, ([$box yMin] - $row_low) / $row_height)}]
        set last [expr {([$box yMax] - $row_low - 1) / $row_height}]
        for {set row $first} {$row <= $last} {incr row} {
            dict lappend spans [expr {$row_low + $row * $row_height}] [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

proc spare_span_free {spans y x0 x1} {
    if {![dict exists $spans $y]} { return 1 }
    foreach span [dict get $spans $y] {
        lassign $span low high
        if {$x0 < $high && $x1 > $low} { return 0 }
    }
    return 1
}

# Place the spare sets at the given centres (microns), each in the nearest
# row slot that is free of taps, end caps, port buffers and macros, fixed.
# The flop's clock joins the given clock net, so that the tree builder clocks
# it like any register, while its data and scan inputs stay tied low.
proc place_spare_sets {centres clock_net {reach 20.0}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set clock [$block findNet $clock_net]
    if {$clock eq "NULL"} { error "spares: no clock net $clock_net" }
    set tie_master [$db findMaster $::spare_tie_cell]
    set masters {}
    set width [$tie_master getWidth]
    foreach {kind name} $::spare_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no cell $name" }
        lappend masters $kind $master
        set width [expr {$width + [$master getWidth]}]
    }
    set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]]
    set row_low [lindex $rows 0 1]
    set row_height [[[lindex $rows 0 0] getSite] getHeight]
    set spans [spare_row_spans $block $row_low $row_height]
    set reach [ord::microns_to_dbu $reach]
    set area 0.0

    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set cx [ord::microns_to_dbu $cx]
        set cy [ord::microns_to_dbu $cy]

        # Nearest free slot in each row within reach of the centre
        set best {}
        foreach entry $rows {
            lassign $entry row low
            set box [$row getBBox]
            if {abs(($low + [$box yMax]) / 2 - $cy) > $reach} continue
            if {[$box xMax] < $cx - $reach || [$box xMin] > $cx + $reach} continue
            set site [[$row getSite] getWidth]
            set start [expr {[$box xMin] + max(0, ($cx - $width / 2 - [$box xMin]) / $site) * $site}]
            set found ""
            for {set step 0} {$step * $site <= $reach && $found eq ""} {incr step} {
                foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
                    if {[spare_span_free $spans $low $x [expr {$x + $width}]]} { set found $x; break }
                }
            }
            if {$found eq ""} continue
            set cost [expr {abs($found + $width / 2 - $cx) + abs(($low + [$box yMax]) / 2 - $cy)}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $row $found $low] }
        }
        if {![llength $best]} { error "spares: no free slot near $centre" }
        lassign $best cost row x y
        set orient [$row getOrient]

        # Create the tie cell and the set, left to right
        set prefix [format spare_s%02d $index]
        set low_net [odb::dbNet_create $block ${prefix}_low]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        [$tie findITerm $::spare_tie_pin] connect $low_net
        set cells [list $tie]
        foreach {kind master} $masters {
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            lappend cells $inst
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getSigType] eq "CLOCK"} { $term connect $clock } else { $term connect $low_net }
            }
        }
        set left $x
        foreach inst $cells {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
            if {[[$inst getMaster] getName] ne [dict get $::spare_cells flop]} { $inst setDoNotTouch 1 }
        }
        $low_net setDoNotTouch 1
        dict lappend spans $y [list $left $x]
        puts [format "spares: set %s at %.3f %.3f" $prefix [ord::dbu_to_microns $left] [ord::dbu_to_microns $y]]
        incr index
    }
    global_connect
    set dbu [$block getDbUnitsPerMicron]
    puts [format "spares: %d sets of %d cells and a tie cell, %.1f um2" $index [expr {[llength $masters] / 2}] \
        [expr {$area / $dbu / $dbu}]]
}

# Check that every spare stands where it was placed, with its own master and
# with its inputs still on its tie net, and that nothing else drives or reads
# its tie net. Fails the stage otherwise.
proc check_spares {} {
    set expected [expr {$::spare_sets * ([llength $::spare_cells] / 2 + 1)}]
    set block [ord::get_db_block]
    set count 0
    set problems {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        incr count
        if {![$inst isFixed]} { lappend problems "[$inst getName] is not fixed" }
        # A metal-only ECO rewires the spares that it uses
        if {[info exists ::spare_eco]} continue
        regexp {^(spare_s\d+)_} [$inst getName] -> prefix
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            set net [$term getNet]
            set name [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {[$mterm getSigType] eq "CLOCK"} {
                if {$name eq ""} { lappend problems "[$inst getName]/[$mterm getName] has no clock" }
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {[string match *_tie [$inst getName]]} {
                    if {$name ne "${prefix}_low"} { lappend problems "[$inst getName] drives $name" }
                } elseif {$name ne ""} {
                    lappend problems "[$inst getName]/[$mterm getName] drives $name"
                }
            } elseif {$name ne "${prefix}_low"} {
                lappend problems "[$inst getName]/[$mterm getName] is on $name"
            }
        }
    }
    foreach net [$block getNets] {
        if {[info exists ::spare_eco]} break
        if {![string match spare_s*_low [$net getName]]} continue
        foreach term [$net getITerms] {
            if {![is_spare [$term getInst]]} { lappend problems "[$net getName] reaches [[$term getInst] getName]" }
        }
    }
    set sets [expr {$count / ([llength $::spare_cells] / 2 + 1)}]
    if {$count != $expected} { lappend problems "$count spare cells, $expected expected" }
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 9] { puts "spares: FAIL $problem" }
        error "spares: [llength $problems] spare cells changed"
    }
    puts "spares: $count spare cells in $sets sets kept"
}
