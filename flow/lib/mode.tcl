# Timing of another mode

source [file join [file dirname [info script]] common.tcl]

read_kit
open_stage $stage
set mode [setting MODE]
set tree_built [expr {$stage ni {floorplan place}}]
set ::clock_tree_built $tree_built
if {$tree_built} { cut_idle_clock }
read_sdc [setting MODE_SDC]
if {$tree_built} { set_propagated_clock [all_clocks] }
read_wire_rc
if {$stage eq "route"} {
    extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
} else {
    estimate_parasitics -placement
}
report_stage $mode
