# Top level placement check

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

read_kit
open_stage place
read_constraints
read_wire_rc

# Apply a test's edit to the placed design, to see the check fail on it
if {[setting CHECK_EDIT ""] ne ""} { source [setting CHECK_EDIT] }

set design [db_block]
set failures 0
proc fail {message} {
    puts "check: FAIL $message"
    incr ::failures
}
proc box_um {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { to_microns $value } }
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}

# Tiles: one row from lane 0 at the left, at one level and in one orientation
source [file join $block_dir tiles.tcl]
set tiles [lane_order]
set boxes [lmap tile $tiles { box_um [$tile getBBox] }]
set level [lindex $boxes 0 1]
foreach tile $tiles box $boxes previous [concat {{}} [lrange $boxes 0 end-1]] {
    if {[llength $previous] && [lindex $box 0] <= [lindex $previous 0]} { fail "[$tile getName] stands left of the lane before it" }
    if {[$tile getOrient] ne "R0"} { fail "[$tile getName] is turned to [$tile getOrient]" }
    if {[$tile getPlacementStatus] ni {FIRM LOCKED}} { fail "[$tile getName] is [$tile getPlacementStatus]" }
    if {abs([lindex $box 1] - $level) > 1e-6} { fail "[$tile getName] stands at [lindex $box 1] um, not $level um" }
    foreach value [list [lindex $box 0] [lindex $box 1]] step [list $grid_x $grid_y] {
        if {abs($value / $step - round($value / $step)) > 1e-6} { fail "[$tile getName] is off the $step um grid at $value um" }
    }
}

# Channels: equal, between the plan's bounds, and free of cells
set channels {}
set core [box_um [$design getCoreArea]]
for {set lane 0} {$lane < [llength $boxes] - 1} {incr lane} {
    set left [lindex $boxes $lane 2]
    set right [lindex $boxes [expr {$lane + 1}] 0]
    lappend channels [list $left $level $right [lindex $core 3]]
}
set widths [lsort -real -unique [lmap channel $channels { format %.3f [expr {[lindex $channel 2] - [lindex $channel 0]}] }]]
if {[llength $widths] != 1} { fail "channels differ: $widths um" }
if {[lindex $widths 0] < 2.0 || [lindex $widths end] > 10.0} { fail "channels of $widths um, outside 2 to 10 um" }
set channel [lindex $widths 0]
set row_end [lindex $boxes end 2]
set control_x [expr {$row_end + $channel / 2}]
lappend channels [list $row_end $level $control_x [lindex $core 3]]

set control [list $control_x [lindex $core 1] [lindex $core 2] [lindex $core 3]]
set strip [list [lindex $core 0] [lindex $core 1] [lindex $core 2] $level]
set row_start [list [lindex $core 0] $level [lindex $boxes 0 0] [lindex $core 3]]
array set area {control 0.0 strip 0.0 row_start 0.0}
set misplaced 0
foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_um [$inst getBBox]]
    foreach keepout [concat $channels $boxes] {
        if {[overlap $box $keepout]} {
            if {[incr misplaced] <= 5} { fail "[$inst getName] lies in a channel or over a tile at [lrange $box 0 1]" }
            break
        }
    }
    set size [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    foreach region {control strip row_start} {
        if {[overlap $box [set $region]]} { set area($region) [expr {$area($region) + $size}]; break }
    }
}
if {$misplaced} { fail "$misplaced cells in channels or over tiles" }

# Pins on their planned edges
proc pin_box {name} {
    set port [[db_block] findBTerm $name]
    if {$port eq "NULL"} { fail "no port $name"; return {0 0 0 0} }
    return [box_um [$port getBBox]]
}
set die [box_um [$design getDieArea]]
proc on_edge {name edge {from ""} {to ""}} {
    lassign [pin_box $name] x1 y1 x2 y2
    lassign $::die dx1 dy1 dx2 dy2
    switch $edge {
        bottom { set at [expr {$y1 <= $dy1 + 1e-6}]; set along [expr {($x1 + $x2) / 2}] }
        top { set at [expr {$y2 >= $dy2 - 1e-6}]; set along [expr {($x1 + $x2) / 2}] }
        right { set at [expr {$x2 >= $dx2 - 1e-6}]; set along [expr {($y1 + $y2) / 2}] }
        left { set at [expr {$x1 <= $dx1 + 1e-6}]; set along [expr {($y1 + $y2) / 2}] }
    }
    if {!$at} { fail "$name is not on the $edge edge" }
    if {$from ne "" && ($along < $from || $along > $to)} { fail "$name lies at $along um, outside $from to $to um" }
}
for {set lane 0} {$lane < [llength $boxes]} {incr lane} {
    lassign [lindex $boxes $lane] x1 y1 x2 y2
    foreach port [lrange [port_bits sample_data] [expr {8 * $lane}] [expr {8 * $lane + 7}]] { on_edge $port bottom $x1 $x2 }
}
foreach port [concat clk rst_n scan_en test_mode [lrange [port_bits scan_in] 0 7]] {
    on_edge $port bottom [lindex $die 0] [lindex $boxes 0 0]
}
foreach port [concat event_ready event_valid event_trigger [port_bits event_data]] { on_edge $port right }
foreach port [concat reg_clk reg_rst_n reg_req reg_write reg_ack [port_bits reg_addr] [port_bits reg_wdata] \
        [port_bits reg_rdata] [lindex [port_bits scan_in] 8] [port_bits scan_out]] {
    on_edge $port top [lindex $control 0] [lindex $control 2]
}

# Report the floorplan figures
proc region_area {box} { expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])} }
puts [format "check: die %.3f x %.3f um, channels %.3f um, control region %.3f x %.3f um" \
    [lindex $die 2] [lindex $die 3] $channel [expr {[lindex $control 2] - [lindex $control 0]}] \
    [expr {[lindex $control 3] - [lindex $control 1]}]]
foreach region {control strip row_start} {
    puts [format "check: %s region %.1f um2 of cells in %.1f um2, %.1f%%" $region $area($region) \
        [region_area [set $region]] [expr {100 * $area($region) / [region_area [set $region]]}]]
}

# Report placed setup slack at SS: overall, which the tiles' views bound, and
# on paths that end in the top's own registers and ports
estimate_parasitics -placement
set own_ends [get_pins -of_objects [get_cells -filter "ref_name != $tile_master" [all_registers -cells]] \
    -filter "direction == input"]
set own_worst ""
foreach path [find_timing_paths -path_delay max -to [concat $own_ends [all_outputs]] -group_path_count 1] {
    if {$own_worst eq "" || [get_property $path slack] < [get_property $own_worst slack]} { set own_worst $path }
}
puts [format "check: setup worst slack at SS %.1f ps overall, %.1f ps at the top's own registers and outputs (%s)" \
    [worst_slack -max -scene ss] [get_property $own_worst slack] [get_full_name [get_property $own_worst endpoint]]]

# Write the parasitics estimate of the top's nets for flat timing, one
# file for each corner
estimate_parasitics -placement -spef_file [file join $stage_dir $::block.spef]

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: placement passed"
