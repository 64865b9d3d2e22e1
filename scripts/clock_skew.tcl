# Clock insertion delay and skew across the tile row

proc setting {name {default -required}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "-required"} { error "skew: $name is not set" }
    return $default
}

set out [setting SKEW_DIR]
set corner [setting SKEW_CORNER]
file mkdir $out
set failures 0
proc fail {message} {
    puts "skew: FAIL $message"
    incr ::failures
}

# Read the keys of the pending list, which names the figures still missed
set pending_keys {}
set pending_file [open [setting SKEW_PENDING tb/pending]]
foreach line [split [read $pending_file] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} { lappend pending_keys $key }
}
close $pending_file

# Count a miss that the pending list names as open, and any other as a failure
set missed {}
proc miss {key message} {
    lappend ::missed $key
    if {$key in $::pending_keys} {
        puts "skew: OPEN $message, listed as $key"
    } else {
        fail "$message, and $key is not in the pending list"
    }
}

set max_insertion 650.0
set max_skew 120.0
set max_pin_spread 5.0
set max_port_offset 30.0

# Read one corner, the tile's netlist for all sixteen copies and the top's
# netlist with its clock tree
define_corners $corner
foreach lib [setting SKEW_LIBS] { read_liberty -corner $corner $lib }
read_verilog [setting FLAT_TILE_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design lamego_trig

# Time the built tree: port delays count from the mean arrival, and clocks
# are propagated through the top's tree and every tile's own
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow lib idle_clock.tcl]
cut_idle_clock
read_sdc [setting SKEW_SDC]
set_propagated_clock [all_clocks]
read_spef -corner $corner [setting FLAT_TOP_SPEF]
set tiles [get_cells -hierarchical -filter "ref_name == lane_tile"]
foreach tile $tiles {
    read_spef -corner $corner -path [get_full_name $tile] [setting FLAT_TILE_SPEF]
}
if {[llength $tiles] != 16} { error "skew: found [llength $tiles] tiles" }
puts "skew: corner $corner, [llength [get_cells -hierarchical *]] instances, 16 tiles read as netlists"

# Apply a test's edit, to see the check fail on it
if {[setting SKEW_EDIT ""] ne ""} { source [setting SKEW_EDIT] }

# Report the late arrival at every register clock pin of each clock. The
# late derate applies to every pin alike, so the spread of late arrivals is
# the skew, and the latest is the insertion delay.
proc late {pin} { get_property $pin arrival_max_rise }
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }
set report [open $out/arrivals.txt w]
foreach clock {clk reg_clk} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {![llength $pins]} {
        fail "no register on $clock"
        continue
    }
    set arrivals {}
    set latest ""
    set earliest ""
    set stopped 0
    foreach pin $pins {
        set arrival [late $pin]
        if {$arrival eq "inf" || $arrival eq "-inf" || abs($arrival) > 1e9} {
            incr stopped
            continue
        }
        lappend arrivals $arrival
        puts $report [format "%s %.1f %s" $clock $arrival [get_full_name $pin]]
        if {$latest eq "" || $arrival > [late $latest]} { set latest $pin }
        if {$earliest eq "" || $arrival < [late $earliest]} { set earliest $pin }
    }
    flush $report
    set inside [llength [lmap pin $pins { expr {[string match tile* [get_full_name $pin]] ? $pin : [continue]} }]]
    # Report the mean arrival of the row's registers and of the top's own,
    # from which flat timing and the top's own timing count the port budgets
    set own [lmap line [split [read [set channel [open $out/arrivals.txt r]]] \n] {
        expr {[lindex $line 0] eq $clock && ![string match tile* [lindex $line 2]] ? [lindex $line 1] : [continue]} }]
    close $channel
    if {[llength $arrivals] && [llength $own]} {
        puts [format "skew: %s, mean arrival %.1f ps over the row's registers, %.1f ps over the top's own" $clock \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]
    }
    puts [format "skew: %s, %d registers (%d in tiles), insertion %.1f ps at %s" \
        $clock [llength $pins] $inside [late $latest] [get_full_name $latest]]
    puts [format "skew: %s, skew %.1f ps, earliest %.1f ps at %s" \
        $clock [spread $arrivals] [late $earliest] [get_full_name $earliest]]
    if {$stopped} {
        puts "skew: $clock, $stopped registers behind clock gates that the straps hold off, not counted"
    }
    set data [get_pins -of_objects [get_cells -of_objects $latest] -filter "direction == input && is_clock == 0"]
    if {[llength $data]} {
        report_checks -path_delay max -to $data -format full_clock_expanded -fields {slew capacitance fanout} \
            -digits 1 > $out/latest_$clock.rpt
    }
    if {[late $latest] > $max_insertion} {
        fail [format "insertion delay of %s %.1f ps, over %.0f ps" $clock [late $latest] $max_insertion]
    }
    if {[spread $arrivals] > $max_skew} {
        fail [format "skew of %s %.1f ps, over %.0f ps" $clock [spread $arrivals] $max_skew]
    }
}
close $report

# Report the tile clock pins, each by the first cell inside the tile that
# the pin drives
set pin_arrivals {}
foreach tile $tiles {
    set prefix "[get_full_name $tile]/"
    set inner [lmap pin [get_pins -of_objects [get_nets ${prefix}clk] -filter "direction == input"] {
        expr {[string first $prefix [get_full_name $pin]] == 0 && ![get_property $pin is_hierarchical] ? $pin : [continue]} }]
    if {![llength $inner]} {
        fail "[get_full_name $tile] has no cell on its clock pin"
        continue
    }
    lappend pin_arrivals [tcl::mathfunc::max {*}[lmap pin $inner { late $pin }]]
}
if {[llength $pin_arrivals]} {
    puts [format "skew: tile clock pins from %.1f to %.1f ps, spread %.1f ps (plan %.0f ps)" \
        [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] [spread $pin_arrivals] $max_pin_spread]
    if {[spread $pin_arrivals] > $max_pin_spread} {
        miss [setting SKEW_KEY lamego_trig]_tile_pin_spread_${corner}_ps \
            [format "tile clock pins spread over %.1f ps" [spread $pin_arrivals]]
    }
}

# Report the port registers against their mean arrival: the sample capture
# registers in the tiles, by their name, since the fanout walk stops at the
# tile's pins, and the registers that launch or capture at the event and
# register ports
set port_cells [lmap cell [get_cells -hierarchical *captured*] {
    expr {[string match {tile\[*\].u_tile/captured\[*} [get_full_name $cell]] ? [get_full_name $cell] : [continue]} }]
if {[llength $port_cells] != 16 * 8} { fail "found [llength $port_cells] sample capture registers, not 128" }
set port_inputs [get_ports {event_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {event_valid event_trigger event_data[*] reg_ack reg_rdata[*]}]
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only] [get_fanin -to $port_outputs -startpoints_only]] {
    if {![get_property $pin is_port]} { lappend port_cells [get_full_name [get_cells -of_objects $pin]] }
}
foreach clock {clk reg_clk} {
    set pins [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        expr {[get_full_name [get_cells -of_objects $pin]] in $port_cells ? $pin : [continue]} }]
    if {![llength $pins]} continue
    set arrivals [lmap pin $pins { late $pin }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offset 0.0
    set furthest ""
    foreach pin $pins arrival $arrivals {
        if {abs($arrival - $mean) > $offset} {
            set offset [expr {abs($arrival - $mean)}]
            set furthest [get_full_name $pin]
        }
    }
    puts [format "skew: %s, %d port registers, mean %.1f ps, furthest %.1f ps from it at %s (plan %.0f ps)" \
        $clock [llength $pins] $mean $offset $furthest $max_port_offset]
    if {$offset > $max_port_offset} {
        miss [setting SKEW_KEY lamego_trig]_port_register_offset_${corner}_ps \
            [format "port register %s of %s is %.1f ps from the mean" $furthest $clock $offset]
    }
}

# A pending row of this check whose figure is met must go
foreach key $pending_keys {
    set own [list [setting SKEW_KEY lamego_trig]_port_register_offset_${corner}_ps [setting SKEW_KEY lamego_trig]_tile_pin_spread_${corner}_ps]
    if {$key in $own && $key ni $missed} {
        fail "$key is in the pending list, but the figure is met"
    }
}

if {$failures} {
    puts "skew: $failures failures"
    exit 1
}
puts "skew: passed"
