# Hold ECO stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib routed.tcl]

read_kit
set eco_from [setting ECO_FROM]
open_stage $eco_from
set ::clock_tree_built 1
read_wire_rc
set_routing_layers -signal $route_layers
set design [db_block]
set stage_tag eco

# Time the routed wires in both modes
define_modes
read_wires [file join $build_dir $eco_from $block.spef]
read_modes
puts "eco: before, [slack_line]"

# Keep repair off the clock network, and record the layout
keep_clock_network
record_layout

# Repair the setup that routing left under the target in either mode by
# swapping cells for others of the same footprint, such as a twin of another
# Vt or a buffer for a delay cell. Sizing and buffering moved cells on the
# top and made the router redo wires of the clock tree.
remove_fillers
global_route -start_incremental
hold_cells 0
repair_timing -setup -setup_margin $eco_setup_target -sequence {vt_swap} -match_cell_footprint -skip_placing_again
puts "eco: after setup repair, [slack_line]"

# Where the setup repair leaves paths short of the target, swap their
# remaining LVT cells, registers and hold delay cells among them, to SLVT in
# place, which keeps the placement and the routed wires
if {[info exists eco_swap_rounds]} {
    set_mode func
    set swapped [swap_to_slvt $eco_setup_target $eco_swap_rounds {} 0]
    puts "eco: $swapped cells swapped to SLVT on paths under $eco_setup_target ps, [slack_line]"
}

# Keep the block's setup reserve at its ECO endpoints on the routed wires,
# by swaps to SLVT in place
if {[info exists eco_reserve_cells]} {
    set_mode func
    set ends [get_pins -of_objects [get_cells $eco_reserve_cells] -filter "direction == input && lib_pin_name == D"]
    set swapped [swap_to_slvt $eco_reserve_ps 3 $ends 0]
    set worst [lindex [lsort -real [lmap pin $ends { get_property $pin slack_max }]] 0]
    puts [format "eco: %d cells swapped to SLVT, %d ECO endpoints at %.1f ps of setup or more, against %.1f ps asked" \
        $swapped [llength $ends] $worst $eco_reserve_ps]
}

# Repair hold in both modes
hold_cells 1
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}[hook eco_hold_options]
puts "eco: after repair, [slack_line]"

# Take back every new cell whose output misses the setup margin in either
# mode. The repair guards only the worst setup slack of the block, and in the
# tile it put a delay cell on a path that met setup by 3 ps.
set costly {}
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} continue
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    dict for {mode scenes} $mode_scenes {
        set_mode $mode
        if {[get_property $output slack_max] < $eco_setup_margin} {
            lappend costly $name
            break
        }
    }
}
if {[llength $costly]} {
    remove_buffers [get_cells $costly]
    puts "eco: took back [llength $costly] cells under the setup margin: [join $costly {, }]"
    puts "eco: after taking back, [slack_line]"
}

# Put a delay cell in front of each end that the repair left under the hold
# margin, where setup has room at that end in both modes. The repair gives up
# on some ends (RSZ-0064), such as a lateral capture whose input buffer also
# drives another load.
proc hold_misses {} {
    set ends [dict create]
    dict for {mode scenes} $::mode_scenes {
        set_mode $mode
        foreach scene $scenes {
            foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $::eco_hold_margin \
                    -group_path_count 200 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                if {![get_property $pin is_port]} { dict set ends [get_full_name $pin] $pin }
            }
        }
    }
    return $ends
}

proc setup_room {pin} {
    set room 1e9
    dict for {mode scenes} $::mode_scenes {
        set_mode $mode
        set room [expr {min($room, [get_property $pin slack_max])}]
    }
    return $room
}

for {set round 0} {$round < 3} {incr round} {
    set padded 0
    dict for {name pin} [hold_misses] {
        set room [setup_room $pin]
        set cell ""
        foreach {candidate needs} $eco_pad_cells {
            if {$room >= $needs} { set cell $candidate; break }
        }
        if {$cell eq ""} {
            puts [format "eco: %s misses hold, but setup has only %.1f ps of room" $name $room]
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
        incr padded
    }
    if {!$padded} break
    puts "eco: padded $padded ends, [slack_line]"
}

# Find the cells that the repairs added, resized or moved
set changed [changed_cells]
puts "eco: [dict size $changed] cells new, resized or moved by the repairs, $vt_swapped swapped to another Vt in place"

# Apply a test's edit
if {[setting ECO_EDIT ""] ne ""} {
    puts "eco: applying [setting ECO_EDIT]"
    source [setting ECO_EDIT]
}

# Legalize and route the changes
route_changes $changed

# Save the database and the DEF that the extraction reads
save_stage

# Time the extracted wires
extract_wires $stage_dir/$block.spef
read_wires $stage_dir/$block.spef
read_modes
puts "eco: after routing, [slack_line]"

# Report each mode at both corners
dict for {mode scenes} $mode_scenes {
    set_mode $mode
    set prefix [expr {$mode eq "func" ? "" : $mode}]
    report_stage $prefix $scenes
    set name [expr {$prefix eq "" ? "" : "${prefix}_"}]
    set slow [lindex $scenes 0]
    report_checks -path_delay min -scenes $slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/${name}hold_ss.rpt
    set summary [open $report_dir/${name}summary.txt a]
    puts $summary [format "hold_wns_ss_ps %.1f" [worst_slack -min -scene $slow]]
    puts $summary "eco_cells [dict size $changed]"
    close $summary
}
