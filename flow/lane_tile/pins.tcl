# Lane tile pins

set die [[db_block] getDieArea]
set core [[db_block] getCoreArea]
set clearance [to_dbu 0.1]

# Pair the bits of two buses slot by slot: for each bit of a slot, the slots
# of that bit follow each other, so that a feedthrough from slot k to slot
# k + 1 jogs by one track. A bus without a bit at some index leaves its side empty.
proc slot_pairs {left_bus right_bus width} {
    set left [port_bits $left_bus]
    set right [port_bits $right_bus]
    set slots [expr {max([llength $left], [llength $right]) / $width}]
    set pairs {}
    for {set bit 0} {$bit < $width} {incr bit} {
        for {set slot 0} {$slot < $slots} {incr slot} {
            set index [expr {$slot * $width + $bit}]
            lappend pairs [list [lindex $left $index] [lindex $right $index]]
        }
    }
    return $pairs
}

proc bus_pairs {left_bus right_bus} {
    lmap left [port_bits $left_bus] right [port_bits $right_bus] { list $left $right }
}

# Place the bottom pins: the clock on the track nearest the centre, the
# others at a fixed step on either side
set bottom_tracks [free_tracks $bottom_layer [$core xMin] [$core xMax] $clearance]
proc nearest {tracks target} {
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} { set best $track }
    }
    return $best
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set step [to_dbu $bottom_pin_step]
set left_of_clock [concat [lreverse [port_bits lane_id]] rst scan_en test_mode]
set right_of_clock [port_bits sample]
place_edge_pin clk $bottom_layer bottom [nearest $bottom_tracks $centre]
set offset 0
foreach port $left_of_clock {
    incr offset $step
    place_edge_pin $port $bottom_layer bottom [nearest $bottom_tracks [expr {$centre - $offset}]]
}
set offset 0
foreach port $right_of_clock {
    incr offset $step
    place_edge_pin $port $bottom_layer bottom [nearest $bottom_tracks [expr {$centre + $offset}]]
}

# Place one scan chain pair at the middle of each eighth of the height, where
# that chain's flops are stitched
set low [$core yMin]
set high [$core yMax]
set chains [llength [port_bits scan_in]]
set scan_layer [lindex $edge_layers 0]
set scan_tracks {}
foreach in [port_bits scan_in] out [port_bits scan_out] {
    set chain [llength $scan_tracks]
    set target [expr {$low + ($high - $low) * (2 * $chain + 1) / (2 * $chains)}]
    set track [nearest [free_tracks $scan_layer $low $high $clearance] $target]
    place_edge_pin $in $scan_layer left $track
    place_edge_pin $out $scan_layer right $track
    lappend scan_tracks $track
}

# Left and right edge bands, bottom to top. Each band holds one stage's buses:
# rightward buses on M4, leftward ones on M6. A band's height follows the
# larger of its two buses, and every bus is spread evenly over its band.
# A slot is one value of one source (16 bits) on the lateral buses, and one
# lane's flags and fraction (18 bits) on the results bus
set value_bits 16
set result_bits [expr {[llength [port_bits result_out]] / 16}]
# The hold ports of lane 8's registers have a pin on one edge only. Each
# takes the track after the pair whose neighbour's input it feeds, on the
# same layer, so that the top joins the two by a jog of one track: a wrap
# hold bit feeds the left neighbour's wrap input of the same index, and a
# results hold bit the right neighbour's results input one slot up.
proc with_hold {pairs side bus offset} {
    set bits [port_bits $bus]
    set merged {}
    foreach pair $pairs {
        lappend merged $pair
        set facing [lindex $pair [expr {$side eq "left" ? 1 : 0}]]
        if {![regexp {\[(\d+)\]$} $facing -> index]} continue
        set bit [lindex $bits [expr {$index - $offset}]]
        if {$index < $offset || $bit eq ""} continue
        lappend merged [expr {$side eq "left" ? [list $bit ""] : [list "" $bit]}]
    }
    return $merged
}
set bands {}
foreach distance {1 2 4 8} {
    lappend bands [list [slot_pairs chain${distance}_in chain${distance}_out $value_bits] \
        [with_hold [slot_pairs wrap${distance}_out wrap${distance}_in $value_bits] left hold${distance}_out 0]]
}
lappend bands [list [bus_pairs pair_in pair_out] \
    [with_hold [bus_pairs pair_wrap_out pair_wrap_in] left pair_hold_out 0]]
lappend bands [list [with_hold [slot_pairs result_in result_out $result_bits] right result_hold_out $result_bits] \
    [concat [bus_pairs cfg_valid_out cfg_valid_in] [bus_pairs cfg_addr_out cfg_addr_in] \
         [bus_pairs cfg_data_out cfg_data_in] [bus_pairs cfg_apply_out cfg_apply_in]]]

# Free tracks of each layer, without the scan pins and their neighbours
foreach layer $edge_layers {
    set tracks($layer) {}
    foreach track [free_tracks $layer $low $high $clearance] {
        set used 0
        if {$layer eq $scan_layer} {
            foreach scan $scan_tracks { if {abs($track - $scan) < $clearance * 2} { set used 1 } }
        }
        if {!$used} { lappend tracks($layer) $track }
    }
    set density($layer) [expr {double([llength $tracks($layer)]) / ($high - $low)}]
}

# Share the height out by the tracks that each band needs
set needs {}
foreach band $bands {
    set need 0.0
    foreach stream $band layer $edge_layers {
        set need [expr {max($need, [llength $stream] / $density($layer))}]
    }
    lappend needs $need
}
set scale [expr {($high - $low) / [tcl::mathop::+ {*}$needs]}]
if {$scale < 1.0} { error "pins: the edge is [format %.0f [expr {100 / $scale}]]% full" }

set floor $low
foreach band $bands need $needs {
    set ceiling [expr {$floor + $need * $scale}]
    foreach stream $band layer $edge_layers {
        set inside [lmap track $tracks($layer) { expr {$track >= $floor && $track < $ceiling ? $track : [continue]} }]
        set count [llength $stream]
        if {$count > [llength $inside]} { error "pins: band at [to_microns $floor] um lacks tracks on $layer" }
        set index 0
        foreach pair $stream {
            set track [lindex $inside [expr {(2 * $index + 1) * [llength $inside] / (2 * $count)}]]
            lassign $pair left right
            if {$left ne ""} { place_edge_pin $left $layer left $track }
            if {$right ne ""} { place_edge_pin $right $layer right $track }
            incr index
        }
    }
    set floor $ceiling
}
puts "pins: [llength [[db_block] getBTerms]] ports placed"
