# Lane tile views for the top

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "tile views: $name is not set" }
    return $::env($name)
}

set corner [setting VIEW_CORNER]
set views [setting VIEW_DIR]
file mkdir $views

# Read one corner only: a session with several corners gives every view
# the slow corner's clock to output
define_corners $corner
foreach lib [setting KIT_LIBS_[string toupper $corner]] { read_liberty -corner $corner $lib }
foreach lef [concat [setting KIT_TECH_LEF] [setting KIT_CELL_LEFS]] { read_lef $lef }
read_db [setting TILE_DB]

# Time the tile from its own constraints without the driving cell, which the
# timing model would otherwise count into every arc
source [file join [file dirname [file normalize [info script]]] .. lib idle_clock.tcl]
cut_idle_clock
read_sdc [setting VIEW_SDC]
source [file join [setting PLATFORM_DIR] setRC.tcl]
set spef [file join $views lane_tile_$corner.spef]
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
    # Take the routed tile's extracted wires
    read_spef $::env(TILE_SPEF)
    file copy -force $::env(TILE_SPEF) $spef
} else {
    estimate_parasitics -placement -spef_file $spef
}

write_timing_model -library_name lane_tile_$corner -cell_name lane_tile [file join $views lane_tile_$corner.lib]
puts "tile views: wrote lane_tile_$corner.lib and lane_tile_$corner.spef"

# Abstract and netlist once, with the slow corner, and where the tile's mean
# register clock arrival lies between its earliest and latest, which the
# top's tree balances against
if {$corner eq "ss"} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "inf" && $arrival ne "-inf" && abs($arrival) < 1e9} { lappend arrivals $arrival }
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set share [expr {($mean - $earliest) / ($latest - $earliest)}]
    set channel [open [file join $views lane_tile_clock.txt] w]
    puts $channel [format "share %.4f mean %.1f earliest %.1f latest %.1f registers %d" \
        $share $mean $earliest $latest [llength $arrivals]]
    close $channel
    puts [format "tile views: mean register clock arrival %.1f ps, %.2f of the way from %.1f to %.1f ps" \
        $mean $share $earliest $latest]
    write_abstract_lef -bloat_occupied_layers [file join $views lane_tile.lef]
    write_verilog [file join $views lane_tile.v]
    puts "tile views: wrote lane_tile.lef and lane_tile.v"
}
