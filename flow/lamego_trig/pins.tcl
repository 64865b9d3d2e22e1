# Top level pins

set die [[db_block] getDieArea]
set clearance [to_dbu $pin_clearance]

# Spread ports over free tracks, in order, as evenly as the tracks allow
proc place_spread {ports layer edge tracks} {
    set count [llength $ports]
    set total [llength $tracks]
    if {$count > $total} { error "pins: $count ports on the $edge edge, and $total free $layer tracks" }
    set index 0
    foreach port $ports {
        place_edge_pin $port $layer $edge [lindex $tracks [expr {(2 * $index + 1) * $total / (2 * $count)}]]
        incr index
    }
}

# Place each lane's samples straight under its tile's sample pins
set lane 0
foreach tile $tiles {
    set bits [port_bits sample_data]
    for {set bit 0} {$bit < 8} {incr bit} {
        set box [[$tile findITerm "sample\[$bit\]"] getBBox]
        place_edge_pin [lindex $bits [expr {8 * $lane + $bit}]] $bottom_layer bottom [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    incr lane
}

# Place the clock at the lower-left corner, then the reset and the test
# inputs of the main clock chains, all left of tile 0
set corner [concat clk rst_n scan_en test_mode [lrange [port_bits scan_in] 0 7]]
set tracks [free_tracks $bottom_layer [$die xMin] [to_dbu $tile_x0] $clearance]
place_spread $corner $bottom_layer bottom [lrange $tracks 2 end-2]

# Place the event port on the right edge, centred on the control region
set middle [expr {($core_y + $core_top) / 2}]
set reach [expr {$event_span * $core_height / 2}]
set events [concat event_ready event_valid event_trigger [port_bits event_data]]
set tracks [free_tracks $side_layer [to_dbu [expr {$middle - $reach}]] [to_dbu [expr {$middle + $reach}]] $clearance]
place_spread $events $side_layer right $tracks

# Place the register port, the register clock chain and the scan outputs on
# the top edge above the control region
set host [concat reg_clk reg_rst_n reg_req reg_write [port_bits reg_addr] [port_bits reg_wdata] reg_ack [port_bits reg_rdata]]
set scan [concat [lindex [port_bits scan_in] 8] [port_bits scan_out]]
set tracks [free_tracks $top_layer [to_dbu $control_x] [to_dbu $core_right] $clearance]
place_spread [concat $scan $host] $top_layer top $tracks

# Every port must have a place
set loose {}
foreach port [[db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend loose [$port getName] }
}
if {[llength $loose]} { error "pins: [llength $loose] ports have no place, such as [lindex $loose 0]" }
puts "pins: [llength [[db_block] getBTerms]] ports placed"
