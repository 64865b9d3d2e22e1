# Flat timing across the tile row

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat: $name is not set" }
    return $::env($name)
}

set out [setting FLAT_DIR]
file mkdir $out
set failures {}
proc fail {message} {
    puts "flat: FAIL $message"
    lappend ::failures $message
}

# Negative slack passes only where the pending list names it, under
# FLAT_KEY_setup_wns_ps or FLAT_KEY_hold_wns_ps, and a row whose figure is
# met must go
set pending_keys {}
set pending_file [open [expr {[info exists ::env(FLAT_PENDING)] ? $::env(FLAT_PENDING) : "tb/pending"}]]
foreach line [split [read $pending_file] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} { lappend pending_keys $key }
}
close $pending_file
proc judge {kind slack} {
    set key [setting FLAT_KEY]_${kind}_wns_ps
    if {$slack < 0 && $key ni $::pending_keys} {
        fail [format "%s worst slack %.1f ps, and %s is not in the pending list" $kind $slack $key]
    } elseif {$slack < 0} {
        puts [format "flat: OPEN %s worst slack %.1f ps, listed as %s" $kind $slack $key]
    } elseif {$key in $::pending_keys} {
        fail "$key is in the pending list, but the figure is met"
    }
}

# Read the cells at the slow corner, and at the fast one where its
# parasitics are given, the tile's netlist for all sixteen copies and the
# top's netlist
set corners ss
if {[info exists ::env(FLAT_TOP_SPEF_FF)] && $::env(FLAT_TOP_SPEF_FF) ne ""} { lappend corners ff }
define_corners {*}$corners
foreach corner $corners {
    foreach lib [setting KIT_LIBS_[string toupper $corner]] { read_liberty -corner $corner $lib }
}
read_verilog [setting FLAT_TILE_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design lamego_trig

# Time the top's functional constraints, with the specification's
# uncertainty and 5% derates. Once the top has its tree, port delays count
# from the mean arrival and the clocks are propagated through the top's tree
# and every tile's own.
set propagated [expr {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED)}]
if {$propagated} { set ::clock_tree_built 1 }
source [file join [file dirname [file normalize [info script]]] .. flow lib idle_clock.tcl]
cut_idle_clock
read_sdc [setting FLAT_SDC]
if {$propagated} { set_propagated_clock [all_clocks] }

# Annotate the top's nets and each tile copy's nets
set suffix {ss "" ff _FF}
foreach corner $corners {
    read_spef -corner $corner [setting FLAT_TOP_SPEF[dict get $suffix $corner]]
}
set tiles {}
foreach tile [get_cells -hierarchical -filter "ref_name == lane_tile"] {
    # The lane comes from the same strap query as the constraints use
    dict set tiles [tile_lane $tile] $tile
    foreach corner $corners {
        read_spef -corner $corner -path [get_full_name $tile] [setting FLAT_TILE_SPEF[dict get $suffix $corner]]
    }
}
if {[dict size $tiles] != 16} { error "flat: found [dict size $tiles] tiles" }
puts "flat: [llength [get_cells -hierarchical *]] instances, 16 tiles read as netlists"

set ideal {}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { lappend ideal [get_name $clock] }
}
if {[llength $ideal]} {
    puts "flat: clocks [join $ideal {, }] are ideal, since no clock tree is built yet; skew and insertion delay are not counted"
} else {
    puts "flat: clocks propagated through the top's tree and every tile's tree"
}

# Return the tile pins of a lane on a bus, from bit first to bit last
proc tile_pins {lane bus {first 0} {last 100000}} {
    set pins {}
    foreach pin [get_pins -of_objects [dict get $::tiles $lane]] {
        if {[regexp {^(\w+)\[(\d+)\]$} [get_property $pin name] -> name bit] && $name eq $bus && $bit >= $first && $bit <= $last} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} { error "flat: tile $lane has no pin $bus\[$first:$last\]" }
    return $pins
}

# Return the registers of a lane whose names match a pattern
proc tile_registers {lane pattern} {
    set prefix "[get_full_name [dict get $::tiles $lane]]/"
    set cells [lmap cell [get_cells -hierarchical $pattern] {
        expr {[string first $prefix [get_full_name $cell]] == 0 ? $cell : [continue]} }]
    if {![llength $cells]} { error "flat: tile $lane has no register $pattern" }
    return $cells
}

# Return the path with the least slack of those found
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# Report the setup slack overall, and judge it between registers. The top's
# port budgets count from the mean clock arrival of the top's own registers,
# as sign-off times them with the tiles as macros, while here the tiles'
# registers move that mean, so the top's own timing judges its ports.
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/setup.rpt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
puts [format "flat: setup worst slack %.1f ps, total negative slack %.1f ps" $setup_wns $setup_tns]
set registers [all_registers]
set internal [worst_path [find_timing_paths -path_delay max -from $registers -to $registers]]
if {$internal eq ""} {
    fail "no path between registers"
} else {
    puts [format "flat: setup worst slack between registers %.1f ps, from %s to %s" [get_property $internal slack] \
        [get_full_name [get_property $internal startpoint]] [get_full_name [get_property $internal endpoint]]]
    judge setup [get_property $internal slack]
}

# Report the worst paths that cross a tile boundary
set boundary {}
dict for {lane tile} $tiles {
    lappend boundary {*}[get_pins -of_objects $tile -filter "direction == output"]
}
report_checks -path_delay max -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $out/boundary.rpt
set crossing [worst_path [find_timing_paths -path_delay max -through $boundary]]
if {$crossing eq ""} {
    fail "no path crosses a tile boundary"
} else {
    puts [format "flat: worst path across a tile boundary %.1f ps, from %s to %s" [get_property $crossing slack] \
        [get_full_name [get_property $crossing startpoint]] [get_full_name [get_property $crossing endpoint]]]
}

# Report the named legs, each given by the tile pins it passes and, where it
# ends in lane 8, by the registers there. Wrap slot 0 of stages 1 and 8 and
# the crossing pair's wrap go from lane 15 (its own value leaves by the last
# slot of its hold port) to the lane 8 register, and from that register's
# hold port on to lane 0. The results of lane 0
# reach the lane 8 register in slot 7 and leave its hold port in slot 8 for
# the control region. The registers are named, since a static select that
# the straps hold can still leave a timed arc to the register beside them.
set value_bits 16
set result_bits [expr {[llength [tile_pins 15 result_out]] / 16}]
set wrap_held [tile_registers 8 *wrap.hold*]
set results_held [tile_registers 8 *results.hold*]
set legs [list \
    wrap1_lane15_to_lane8 [list -through [tile_pins 15 hold1_out 0 [expr {$value_bits - 1}]] \
        -through [tile_pins 8 wrap1_in] -to $wrap_held] \
    wrap1_lane8_to_lane0 [list -through [tile_pins 8 hold1_out] -through [tile_pins 0 wrap1_in]] \
    wrap8_lane15_to_lane8 [list -through [tile_pins 15 hold8_out [expr {7 * $value_bits}] [expr {8 * $value_bits - 1}]] \
        -through [tile_pins 8 wrap8_in] -to $wrap_held] \
    wrap8_lane8_to_lane0 [list -through [tile_pins 8 hold8_out] \
        -through [concat [tile_pins 0 wrap8_in 0 [expr {$value_bits - 1}]] \
            [tile_pins 0 wrap8_in [expr {8 * $value_bits}] [expr {9 * $value_bits - 1}]]]] \
    pair_lane15_to_lane8 [list -through [tile_pins 15 pair_hold_out] -through [tile_pins 8 pair_wrap_in] -to $wrap_held] \
    pair_lane8_to_lane0 [list -through [tile_pins 8 pair_hold_out] -through [tile_pins 0 pair_wrap_in]] \
    result_lane0_to_lane8 [list -through [tile_pins 0 result_out 0 [expr {$result_bits - 1}]] \
        -through [tile_pins 8 result_in [expr {7 * $result_bits}] [expr {8 * $result_bits - 1}]] -to $results_held] \
    result_lane8_to_control [list -from $results_held \
        -through [tile_pins 8 result_hold_out [expr {7 * $result_bits}] [expr {8 * $result_bits - 1}]] \
        -through [tile_pins 15 result_out]]]

set legs_report [open $out/legs.rpt w]
dict for {leg options} $legs {
    set path [worst_path [find_timing_paths -path_delay max {*}$options]]
    if {$path eq ""} {
        fail "leg $leg: no path found"
        continue
    }
    puts [format "flat: leg %s slack %.1f ps, from %s to %s" $leg [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $legs_report "Leg $leg"
    close $legs_report
    report_checks -path_delay max {*}$options -fields {slew capacitance fanout} -digits 1 >> $out/legs.rpt
    set legs_report [open $out/legs.rpt a]
}
close $legs_report

# Sort the worst setup path of every endpoint into the design's path classes
# and report each class's worst slack, with FLAT_CLASSES set
proc path_class {from to} {
    set tile_name {^tile\[(\d+)\]\.u_tile/(?:gen_source\[\d+\]\.)?(\w+)}
    set from_tile [regexp $tile_name $from -> from_lane from_unit]
    set to_tile [regexp $tile_name $to -> to_lane to_unit]
    if {$from eq "event_ready"} { return event_ready }
    if {[string match sample_data* $from]} { return sample_port }
    if {[string match event_* $to]} { return event_port }
    if {[string match reg_* $from] || [string match reg_* $to]} { return register_port }
    if {$from_tile && $to_tile} {
        if {$from_lane != $to_lane} {
            if {[string match *.results.* $to] || $to_unit eq "output_select"} { return results_across_tiles }
            if {$from_lane > $to_lane || [string match *.wrap.* $to]} { return wrap_legs }
            return lateral_across_tiles
        }
        if {$to_unit eq "recursion"} { return recursion_loop }
        if {$to_unit eq "interpolator"} { return interpolator }
        if {[regexp {^stage\d+$} $to_unit] || $to_unit eq "gain_stage"} { return lateral_within_tile }
        return tile_other
    }
    if {$from_tile} { return tile_to_control }
    if {$to_tile} { return control_to_tile }
    if {[string match u_control.u_fifo* $to]} { return control_fifo }
    return control
}

if {[info exists ::env(FLAT_CLASSES)] && $::env(FLAT_CLASSES) ne ""} {
    set classes [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $::env(FLAT_CLASSES) -endpoint_path_count 1] {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set class [path_class $from $to]
        dict lappend classes $class [list [get_property $path slack] $from $to]
    }
    set classes_report [open $out/classes.rpt w]
    dict for {class paths} $classes {
        set paths [lsort -real -index 0 $paths]
        lassign [lindex $paths 0] slack from to
        set line [format "flat: class %s worst slack %.1f ps over %d endpoints, from %s to %s" \
            $class $slack [llength $paths] $from $to]
        puts $line
        puts $classes_report $line
        foreach entry [lrange $paths 0 9] {
            puts $classes_report [format "    %.1f %s -> %s" {*}$entry]
        }
    }
    close $classes_report
}

# Report hold at the fast corner overall, across tile boundaries and on
# the named legs, where the fast corner is read
if {"ff" in $corners} {
    puts [format "flat: hold worst slack at FF %.1f ps" [worst_slack -min -scene ff]]
    set internal [worst_path [find_timing_paths -path_delay min -scenes ff -from $registers -to $registers]]
    if {$internal eq ""} {
        fail "no hold path between registers"
    } else {
        puts [format "flat: hold worst slack between registers at FF %.1f ps, from %s to %s" \
            [get_property $internal slack] [get_full_name [get_property $internal startpoint]] \
            [get_full_name [get_property $internal endpoint]]]
        judge hold [get_property $internal slack]
    }
    report_checks -path_delay min -scenes ff -through $boundary -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 > $out/boundary_hold.rpt
    set crossing [worst_path [find_timing_paths -path_delay min -scenes ff -through $boundary]]
    if {$crossing ne ""} {
        puts [format "flat: worst hold path across a tile boundary %.1f ps at FF, from %s to %s" \
            [get_property $crossing slack] [get_full_name [get_property $crossing startpoint]] \
            [get_full_name [get_property $crossing endpoint]]]
    }
    dict for {leg options} $legs {
        set path [worst_path [find_timing_paths -path_delay min -scenes ff {*}$options]]
        if {$path ne ""} { puts [format "flat: leg %s hold slack %.1f ps at FF" $leg [get_property $path slack]] }
    }
}

# Every report must hold its sections
foreach {file section} {setup.rpt Startpoint boundary.rpt Startpoint legs.rpt "Leg result_lane8_to_control"} {
    set text [read [set channel [open $out/$file]]]
    close $channel
    if {[string first $section $text] < 0} { fail "$file has no $section" }
}

if {[llength $failures]} {
    puts "flat: [llength $failures] failures"
    exit 1
}
puts "flat: passed"
