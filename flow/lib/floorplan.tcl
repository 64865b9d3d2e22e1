# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

read_kit
open_netlist [file join $build_dir synth $block.v]
read_constraints

# Swap flops for scan flops first, so that the outline counts their area
swap_scan_flops $scan_enable_port

source [file join $block_dir floorplan.tcl]

# Check the grid before any cell is placed
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

report_stage
save_stage
