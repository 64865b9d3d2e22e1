# Synthesis script

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "-required"} { error "synthesis: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP -required]
set netlist [setting SYNTH_NETLIST -required]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting SYNTH_THREADS 4]

# Read cells, then hard macros, whose units follow the cells
foreach lib [setting SYNTH_LIBS -required] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }

set_dont_use [setting SYNTH_DONT_USE]

# Drive nets that join two ports, such as plain feedthroughs, with this buffer
if {[setting SYNTH_PORT_BUFFER] ne ""} { set_port_buffer [setting SYNTH_PORT_BUFFER] }

# Keep every register of the RTL under its own name and polarity, so that
# the sign-off rtl check and the equivalence proof can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the synchronous resets, so that they are told from data
if {[setting SYNTH_RESETS] ne ""} { set_reset_inputs [setting SYNTH_RESETS] }

if {[setting SYNTH_FIGURES] ne ""} {
    set_layout_estimate -figures [setting SYNTH_FIGURES]
}

# Keep these modules apart, so that no logic outside is merged into them
if {[setting SYNTH_KEEP_MODULES] ne ""} {
    set_keep_hierarchy -in_place {*}[setting SYNTH_KEEP_MODULES]
}

# Read the RTL, with hard macros as black boxes timed by their Liberty
foreach box [setting SYNTH_BLACKBOXES] { read_rtl -blackbox $box }
read_rtl -top $top -ignore_assertions {*}[setting SYNTH_FILES -required]
link_design $top

foreach dir [setting SYNTH_SDC_DIRS] { lappend sdc_dirs -read_dir $dir }
read_sdc {*}[expr {[info exists sdc_dirs] ? $sdc_dirs : ""}] [setting SYNTH_SDC -required]

# Keep instantiated cells of these kinds, also where their enable is constant
foreach pattern [setting SYNTH_KEEP_CELLS] {
    set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
    if {[llength $cells]} { set_dont_touch $cells }
}

synthesize -effort [setting SYNTH_EFFORT medium]
write_netlist -flat $netlist

report_cell_usage > $reports/cells.rpt
report_estimate > $reports/estimate.rpt
report_checks -path_count 20 > $reports/paths.rpt
report_worst_slack -max > $reports/slack.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/limits.rpt

# Summarize cells, flavours and slack for the build log
set cells [get_cells -hierarchical *]
set area 0.0
foreach cell $cells { set area [expr {$area + [get_property $cell area]}] }
set registers [llength [all_registers]]
set slvt [llength [get_cells -quiet -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]]
set summary [open $reports/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "registers $registers"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_pct %.1f" [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 0}]]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
close $summary
