# Routed database helpers

# Time both modes in one session, so that a single repair sees hold and
# setup of both. The first set_mode renames the default mode, which keeps
# the corners' scenes, and the shift mode gets a scene of its own at each
# corner.
proc define_modes {} {
    set ::mode_sdcs [dict create func [file join $::build_dir synth $::block.sdc] shift [setting SHIFT_SDC]]
    set ::mode_scenes {func {ss ff} shift {shift_ss shift_ff}}
    set_mode func
    set_mode shift
    foreach corner {ss ff} {
        set upper [string toupper $corner]
        define_scene shift_$corner -mode shift -liberty [concat [setting KIT_LIBS_$upper] [setting MACRO_LIBS_$upper ""]]
    }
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

proc check_clock_tree {when {reshaped_wires 0}} {
    set after [clock_state $::clock_nets]
    set changed {}
    set reshaped {}
    foreach kind {net cell} {
        dict for {name state} [dict get $::clock_before $kind] {
            if {![dict exists $after $kind $name]} {
                lappend changed "$kind $name"
            } elseif {[dict get $after $kind $name] ne $state} {
                if {$reshaped_wires && $kind eq "net"
                        && [lindex [dict get $after net $name] 0] eq [lindex $state 0]} {
                    lappend reshaped $name
                } else {
                    lappend changed "$kind $name"
                }
            }
        }
    }
    if {[llength $changed]} {
        puts "$::stage_tag: FAIL clock [llength $changed] clock nets or cells changed $when: [join [lrange $changed 0 4] {, }]"
        exit 1
    }
    if {[llength $reshaped]} {
        puts "$::stage_tag: clock cells and pins unchanged $when, the router reshaped the wires of [llength $reshaped] clock nets: [join [lrange $reshaped 0 4] {, }]"
        return
    }
    puts "$::stage_tag: clock nets and cells unchanged $when"
}

# Record the clock network of both modes, and keep every change off it
proc keep_clock_network {} {
    set design [db_block]
    set ::clock_nets [dict create]
    foreach net [$design getNets] {
        if {[$net getSigType] eq "CLOCK"} { dict set ::clock_nets [$net getName] $net }
    }
    dict for {mode sdc} $::mode_sdcs {
        set_mode $mode
        foreach net [sta::find_all_clk_nets] {
            set name [get_full_name $net]
            dict set ::clock_nets $name [$design findNet $name]
        }
    }
    set ::clock_before [clock_state $::clock_nets]
    set net_count [dict size [dict get $::clock_before net]]
    set cell_count [dict size [dict get $::clock_before cell]]
    if {!$net_count || !$cell_count} {
        puts "$::stage_tag: FAIL clock found $net_count clock nets and $cell_count clock cells"
        exit 1
    }
    puts "$::stage_tag: $net_count clock nets and $cell_count clock cells kept"
    dict for {name net} $::clock_nets { set_dont_touch [get_nets $name] }
    foreach name [dict keys [dict get $::clock_before cell]] { set_dont_touch [get_cells $name] }
}

# Record cells and net pins
proc record_layout {} {
    set ::cells_before [dict create]
    foreach inst [[db_block] getInsts] {
        dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set ::nets_before [dict create]
    foreach net [[db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { dict set ::nets_before [$net getName] [net_pins $net] }
    }
}

# Find the cells added, resized or moved since record_layout. A twin of
# another Vt in place keeps its pins and wires, and needs neither legalizing
# nor routing again; the count of those is left in ::vt_swapped.
proc vt_base {master} { regsub {_ASAP7_75t_[A-Z]+$} $master "" }
proc changed_cells {} {
    set changed [dict create]
    set ::vt_swapped 0
    foreach inst [[db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] ne $now} {
            lassign [dict get $::cells_before $name] master location
            if {$location eq [lindex $now 1] && [vt_base $master] eq [vt_base [lindex $now 0]]} {
                incr ::vt_swapped
                continue
            }
        }
        if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne $now} {
            dict set changed $name $inst
        }
    }
    return $changed
}

# Legalize the changed cells alone, check that every kept cell and the clock
# network stayed, and route the changed nets again
proc route_changes {changed} {
    set design [db_block]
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
    dict for {name before} $::cells_before {
        set inst [$design findInst $name]
        if {$inst ne "NULL" && ![dict exists $changed $name] && [lindex $before 1] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        puts "$::stage_tag: FAIL placement [llength $moved] kept cells moved: [join [lrange $moved 0 4] {, }]"
        exit 1
    }
    check_clock_tree "after legalization"

    # Remove the wires of changed nets
    set touched 0
    foreach net [$design getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set redo [expr {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]}]
        foreach term [$net getITerms] {
            if {[dict exists $changed [[$term getInst] getName]]} { set redo 1 }
        }
        if {!$redo} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    puts "$::stage_tag: $touched nets to route again"

    # Route the changed nets
    global_route -end_incremental -congestion_report_file $::report_dir/congestion.rpt
    detailed_route -output_drc $::report_dir/drc.rpt -droute_end_iter 64

    # Fill and connect supplies
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose -report_file_name $::report_dir/placement.rpt
    # The router may reshape a clock net's wires while it routes the changed
    # nets beside it (a leaf net of the 1.5 GHz top once). Its pins and cells
    # must stay, and the extraction, the flat skew check and the views then
    # time the tree on its new wires.
    check_clock_tree "after routing" 1
}
