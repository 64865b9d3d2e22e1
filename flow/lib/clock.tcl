# Clock tree stage

source [file join [file dirname [info script]] common.tcl]

read_kit
open_stage place
read_constraints
read_wire_rc
set_routing_layers -signal $route_layers

source [file join $block_dir clock.tcl]

# Read the constraints again with the tree built and its wires estimated, so
# that port budgets count from the mean clock arrival at the registers
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info commands after_clock_tree] ne ""} { after_clock_tree }

# Worst setup slack through the pins of a cell, and the cells that drive it
proc cell_setup_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc input_drivers {cell} {
    set found {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend found [get_cells -of_objects $driver]
        }
    }
    return $found
}
proc limit_count {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# Make the buffer of each buffered port, but the scan ports, the smallest of
# the given sizes, in its own Vt, at which setup through it and its drivers
# keeps the margin, with no new slew or capacitance miss
proc size_port_buffers {sizes margin} {
    set resized 0
    set limits [limit_count]
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[string match scan_* [get_name $port]]} continue
        set pins [get_pins -quiet -of_objects [get_nets -of_objects $port]]
        if {[llength $pins] != 1} continue
        set cell [get_cells -of_objects $pins]
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF\w+)_ASAP7_75t_(S?L)$} $master -> size flavour]} continue
        if {[cell_setup_slack $cell] < $margin} continue
        set drivers [input_drivers $cell]
        set floors [lmap driver $drivers { expr {min($margin, [cell_setup_slack $driver])} }]
        foreach smaller $sizes {
            if {$smaller eq $size} break
            set candidate ${smaller}_ASAP7_75t_$flavour
            if {![llength [get_lib_cells -quiet */$candidate]]} continue
            replace_cell $cell $candidate
            set kept [expr {[cell_setup_slack $cell] >= $margin && [limit_count] eq $limits}]
            foreach driver $drivers floor $floors {
                if {[cell_setup_slack $driver] < $floor} { set kept 0 }
            }
            if {$kept} {
                incr resized
                break
            }
            replace_cell $cell $master
        }
    }
    estimate_parasitics -placement
    return $resized
}

# Repair setup, then hold, and measure the cells that hold repair adds
estimate_parasitics -placement
hook clock_repair
hold_cells 0
repair_timing -setup -setup_margin $clock_setup_margin

# Keep setup in hand at the register inputs where the block expects its
# metal-only ECOs, so that a patch gate in front of them still meets the
# clock: swap the paths to them that are short of the reserve to SLVT
if {[info exists eco_reserve_cells]} {
    set ends [get_pins -of_objects [get_cells $eco_reserve_cells] -filter "direction == input && lib_pin_name == D"]
    set swapped [swap_to_slvt $eco_reserve_ps 3 $ends]
    set worst [lindex [lsort -real [lmap pin $ends { get_property $pin slack_max }]] 0]
    puts [format "flow: %d cells swapped to SLVT, %d ECO endpoints kept at %.1f ps of setup or more, against %.1f ps asked" \
        $swapped [llength $ends] $worst $eco_reserve_ps]
}

# Swap the paths still short of the block's margin to SLVT, where it asks
if {[info exists vt_swap_margin]} {
    puts "flow: [swap_to_slvt $vt_swap_margin 3] cells swapped to SLVT on paths under $vt_swap_margin ps"
}
# Give each port buffer the smallest size that keeps the block's margin, where
# it asks. Setup repair had put most of them on BUFx6f, and the lateral
# buses that they drive toggle with every sample.
if {[info exists port_buffer_margin]} {
    puts "flow: [size_port_buffers $port_buffer_cells $port_buffer_margin] port buffers made smaller, keeping $port_buffer_margin ps"
}

hold_cells 1
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $clock_hold_margin
set hold_area [expr {[cell_area] - $area_before_hold}]
detailed_placement
check_placement -verbose -report_file_name $report_dir/placement.rpt

estimate_parasitics -placement
report_clock_skew > $report_dir/skew.rpt
report_stage
set summary [open $report_dir/summary.txt a]
puts $summary [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / [cell_area]}]]
close $summary
save_stage
