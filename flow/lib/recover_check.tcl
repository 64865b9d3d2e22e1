# Power recovery check

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib routed.tcl]
source [file join $block_dir recover.tcl]

# Time the saved stage in a session of its own. Read a second time in one
# session, the port budgets of each mode count from a reference register
# chosen over the other mode's scenes too, and the slack differs from a
# first read by up to 20 ps.
read_kit
open_stage recover
set ::clock_tree_built 1
read_wire_rc
set stage_tag recover
set recover_reports [file join $build_dir recover reports]
define_modes
read_wires [file join $build_dir recover $block.spef]
read_modes
puts "recover: after the stage, [slack_line]"

# Read the figures before the stage and its changes
foreach name {before.txt changes.tsv} {
    if {![file exists $recover_reports/$name]} {
        puts "recover: FAIL no $recover_reports/$name"
        exit 1
    }
}
set before [dict create]
set file [open $recover_reports/before.txt]
foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 2} {
        puts "recover: FAIL cannot read '$line' in $recover_reports/before.txt"
        exit 1
    }
    dict set before {*}$line
}
close $file
set changes {}
set file [open $recover_reports/changes.tsv]
foreach line [split [read $file] \n] {
    if {$line ne ""} { lappend changes [split $line \t] }
}
close $file

# Apply a test's edit
if {[setting RECOVER_EDIT ""] ne ""} {
    puts "recover: applying [setting RECOVER_EDIT]"
    source [setting RECOVER_EDIT]
}

set failures {}

# Every changed cell keeps the setup that it was asked to keep through its
# pins, to the 0.1 ps of the reports: the stage's own, or more on the paths
# to the ECO endpoints
set keeps [dict create]
foreach change $changes {
    lassign $change name kind how old new keep
    dict set keeps $name [expr {max($keep, $recover_keep_ps)}]
}
set short {}
set spare 1e30
dict for {name keep} $keeps {
    if {![llength [get_cells -quiet $name]]} {
        lappend failures "changes $name is no cell of the layout"
        continue
    }
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        set spare [expr {min($spare, $slack - $keep)}]
        if {[format %.1f $slack] < [format %.1f $keep]} { lappend short $name }
    }
}
set short [lsort -unique $short]
if {[llength $short]} {
    lappend failures [format "keep %d changed cells under the setup asked of them (%.1f ps or more), %.1f ps short: %s" \
        [llength $short] $recover_keep_ps [expr {-$spare}] [join [lrange $short 0 4] {, }]]
} elseif {[dict size $keeps]} {
    puts [format "recover: %d changed cells keep the setup asked of them (%.1f ps or more) with %.1f ps to spare" \
        [dict size $keeps] $recover_keep_ps $spare]
}

# The block keeps its setup where that was under the kept slack, and its
# hold where that was under the ECO's margin, at both corners of both modes.
# Hold may move by a few hundredths of a ps through the load of the swapped
# cells on the clock tree, which no path through them shows, and the ECO
# repairs hold under its margin after this stage.
set recover_hold_tolerance 0.05
dict for {mode scenes} $mode_scenes {
    foreach scene $scenes corner {ss ff} {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        set setup_floor [expr {min([dict get $before ${mode}_setup_$corner], $recover_keep_ps)}]
        set hold_floor [expr {min([dict get $before ${mode}_hold_$corner], $eco_hold_margin)}]
        if {[format %.1f $setup] < [format %.1f $setup_floor]} {
            lappend failures [format "setup %s %s %.1f ps, under %.1f ps" $mode $corner $setup $setup_floor]
        }
        if {$hold < $hold_floor - $recover_hold_tolerance} {
            lappend failures [format "hold %s %s %.1f ps, under %.1f ps" $mode $corner $hold $hold_floor]
        }
    }
}

# No new slew, capacitance or fanout violation
set limits [join [concat {*}[lmap mode [dict keys $mode_scenes] {
    set_mode $mode
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}]] ,]
if {$limits ne [dict get $before limits]} {
    lappend failures "limits violations by mode (slew, capacitance, fanout) $limits, against [dict get $before limits] before"
}

# Report each mode at both corners
dict for {mode scenes} $mode_scenes {
    set_mode $mode
    set prefix [expr {$mode eq "func" ? "" : $mode}]
    report_stage $prefix $scenes
}

# Add what the stage did, and the figures before it, to the summary
set counts [dict create swap_flop 0 swap_port 0 swap_logic 0 size 0]
foreach change $changes {
    lassign $change name kind how
    dict incr counts [expr {$how eq "swap" ? "swap_$kind" : "size"}]
}
set slvt 0
set cells 0
foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set summary [open $report_dir/summary.txt a]
puts $summary [format "recover_keep_ps %.1f" $recover_keep_ps]
puts $summary "recover_swapped_registers [dict get $counts swap_flop]"
puts $summary "recover_swapped_port_buffers [dict get $counts swap_port]"
puts $summary "recover_swapped_logic [dict get $counts swap_logic]"
puts $summary "recover_downsized [dict get $counts size]"
puts $summary "slvt_cells_before [dict get $before slvt_cells]"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_pct_before %.1f" [expr {100.0 * [dict get $before slvt_cells] / $cells}]]
dict for {mode scenes} $mode_scenes {
    set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
    foreach scene $scenes corner {ss ff} {
        puts $summary [format "${prefix}setup_wns_%s_ps_before %.1f" $corner [dict get $before ${mode}_setup_$corner]]
        puts $summary [format "${prefix}hold_wns_%s_ps_before %.1f" $corner [dict get $before ${mode}_hold_$corner]]
        puts $summary [format "${prefix}setup_wns_%s_ps_after %.1f" $corner [worst_slack -max -scene $scene]]
        puts $summary [format "${prefix}hold_wns_%s_ps_after %.1f" $corner [worst_slack -min -scene $scene]]
    }
}
close $summary
puts "recover: [string map {\n {, }} [string trim [read [set file [open $report_dir/summary.txt]]]]]"
close $file

if {[llength $failures]} {
    foreach failure $failures { puts "recover: FAIL $failure" }
    exit 1
}
puts "recover: passed"
