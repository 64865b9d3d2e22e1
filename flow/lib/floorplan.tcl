# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

read_kit
open_netlist [file join $build_dir synth $block.v]
read_constraints
read_wire_rc

# Swap flops for scan flops first, so that the outline counts their area
if {![info exists scan_unscanned]} { set scan_unscanned {} }
swap_scan_flops $scan_enable_port $scan_unscanned

source [file join $block_dir floorplan.tcl]

# Check the grid before any cell is placed
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

report_stage
save_stage
