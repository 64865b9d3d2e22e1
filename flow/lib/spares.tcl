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

# Nearest free slot of the given width to a point, in any row within reach,
# as {cost row x y}, or empty
proc spare_slot {rows spans cx cy width reach} {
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
    return $best
}

# Place the spare sets at the given centres (microns), each in the nearest
# row slot that is free of taps, end caps, port buffers and macros, fixed.
# The flop's clock joins the given clock net, so that the tree builder clocks
# it like any register, while its data and scan inputs stay tied low. Where
# the block names spare_clock_gate_cell, the flops' clock comes from one
# clock gate on that net whose enable is tied low (the idle clock). The tree
# builder still clocks every spare flop, through the gate, but their clock
# pins and their part of the tree no longer switch.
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

    # Create the idle clock's gate and its tie cell
    set flop_clock $clock
    if {[info exists ::spare_clock_gate_cell]} {
        set gate_master [$db findMaster $::spare_clock_gate_cell]
        if {$gate_master eq "NULL"} { error "spares: no cell $::spare_clock_gate_cell" }
        set off_net [odb::dbNet_create $block idle_clock_off]
        set flop_clock [odb::dbNet_create $block idle_clock]
        set gate_tie [odb::dbInst_create $block $tie_master idle_clock_tie]
        [$gate_tie findITerm $::spare_tie_pin] connect $off_net
        set gate [odb::dbInst_create $block $gate_master idle_clock_gate]
        # Its test enable follows scan_en as every clock gate's does, so
        # that shift clocks the spare flops too; they stay off the chains
        set scan_net [[$block findBTerm $::scan_enable_port] getNet]
        foreach term [$gate getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] eq "CLOCK"} {
                $term connect $clock
            } elseif {[$mterm getName] eq "SE"} {
                $term connect $scan_net
            } elseif {[$mterm getSigType] eq "SIGNAL"} {
                $term connect [expr {[$mterm getIoType] eq "OUTPUT" ? $flop_clock : $off_net}]
            }
        }
        $gate_tie setDoNotTouch 1
        $off_net setDoNotTouch 1
    }

    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set cx [ord::microns_to_dbu $cx]
        set cy [ord::microns_to_dbu $cy]

        set best [spare_slot $rows $spans $cx $cy $width $reach]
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
                if {[$mterm getSigType] eq "CLOCK"} { $term connect $flop_clock } else { $term connect $low_net }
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

    # Place the gate and its tie cell in the free slot nearest the middle of
    # the sets. The gate stays free of dont_touch, which would stop the tree
    # builder at it.
    if {[info exists gate]} {
        set cx [expr {[::tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
        set cy [expr {[::tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
        set gate_width [expr {[$tie_master getWidth] + [$gate_master getWidth]}]
        set best [spare_slot $rows $spans [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy] $gate_width $reach]
        if {![llength $best]} { error "spares: no free slot for the idle clock gate near $cx $cy" }
        lassign $best cost row x y
        foreach inst [list $gate_tie $gate] {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        puts [format "spares: idle clock gate %s at %.3f %.3f, %d spare flops behind it" [$gate_master getName] \
            [ord::dbu_to_microns [lindex $best 2]] [ord::dbu_to_microns $y] $index]
    }
    global_connect
    set dbu [$block getDbUnitsPerMicron]
    puts [format "spares: %d sets of %d cells and a tie cell, %.1f um2" $index [expr {[llength $masters] / 2}] \
        [expr {$area / $dbu / $dbu}]]
}

# Return the instance that drives a pin's net, looking back through the
# buffers and inverters of a clock tree
proc spare_clock_source {term} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {![regexp {^(BUF|INV|CKINV|CLKBUF)} [[$driver getMaster] getName]]} { return $driver }
        set term [$driver findITerm A]
        if {$term eq "NULL"} { return $driver }
    }
    return ""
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
                if {[info exists ::spare_clock_gate_cell] && $name ne ""} {
                    set source [spare_clock_source $term]
                    if {$source eq "" || [$source getName] ne "idle_clock_gate"} {
                        lappend problems "[$inst getName]/[$mterm getName] is not on the idle clock"
                    }
                }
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

    # The idle clock's gate, with its enable on its own tie cell
    if {[info exists ::spare_clock_gate_cell]} {
        set gate [$block findInst idle_clock_gate]
        set off [$block findNet idle_clock_off]
        if {$gate eq "NULL" || $off eq "NULL"} {
            lappend problems "idle_clock_gate or its net idle_clock_off is missing"
        } else {
            if {![$gate isFixed]} { lappend problems "idle_clock_gate is not fixed" }
            if {[[$gate getMaster] getName] ne $::spare_clock_gate_cell} {
                lappend problems "idle_clock_gate is a [[$gate getMaster] getName]"
            }
            set on_off [lsort [lmap term [$off getITerms] { string cat [[$term getInst] getName]/[[$term getMTerm] getName] }]]
            if {![info exists ::spare_eco] && $on_off ne {idle_clock_gate/ENA idle_clock_tie/L}} {
                lappend problems "idle_clock_off reaches $on_off"
            }
            # Follow the test enable back through repair's buffers to its port
            set test_enable [[$gate findITerm SE] getNet]
            for {set depth 0} {$depth < 12 && $test_enable ne "NULL" && ![llength [$test_enable getBTerms]]} {incr depth} {
                set driver [$test_enable getFirstOutput]
                set input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
                set test_enable [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            }
            if {$test_enable eq "NULL" || ![llength [$test_enable getBTerms]]
                    || [[lindex [$test_enable getBTerms] 0] getName] ne $::scan_enable_port} {
                lappend problems "idle_clock_gate/SE does not follow $::scan_enable_port"
            }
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
