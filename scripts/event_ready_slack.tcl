# Setup of the paths from event_ready

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "event_ready: $name is not set" }
    return $::env($name)
}

# Read the top at SS with the tile's slow view and its routed wires, and then
# its constraints on the built tree, so that the port budgets count from the
# mean clock arrival on those wires
define_corners ss
foreach lib [setting EVENT_LIBS] { read_liberty -corner ss $lib }
read_verilog [setting EVENT_NETLIST]
link_design lamego_trig
read_spef -corner ss [setting EVENT_SPEF]
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow lib idle_clock.tcl]
cut_idle_clock
read_sdc [setting EVENT_SDC]
set_propagated_clock [all_clocks]

# Report the worst path from the port, and the worst into the FIFO's fill level
proc worst {label paths} {
    if {![llength $paths]} {
        puts "event_ready: FAIL no path $label"
        exit 1
    }
    set path [lindex $paths 0]
    puts [format "event_ready: %s %+.1f ps at SS, to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
set port [get_ports event_ready]
worst "worst path" [find_timing_paths -from $port -path_delay max -group_path_count 1]
set level [get_cells -quiet u_control.u_fifo.level*]
if {![llength $level]} {
    puts "event_ready: FAIL no path into the FIFO level, which has no registers"
    exit 1
}
set level [get_pins -of_objects $level -filter "lib_pin_name == D"]
worst "into the FIFO level" [find_timing_paths -from $port -to $level -path_delay max -group_path_count 1]
