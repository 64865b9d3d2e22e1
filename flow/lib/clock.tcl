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
