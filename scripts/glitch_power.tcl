# Power of the tile replay at the typical corner

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "glitch: $name is not set" }
    return $::env($name)
}
proc fail {message} {
    puts "glitch: FAIL $message"
    exit 1
}

# Read the typical corner, the routed tile and its wires
set run [setting GLITCH_RUN]
set activity [setting GLITCH_ACTIVITY]
foreach file [list [setting GLITCH_NETLIST] [setting GLITCH_SPEF] [setting GLITCH_SDC] $activity] {
    if {![file exists $file]} { fail "$run: missing input $file" }
}
define_corners tt
foreach lib [setting GLITCH_LIBS] { read_liberty $lib }
read_verilog [setting GLITCH_NETLIST]
link_design lane_tile
set ::clock_tree_built 1
read_spef [setting GLITCH_SPEF]
create_clock -name clk -period [setting PERIOD_PS] [get_ports clk]
set_propagated_clock [all_clocks]
read_sdc [setting GLITCH_SDC]
set_propagated_clock [all_clocks]

# Read the replay's activity and insist on 95% of the pins
if {[catch {read_saif -scope glitch_tb/dut $activity} message]} { fail "$run: $message" }
sta::with_output_to_variable annotation { report_activity_annotation }
set counts {}
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} { dict set counts $source $count }
}
set total_pins [tcl::mathop::+ {*}[dict values $counts]]
set read_pins [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
set annotated [expr {$total_pins ? 100.0 * $read_pins / $total_pins : 0.0}]
puts [format "glitch: %s, activity of %d of %d pins read (%.1f%%)" $run $read_pins $total_pins $annotated]
if {$annotated < 95.0} { fail [format "%s: only %.1f%% of the pins have activity from %s" $run $annotated $activity] }

# Report the groups and write every instance's power in W
set out [setting GLITCH_OUT]
report_power -digits 5 > $out.rpt
set corner [sta::cmd_corner]
set channel [open $out.tsv w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach instance [sta::network_leaf_instances] {
    puts $channel [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] \
        {*}[sta::instance_power $instance $corner]] \t]
    incr count
}
close $channel
puts "glitch: $run, $count instances in [file tail $out].tsv"
