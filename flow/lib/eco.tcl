# Hold ECO stage

source [file join [file dirname [info script]] common.tcl]

read_kit
open_stage route
set ::clock_tree_built 1
read_wire_rc
set_routing_layers -signal $route_layers
set design [db_block]

# Time both modes in one session, so that a single repair sees hold and
# setup of both. The first set_mode renames the default mode, which keeps
# the corners' scenes, and the shift mode gets a scene of its own at each
# corner.
set mode_sdcs [dict create func [file join $build_dir synth $block.sdc] shift [setting SHIFT_SDC]]
set mode_scenes {func {ss ff} shift {shift_ss shift_ff}}
set_mode func
set_mode shift
foreach corner {ss ff} {
    set upper [string toupper $corner]
    define_scene shift_$corner -mode shift -liberty [concat [setting KIT_LIBS_$upper] [setting MACRO_LIBS_$upper ""]]
}

# Read the wires into every scene ahead of the constraints, so that the port
# budgets count from the mean clock arrival on those wires
proc read_wires {spef} {
    dict for {mode scenes} $::mode_scenes {
        foreach scene $scenes { read_spef -corner $scene $spef }
    }
}

proc read_modes {} {
    dict for {mode sdc} $::mode_sdcs {
        set_mode $mode
        cut_idle_clock
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
}

proc slack_line {} {
    set figures {}
    dict for {mode scenes} $::mode_scenes {
        foreach scene $scenes corner {ss ff} {
            lappend figures [format "%s %s hold %.1f setup %.1f" $mode $corner \
                [worst_slack -min -scene $scene] [worst_slack -max -scene $scene]]
        }
    }
    join $figures ", "
}

# Time the routed wires
read_wires [file join $build_dir route $block.spef]
read_modes
puts "eco: before, [slack_line]"

# Clock network state
proc net_pins {net} {
    set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    lappend pins {*}[lmap term [$net getBTerms] { $term getName }]
    lsort $pins
}

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list [$via getName] {*}[$shape getViaXY]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
        [lmap term [$inst getITerms] { expr {[$term getNet] eq "NULL" ? "-" : [[$term getNet] getName]} }]
}

proc clock_state {nets} {
    set state [dict create net {} cell {}]
    dict for {name net} $nets {
        dict set state net $name [list [net_pins $net] [wire_shapes $net]]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set inst [$term getInst]
                dict set state cell [$inst getName] [cell_state $inst]
            }
        }
    }
    return $state
}

proc check_clock_tree {when} {
    set after [clock_state $::clock_nets]
    set changed {}
    foreach kind {net cell} {
        dict for {name state} [dict get $::clock_before $kind] {
            if {![dict exists $after $kind $name] || [dict get $after $kind $name] ne $state} {
                lappend changed "$kind $name"
            }
        }
    }
    if {[llength $changed]} {
        puts "eco: FAIL clock [llength $changed] clock nets or cells changed $when: [join [lrange $changed 0 4] {, }]"
        exit 1
    }
    puts "eco: clock nets and cells unchanged $when"
}

# Record the clock network of both modes
set clock_nets [dict create]
foreach net [$design getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] $net }
}
dict for {mode sdc} $mode_sdcs {
    set_mode $mode
    foreach net [sta::find_all_clk_nets] {
        set name [get_full_name $net]
        dict set clock_nets $name [$design findNet $name]
    }
}
set clock_before [clock_state $clock_nets]
set clock_net_count [dict size [dict get $clock_before net]]
set clock_cell_count [dict size [dict get $clock_before cell]]
if {!$clock_net_count || !$clock_cell_count} {
    puts "eco: FAIL clock found $clock_net_count clock nets and $clock_cell_count clock cells"
    exit 1
}
puts "eco: $clock_net_count clock nets and $clock_cell_count clock cells kept"

# Keep repair off the clock network
dict for {name net} $clock_nets { set_dont_touch [get_nets $name] }
foreach name [dict keys [dict get $clock_before cell]] { set_dont_touch [get_cells $name] }

# Record cells and net pins
set cells_before [dict create]
foreach inst [$design getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$design getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set nets_before [$net getName] [net_pins $net] }
}

# Repair the setup that routing left under the target in either mode by
# swapping cells for others of the same footprint, such as a twin of another
# Vt or a buffer for a delay cell. Sizing and buffering moved cells on the
# top and made the router redo wires of the clock tree.
remove_fillers
global_route -start_incremental
hold_cells 0
repair_timing -setup -setup_margin $eco_setup_target -sequence {vt_swap} -match_cell_footprint -skip_placing_again
puts "eco: after setup repair, [slack_line]"

# Where the setup repair leaves paths short of the target, swap their
# remaining LVT cells, registers and hold delay cells among them, to SLVT in
# place, which keeps the placement and the routed wires
if {[info exists eco_swap_rounds]} {
    set_mode func
    set swapped [swap_to_slvt $eco_setup_target $eco_swap_rounds {} 0]
    puts "eco: $swapped cells swapped to SLVT on paths under $eco_setup_target ps, [slack_line]"
}

# Keep the block's setup reserve at its ECO endpoints on the routed wires,
# by swaps to SLVT in place
if {[info exists eco_reserve_cells]} {
    set_mode func
    set ends [get_pins -of_objects [get_cells $eco_reserve_cells] -filter "direction == input && lib_pin_name == D"]
    set swapped [swap_to_slvt $eco_reserve_ps 3 $ends 0]
    set worst [lindex [lsort -real [lmap pin $ends { get_property $pin slack_max }]] 0]
    puts [format "eco: %d cells swapped to SLVT, %d ECO endpoints at %.1f ps of setup or more, against %.1f ps asked" \
        $swapped [llength $ends] $worst $eco_reserve_ps]
}

# Repair hold in both modes
hold_cells 1
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}[hook eco_hold_options]
puts "eco: after repair, [slack_line]"

# Take back every new cell whose output misses the setup margin in either
# mode. The repair guards only the worst setup slack of the block, and in the
# tile it put a delay cell on a path that met setup by 3 ps.
set costly {}
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} continue
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    dict for {mode scenes} $mode_scenes {
        set_mode $mode
        if {[get_property $output slack_max] < $eco_setup_margin} {
            lappend costly $name
            break
        }
    }
}
if {[llength $costly]} {
    remove_buffers [get_cells $costly]
    puts "eco: took back [llength $costly] cells under the setup margin: [join $costly {, }]"
    puts "eco: after taking back, [slack_line]"
}

# Put a delay cell in front of each end that the repair left under the hold
# margin, where setup has room at that end in both modes. The repair gives up
# on some ends (RSZ-0064), such as a lateral capture whose input buffer also
# drives another load.
proc hold_misses {} {
    set ends [dict create]
    dict for {mode scenes} $::mode_scenes {
        set_mode $mode
        foreach scene $scenes {
            foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $::eco_hold_margin \
                    -group_path_count 200 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                if {![get_property $pin is_port]} { dict set ends [get_full_name $pin] $pin }
            }
        }
    }
    return $ends
}

proc setup_room {pin} {
    set room 1e9
    dict for {mode scenes} $::mode_scenes {
        set_mode $mode
        set room [expr {min($room, [get_property $pin slack_max])}]
    }
    return $room
}

for {set round 0} {$round < 3} {incr round} {
    set padded 0
    dict for {name pin} [hold_misses] {
        set room [setup_room $pin]
        set cell ""
        foreach {candidate needs} $eco_pad_cells {
            if {$room >= $needs} { set cell $candidate; break }
        }
        if {$cell eq ""} {
            puts [format "eco: %s misses hold, but setup has only %.1f ps of room" $name $room]
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
        incr padded
    }
    if {!$padded} break
    puts "eco: padded $padded ends, [slack_line]"
}

# Find the cells that the repairs added, resized or moved. A twin of another
# Vt in place keeps its pins and wires, and needs neither legalizing nor
# routing again.
proc vt_base {master} { regsub {_ASAP7_75t_[A-Z]+$} $master "" }
set changed [dict create]
set swapped 0
foreach inst [$design getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne $now} {
        lassign [dict get $cells_before $name] master location
        if {$location eq [lindex $now 1] && [vt_base $master] eq [vt_base [lindex $now 0]]} {
            incr swapped
            continue
        }
    }
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        dict set changed $name $inst
    }
}
puts "eco: [dict size $changed] cells new, resized or moved by the repairs, $swapped swapped to another Vt in place"

# Apply a test's edit
if {[setting ECO_EDIT ""] ne ""} {
    puts "eco: applying [setting ECO_EDIT]"
    source [setting ECO_EDIT]
}

# Legalize the changed cells alone
set locked {}
foreach inst [$design getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Check that kept cells stayed
set moved {}
dict for {name before} $cells_before {
    set inst [$design findInst $name]
    if {$inst ne "NULL" && ![dict exists $changed $name] && [lindex $before 1] ne [$inst getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    puts "eco: FAIL placement [llength $moved] kept cells moved: [join [lrange $moved 0 4] {, }]"
    exit 1
}
check_clock_tree "after legalization"

# Remove the wires of changed nets
set touched 0
foreach net [$design getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach term [$net getITerms] {
        if {[dict exists $changed [[$term getInst] getName]]} { set redo 1 }
    }
    if {!$redo} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
puts "eco: $touched nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64

# Fill and connect supplies
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/placement.rpt
check_clock_tree "after routing"

# Save the database and the DEF that the extraction reads
save_stage

# Time the extracted wires
extract_wires $stage_dir/$block.spef
read_wires $stage_dir/$block.spef
read_modes
puts "eco: after routing, [slack_line]"

# Report each mode at both corners
dict for {mode scenes} $mode_scenes {
    set_mode $mode
    set prefix [expr {$mode eq "func" ? "" : $mode}]
    report_stage $prefix $scenes
    set name [expr {$prefix eq "" ? "" : "${prefix}_"}]
    set slow [lindex $scenes 0]
    report_checks -path_delay min -scenes $slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/${name}hold_ss.rpt
    set summary [open $report_dir/${name}summary.txt a]
    puts $summary [format "hold_wns_ss_ps %.1f" [worst_slack -min -scene $slow]]
    puts $summary "eco_cells [dict size $changed]"
    close $summary
}
