# Placement stage

source [file join [file dirname [info script]] common.tcl]

read_kit
open_stage floorplan
read_constraints
read_wire_rc
set_routing_layers -signal $route_layers

global_placement -timing_driven -density $place_density

# Stitch the scan chains by location, before the first repair buffers them
set stitch [file join $block_dir scan.tcl]
if {[file exists $stitch]} { source $stitch }

estimate_parasitics -placement
hold_cells 0
repair_design
detailed_placement

# Hold the test pins by case analysis again, where the block let repair
# buffer their nets
if {[info commands after_design_repair] ne ""} { after_design_repair }
if {[info exists restore_case_analysis]} { read_constraints }

# Repair setup on the placed wires, where the block asks for it
if {$place_repair_timing} {
    estimate_parasitics -placement
    hook place_repair
    repair_timing -setup -setup_margin $place_setup_margin
    detailed_placement
}
check_placement -verbose -report_file_name $report_dir/placement.rpt

estimate_parasitics -placement
report_stage
save_stage
