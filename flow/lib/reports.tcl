# Stage reports

# Area of all cells but fillers, in um2
proc cell_area {} {
    set area 0.0
    foreach inst [[db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
        }
    }
    return $area
}

# Write timing, limits and area of the stage, and a summary for make and CI.
# Reports of another mode than the flow's take its name as a prefix. A
# session with several modes names the mode's slow and fast scenes.
proc report_stage {{mode ""} {scenes {ss ff}}} {
    lassign $scenes slow fast
    set dir $::report_dir
    set prefix [expr {$mode eq "" ? "" : "${mode}_"}]
    report_checks -path_delay max -scenes $slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $dir/${prefix}setup_ss.rpt
    report_checks -path_delay min -scenes $fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $dir/${prefix}hold_ff.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${prefix}limits.rpt
    check_setup -verbose > $dir/${prefix}check_setup.rpt
    report_cell_usage -verbose > $dir/${prefix}cells.rpt
    report_design_area > $dir/${prefix}area.rpt

    set block [db_block]
    set core [$block getCoreArea]
    set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
    set cell_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
            incr cells
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
    }
    set summary [open $dir/${prefix}summary.txt w]
    puts $summary "stage $::stage"
    if {$mode ne ""} { puts $summary "mode $mode" }
    puts $summary "cells $cells"
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "core_area_um2 %.1f" $core_area]
    puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
    puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
    puts $summary [format "setup_wns_ss_ps %.1f" [worst_slack -max -scene $slow]]
    puts $summary [format "setup_tns_ss_ps %.1f" [total_negative_slack -max -scene $slow]]
    puts $summary [format "hold_wns_ff_ps %.1f" [worst_slack -min -scene $fast]]
    close $summary
    puts "flow: [string map {\n {, }} [string trim [read [set file [open $dir/${prefix}summary.txt]]]]]"
    close $file
}
