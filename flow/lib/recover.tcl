# Power recovery stage

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_lib routed.tcl]
source [file join $block_dir recover.tcl]

read_kit
open_stage route
set ::clock_tree_built 1
read_wire_rc
set_routing_layers -signal $route_layers
set design [db_block]
set stage_tag recover

# Time the routed wires in both modes, as the ECO stage does
define_modes
read_wires [file join $build_dir route $block.spef]
read_modes
puts "recover: before, [slack_line]"
keep_clock_network
record_layout

# Record the figures before any change: the worst slack of each scene, the
# SLVT share, and the cells over a slew, capacitance or fanout limit
proc limit_violations {} {
    lmap mode [dict keys $::mode_scenes] {
        set_mode $mode
        list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
    }
}
proc slvt_cells {} {
    set count 0
    foreach inst [[db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER" && [string match *_SL [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
set limits_before [limit_violations]
set before [open $report_dir/before.txt w]
dict for {mode scenes} $mode_scenes {
    foreach scene $scenes corner {ss ff} {
        puts $before [format "%s_setup_%s %.3f" $mode $corner [worst_slack -max -scene $scene]]
        puts $before [format "%s_hold_%s %.3f" $mode $corner [worst_slack -min -scene $scene]]
    }
}
puts $before "slvt_cells [slvt_cells]"
puts $before "limits [join [join $limits_before] ,]"
close $before

# Keep the clock network, spares, tie cells, dont_touch cells and the cells
# that are no logic as they are
proc kept_reason {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return "[$master getType]" }
    if {[dict exists $::clock_before cell [$inst getName]]} { return clock }
    if {[is_spare $inst]} { return spare }
    if {[string match TIE* [$master getName]] || [string match ICG* [$master getName]]} { return tie_or_gate }
    if {[$inst isDoNotTouch]} { return dont_touch }
    return ""
}

# Keep every path to and from the ports that the block names, with the
# registers at their ends, in the functional mode
set port_cells [dict create]
if {[info exists recover_port_paths]} {
    set_mode func
    set clock_ports [join [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
    foreach port [get_ports $recover_port_paths] {
        if {[get_full_name $port] in $clock_ports} continue
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -only_cells -trace_arcs enabled]
        } else {
            set cells [get_fanin -to $port -only_cells -trace_arcs enabled]
        }
        foreach cell $cells {
            set name [get_full_name $cell]
            if {$name ne ""} { dict set port_cells $name 1 }
        }
    }
    puts "recover: [dict size $port_cells] cells on the paths to and from [llength $recover_port_paths] port patterns kept"
}

# Cells on the paths to the block's ECO endpoints keep the setup reserve
# there, which the clock tree stage and the hold ECO swap to SLVT for
set reserve_cells [dict create]
if {[info exists eco_reserve_cells]} {
    set_mode func
    set ends [get_pins -of_objects [get_cells $eco_reserve_cells] -filter "direction == input && lib_pin_name == D"]
    foreach cell [get_fanin -to $ends -only_cells -trace_arcs enabled] {
        set name [get_full_name $cell]
        if {$name ne ""} { dict set reserve_cells $name 1 }
    }
    puts "recover: [dict size $reserve_cells] cells on the paths to [llength $ends] ECO endpoints keep $eco_reserve_ps ps"
}
proc keep_for {name} {
    if {[dict exists $::reserve_cells $name]} { return [expr {max($::recover_keep_ps, $::eco_reserve_ps)}] }
    return $::recover_keep_ps
}

# Sort a cell by the kinds that the summary counts: registers, port buffers
# (a pin on a port's net) and other logic
proc cell_kind {name} {
    set cell [get_cells $name]
    if {[get_property $cell is_sequential]} { return flop }
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_ports -quiet -of_objects $net]]} { return port }
    }
    return logic
}

# Worst setup or hold slack through the pins of cells. A pin's slack is
# the worst of every scene of both modes.
proc pin_slack {names side} {
    set worst 1e30
    foreach name $names {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set slack [get_property $pin slack_$side]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
proc setup_slack {names} { pin_slack $names max }
proc hold_slack {names} { pin_slack $names min }

# Cells that drive the inputs of a cell, whose load a change alters
proc drivers {name} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_full_name [get_cells -of_objects $driver]]
            if {$cell ne $name} { lappend found $cell }
        }
    }
    lsort -unique $found
}

# The other registers on a register's clock net, whose arrival its clock
# pin's load moves
proc clock_siblings {name} {
    set found {}
    foreach clock_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
            set cell [get_full_name [get_cells -of_objects $load]]
            if {$cell ne $name} { lappend found $cell }
        }
    }
    lsort -unique $found
}

# Change a cell's master and keep the change only where every path through
# the cell keeps the setup asked of it, the cells that drive it keep their
# setup or that much, and hold through the cell and its drivers stays where
# it was or above the ECO's hold margin. A smaller load can speed a driver
# up, and a smaller cell with a light load can be faster than the larger one.
proc try_master {name master} {
    set cell [get_cells $name]
    set old [get_property $cell ref_name]
    set keep [keep_for $name]
    set near [concat [list $name] [drivers $name]]
    if {[get_property $cell is_sequential]} { lappend near {*}[clock_siblings $name] }
    set setup_floor [expr {min($keep, [setup_slack [lrange $near 1 end]])}]
    set hold_floor [expr {min($::eco_hold_margin, [hold_slack $near])}]
    if {![replace_cell $cell $master]} { return 0 }
    if {[setup_slack [list $name]] >= $keep && [setup_slack [lrange $near 1 end]] >= $setup_floor
            && [hold_slack $near] >= $hold_floor} {
        return 1
    }
    replace_cell $cell $old
    return 0
}

# Candidates: every cell that is not kept. Registers come first, since a
# register saves several times the power of a gate and competes with the
# gates of its paths for the same setup, then port buffers, then the rest,
# each with the most setup room first.
set rank {flop 0 port 1 logic 2}
set candidates {}
set kept_count [dict create]
foreach inst [$design getInsts] {
    set name [$inst getName]
    set reason [kept_reason $inst]
    if {$reason eq "" && [dict exists $port_cells $name]} { set reason port_path }
    if {$reason eq "" && [info exists recover_registers] && !$recover_registers && [[$inst getMaster] isSequential]} {
        set reason register
    }
    if {$reason ne ""} {
        dict incr kept_count $reason
        continue
    }
    lappend candidates [list $name [dict get $rank [cell_kind $name]] [setup_slack [list $name]]]
}
set candidates [lsort -integer -index 1 [lsort -real -decreasing -index 2 $candidates]]
set candidates [lmap entry $candidates { lindex $entry 0 }]
puts "recover: [llength $candidates] cells may change, kept [join [lmap {reason count} $kept_count { string cat "$count $reason" }] {, }]"

# Swap SLVT cells to their LVT twins, which have the same footprint and
# pins, so their wires stay
set swapped [dict create flop 0 port 0 logic 0]
set changes {}
foreach name $candidates {
    set master [get_property [get_cells $name] ref_name]
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {[setup_slack [list $name]] < [keep_for $name]} continue
    set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    if {![llength [get_lib_cells -quiet */$twin]]} continue
    if {[try_master $name $twin]} {
        set kind [cell_kind $name]
        dict incr swapped $kind
        lappend changes [list $name $kind swap $master $twin [keep_for $name]]
    }
}
puts "recover: swapped to LVT [dict get $swapped flop] registers, [dict get $swapped port] port buffers, [dict get $swapped logic] other cells, [slack_line]"

# Downsize logic cells, where the block asks for it, to the next smaller
# cell of the same function and Vt that repair may use. The kit has no such
# cell of the same footprint, so the smaller cell stays at the same origin
# inside the old one's place and its nets are routed again. Port buffers keep
# their size, since the neighbour's budgets assume their drive.
proc smaller_cells {master} {
    set libcell [lindex [get_lib_cells */$master] 0]
    set flavour [lindex [split $master _] end]
    set width [[[ord::get_db] findMaster $master] getWidth]
    set found {}
    foreach other [sta::find_equiv_cells $libcell] {
        set name [get_name $other]
        if {$name eq $master || [lindex [split $name _] end] ne $flavour || [get_property $other dont_use]} continue
        set db_master [[ord::get_db] findMaster $name]
        if {$db_master eq "NULL" || [$db_master getWidth] > $width} continue
        if {[get_property $other area] >= [get_property $libcell area]} continue
        lappend found [list $name [get_property $other area]]
    }
    lmap entry [lsort -real -decreasing -index 1 $found] { lindex $entry 0 }
}

set downsized 0
if {$recover_downsize} {
    remove_fillers
    global_route -start_incremental
    foreach name $candidates {
        set cell [get_cells $name]
        if {[get_property $cell is_sequential] || [cell_kind $name] eq "port"} continue
        if {[setup_slack [list $name]] < [keep_for $name]} continue
        set master [get_property $cell ref_name]
        foreach smaller [smaller_cells $master] {
            if {[try_master $name $smaller]} {
                lappend changes [list $name [cell_kind $name] size $master $smaller [keep_for $name]]
                incr downsized
                break
            }
        }
    }
    puts "recover: $downsized cells downsized, [slack_line]"
}

# Take back, a few rounds at most, the changes on the worst paths through
# each changed cell that has fallen under the setup asked of it. A later
# swap on another branch of its paths checks only its own keep: at 1.5 GHz
# two inverters of the register file's read data ended 45 ps under their
# 120 ps through cells that kept 17 ps.
proc short_cells {} {
    set short {}
    foreach change $::changes {
        lassign $change name kind how old new keep
        if {[setup_slack [list $name]] < $keep - 0.05} { lappend short [list $name $keep] }
    }
    return $short
}
for {set round 0} {$round < 3 && [llength [set short [short_cells]]]} {incr round} {
    set near [dict create]
    foreach entry $short {
        lassign $entry name keep
        set through [get_pins -of_objects [get_cells $name]]
        dict for {mode scenes} $mode_scenes {
            set_mode $mode
            foreach scene $scenes {
                foreach path [find_timing_paths -through $through -path_delay max -scene $scene -slack_max $keep -group_path_count 50] {
                    foreach point [get_property $path points] {
                        set pin [get_property $point pin]
                        if {![get_property $pin is_port]} { dict set near [get_full_name [get_cells -of_objects $pin]] 1 }
                    }
                }
            }
        }
    }
    set kept {}
    set taken 0
    foreach change [lreverse $changes] {
        lassign $change name kind how old
        if {[dict exists $near $name]} {
            replace_cell [get_cells $name] $old
            incr taken
        } else {
            lappend kept $change
        }
    }
    set changes [lreverse $kept]
    puts "recover: took back $taken changes on the paths of [llength $short] cells under their kept setup, [slack_line]"
    if {!$taken} break
}

# Take back the changes on the nets that a slew, capacitance or fanout limit
# now fails on, a few rounds at most
proc limit_nets {} {
    set nets {}
    dict for {mode scenes} $::mode_scenes {
        set_mode $mode
        with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
        foreach line [split $text \n] {
            if {![string match *VIOLATED* $line]} continue
            set name [lindex $line 0]
            set pin [get_pins -quiet $name]
            if {![llength $pin]} { set pin [get_ports -quiet $name] }
            if {![llength $pin]} { error "recover: cannot find $name of the limit report" }
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
    lsort -unique $nets
}
for {set round 0} {$round < 3 && [limit_violations] ne $limits_before} {incr round} {
    set near [dict create]
    foreach net [limit_nets] {
        foreach pin [get_pins -of_objects [get_nets $net]] { dict set near [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    set kept {}
    set taken 0
    foreach change [lreverse $changes] {
        lassign $change name kind how old
        if {[dict exists $near $name]} {
            replace_cell [get_cells $name] $old
            dict unset near $name
            incr taken
        } else {
            lappend kept $change
        }
    }
    set changes [lreverse $kept]
    puts "recover: took back $taken changes on nets over a slew, capacitance or fanout limit"
}
if {[limit_violations] ne $limits_before} {
    puts "recover: FAIL limits violations by mode (slew, capacitance, fanout) [limit_violations], against $limits_before before"
    exit 1
}

# Take back the changes in the fan-in of paths that now end under the
# block's floors, and on the clock nets of their registers, a few rounds at
# most. Hold has the check's tolerance of 0.05 ps. A register swapped to
# another Vt loads its clock net differently and moves the mean register
# arrival, from which the port budgets count, so a hold path from an input
# port can drop under its floor with no change on it: the top's shift-mode
# hold from scan_in fell 0.5 ps so. Such a miss takes back every register
# swap.
proc floor_ends {} {
    set ends {}
    set ::port_hold_miss 0
    dict for {mode scenes} $::mode_scenes {
        set_mode $mode
        foreach scene $scenes corner {ss ff} {
            set setup_floor [expr {min([dict get $::before_figures ${mode}_setup_$corner], $::recover_keep_ps)}]
            set hold_floor [expr {min([dict get $::before_figures ${mode}_hold_$corner], $::eco_hold_margin) - 0.05}]
            foreach {side floor} [list max $setup_floor min $hold_floor] {
                set worst [worst_slack -$side -scene $scene]
                if {$side eq "max" && [format %.1f $worst] >= [format %.1f $floor]} continue
                if {$side eq "min" && $worst >= $floor} continue
                foreach path [find_timing_paths -path_delay $side -scene $scene -slack_max $floor -group_path_count 200 -endpoint_path_count 1] {
                    lappend ends [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
                    if {$side eq "min" && [get_property [get_property $path startpoint] is_port]} { set ::port_hold_miss 1 }
                }
            }
        }
    }
    lsort -unique $ends
}
set before_figures [dict create]
foreach line [split [string trim [read [set file [open $report_dir/before.txt]]]] \n] {
    dict set before_figures [lindex $line 0] [lindex $line 1]
}
close $file
for {set round 0} {$round < 3 && [llength [set ends [floor_ends]]]} {incr round} {
    set near [dict create]
    foreach end $ends {
        set pin [get_pins -quiet $end]
        if {![llength $pin]} { set pin [get_ports $end] }
        set cell [get_cells -quiet -of_objects $pin]
        foreach driver [get_fanin -to $pin -only_cells -trace_arcs all] { dict set near [get_full_name $driver] 1 }
        if {[llength $cell] && [get_property $cell is_sequential]} {
            dict set near [get_full_name $cell] 1
            foreach sibling [clock_siblings [get_full_name $cell]] { dict set near $sibling 1 }
        }
    }
    set kept {}
    set taken 0
    foreach change [lreverse $changes] {
        lassign $change name kind how old
        if {[dict exists $near $name] || ($::port_hold_miss && $kind eq "flop")} {
            replace_cell [get_cells $name] $old
            incr taken
        } else {
            lappend kept $change
        }
    }
    set changes [lreverse $kept]
    puts "recover: took back $taken changes near [llength $ends] endpoints under the block's floors[expr {$::port_hold_miss ? ", register swaps for a port's hold" : ""}], [slack_line]"
    if {!$taken} break
}

# Write the changes for the check and the summary
set file [open $report_dir/changes.tsv w]
foreach change $changes { puts $file [join $change \t] }
close $file

# Legalize and route the downsized cells; the swapped ones keep their wires
set changed [changed_cells]
puts "recover: [dict size $changed] cells resized, $vt_swapped swapped to another Vt in place"
if {$recover_downsize} {
    route_changes $changed
} elseif {[dict size $changed]} {
    puts "recover: FAIL placement [dict size $changed] cells changed their footprint with downsizing off"
    exit 1
} else {
    check_clock_tree "after the swaps"
}

save_stage
extract_wires $stage_dir/$block.spef
