# Routing stage

source [file join [file dirname [info script]] common.tcl]

read_kit
open_stage clock
set ::clock_tree_built 1
read_constraints
read_wire_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers

global_route -congestion_report_file $report_dir/congestion.rpt

# Route on the tracks, with the violations left in a report
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64

# Fill the rows, then time on the extracted wires
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/placement.rpt
extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]

report_stage
save_stage
