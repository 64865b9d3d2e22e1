# Register revision 2: metal-only ECO on the signed-off top

source flow/lib/common.tcl

read_kit
read_db [setting BASE_DB]
set ::clock_tree_built 1
read_wire_rc
set_routing_layers -signal $route_layers
set design [db_block]
set ::spare_eco 1

# Modes and corners, as in the hold ECO: each mode with a scene at SS and FF
set mode_sdcs [dict create func [setting FUNC_SDC] shift [setting SHIFT_SDC]]
set mode_scenes {func {ss ff} shift {shift_ss shift_ff}}
set_mode func
set_mode shift
foreach corner {ss ff} {
    set upper [string toupper $corner]
    define_scene shift_$corner -mode shift -liberty [concat [setting KIT_LIBS_$upper] [setting MACRO_LIBS_$upper ""]]
}

proc read_wires {spef} {
    dict for {mode scenes} $::mode_scenes {
        foreach scene $scenes { read_spef -corner $scene $spef }
    }
}

proc read_modes {} {
    dict for {mode sdc} $::mode_sdcs {
        set_mode $mode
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

read_wires [setting BASE_SPEF]
read_modes
puts "metal eco: base, [slack_line]"

# Record every instance and every net's pins and wires
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc net_pins {net} {
    set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    lappend pins {*}[lmap term [$net getBTerms] { $term getName }]
    lsort $pins
}

proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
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

set cells_before [dict create]
foreach inst [$design getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before [dict create]
set wires_before [dict create]
foreach net [$design getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_text $net]
}
puts "metal eco: [dict size $cells_before] cells and [dict size $nets_before] nets recorded"

# Read the patch, a gate a line, and find its registers
source [setting PATCH]
set patch_gates [lmap line [split $patch_gates \n] { expr {[string trim $line] eq "" ? [continue] : $line} }]
set registers [dict create]
set plain_names [dict create]
foreach inst [$design getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict lappend plain_names [lindex [split $name \$] 0] $inst
}
dict for {alias register} $patch_registers {
    set found [expr {[dict exists $plain_names $register] ? [dict get $plain_names $register] : {}}]
    if {[llength $found] != 1} { error "metal eco: $alias matches [llength $found] cells" }
    dict set registers $alias [lindex $found 0]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Free spares by kind: every input still on the set's tie net and the output
# open
set free [dict create]
foreach inst [$design getInsts] {
    if {![regexp {^(spare_s\d+)_(\w+)$} [$inst getName] -> prefix kind] || $kind eq "tie"} continue
    set open 1
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
        set net [$term getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} { set open 0 }
        } elseif {$net eq "NULL" || [$net getName] ne "${prefix}_low"} {
            set open 0
        }
    }
    if {$open} { dict lappend free $kind $inst }
}

# Take for each gate the nearest free spare of its kind to its inputs, or to
# its target, in order, so that later gates see where earlier ones stand
set placed [dict create]
set used {}
foreach gate $patch_gates {
    lassign $gate name kind pins target
    set points {}
    foreach {pin source} $pins {
        if {[regexp {^[qd]:(\w+)$} $source -> alias]} {
            lappend points [inst_xy [dict get $registers $alias]]
        } elseif {[dict exists $placed $source]} {
            lappend points [inst_xy [dict get $placed $source]]
        } else {
            error "metal eco: $name reads $source before it is made"
        }
    }
    if {$target ne ""} { set points [list [inst_xy [dict get $registers $target]]] }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} { error "metal eco: no free spare $kind for $name" }
    set best ""
    foreach inst [dict get $free $kind] {
        lassign [inst_xy $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    set inst [lindex $best 1]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    dict set placed $name $inst
    lappend used $inst
    puts [format "metal eco: %-12s %-6s on %s, %.1f um from its inputs" $name $kind [$inst getName] \
        [ord::dbu_to_microns [lindex $best 0]]]
}

# Rewire: inputs off the tie net onto their sources, outputs onto new nets,
# and each target's D pin onto its gate
global_route -start_incremental
proc qn_net {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "metal eco: [$inst getName] drives no net" }
    return $net
}
set old_d [dict create]
dict for {alias inst} $registers {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} { dict set old_d $alias $net }
}
# A spare's tie net stays dont_touch for the spares that it still holds
proc move_pin {term net} {
    set old [$term getNet]
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $kept
    }
    $term connect $net
}
set outputs [dict create]
foreach gate $patch_gates {
    lassign $gate name kind pins target
    set inst [dict get $placed $name]
    $inst setDoNotTouch 0
    set output [odb::dbNet_create $design eco_rev2_$name]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { $term connect $output }
    }
    dict set outputs $name $output
    foreach {pin source} $pins {
        if {[regexp {^q:(\w+)$} $source -> alias]} {
            set net [qn_net [dict get $registers $alias]]
        } elseif {[regexp {^d:(\w+)$} $source -> alias]} {
            set net [dict get $old_d $alias]
        } else {
            set net [dict get $outputs $source]
        }
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} { error "metal eco: [$inst getName] has no pin $pin" }
        move_pin $term $net
    }
    if {$target ne ""} {
        move_pin [[dict get $registers $target] findITerm D] $output
    }
}

# Apply a test's edit
if {[setting ECO_EDIT ""] ne ""} {
    puts "metal eco: applying [setting ECO_EDIT]"
    source [setting ECO_EDIT]
}

# Remove the wires of every net whose pins changed, and route those alone
set touched {}
foreach net [$design getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched $name
}
puts "metal eco: [llength $touched] nets to route: [join $touched {, }]"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64

# Check that no cell was added, removed, moved, resized or swapped
set changed {}
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        lappend changed "$name changed"
    }
}
if {[llength [$design getInsts]] != [dict size $cells_before]} {
    lappend changed "[expr {[dict size $cells_before] - [llength [$design getInsts]]}] cells removed"
}
if {[llength $changed]} {
    puts "metal eco: FAIL [llength $changed] cells: [join [lrange $changed 0 9] {, }]"
    exit 1
}
puts "metal eco: all [dict size $cells_before] cells keep their master, place and orientation"

# Count the nets whose wires changed beyond the ones routed
set moved {}
foreach net [$design getNets] {
    set name [$net getName]
    if {![dict exists $wires_before $name] || $name in $touched} continue
    if {[dict get $wires_before $name] ne [wire_text $net]} { lappend moved $name }
}
puts "metal eco: [llength $moved] other nets rerouted by the router[expr {[llength $moved] ? ": [join [lrange $moved 0 19] {, }]" : ""}]"
set summary [open $report_dir/rerouted.txt w]
puts $summary [join [concat $touched $moved] \n]
close $summary

# Save before extraction, which drops the router's patches from the wires
save_stage

# Time the extracted wires
extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
write_spef $stage_dir/$block.spef
read_wires $stage_dir/$block.spef
read_modes
puts "metal eco: after routing, [slack_line]"

# Report each mode at both corners, and the paths through the patch
set patch_pins [lmap {name net} $outputs { get_nets [$net getName] }]
set failures 0
dict for {mode scenes} $mode_scenes {
    set_mode $mode
    set prefix [expr {$mode eq "func" ? "" : $mode}]
    report_stage $prefix $scenes
    set name [expr {$prefix eq "" ? "" : "${prefix}_"}]
    lassign $scenes slow fast
    set summary [open $report_dir/${name}summary.txt a]
    puts $summary [format "hold_wns_ss_ps %.1f" [worst_slack -min -scene $slow]]
    puts $summary "patch_gates [llength $patch_gates]"
    close $summary
    report_checks -path_delay max -scenes $slow -through $patch_pins -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/${name}patch_setup_ss.rpt
    report_checks -path_delay min -scenes $fast -through $patch_pins -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/${name}patch_hold_ff.rpt
    set setup [lindex [lsort -real [lmap path [find_timing_paths -path_delay max -scene $slow -through $patch_pins \
        -group_path_count 100] { get_property $path slack }]] 0]
    set hold [lindex [lsort -real [lmap path [find_timing_paths -path_delay min -scene $fast -through $patch_pins \
        -group_path_count 100] { get_property $path slack }]] 0]
    if {$setup eq "" || $hold eq ""} {
        puts "metal eco: FAIL no path through the patch in mode $mode"
        incr failures
        continue
    }
    puts [format "metal eco: %s paths through the patch: setup %.1f ps at SS, hold %.1f ps at FF" $mode $setup $hold]
    if {$setup < 0 || $hold < 0} { incr failures }
    if {[worst_slack -max -scene $slow] < 0 || [worst_slack -min -scene $fast] < 0} { incr failures }
}
if {$failures} {
    puts "metal eco: FAIL negative slack"
    exit 1
}
puts "metal eco: passed"
