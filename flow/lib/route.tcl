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

# Fill the rows and connect the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/placement.rpt

# Save the routed database and the DEF that the extraction reads
save_stage

# Time on the extracted wires. Load them through a SPEF for each corner, since
# timing does not see them until then, and read the constraints again, so that
# the port budgets count from the mean clock arrival on those wires as they do
# at sign-off.
extract_wires $stage_dir/$block.spef
foreach corner {ss ff} {
    read_spef -corner $corner $stage_dir/$block.spef
}
read_constraints
set_propagated_clock [all_clocks]

report_stage
