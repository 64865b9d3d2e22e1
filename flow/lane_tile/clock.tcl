# Lane tile clock tree

# Estimate clock wires on M5, where the tree's trunks are routed, in place of
# the platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Give every clock gate the flavour of the tree's buffers. The RVT gate that
# the RTL's wrapper instantiates lags the tree at SS and leads it at FF, so
# gated registers would skew against the rest in opposite directions at the
# two corners, which costs the port paths at both.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    replace_cell $gate $clock_gate_cell
}

# Build one tree from the clock pin at the bottom centre. Skew inside the tile
# is held to the 40 ps that the top's skew budget gives it, and the clock pin
# slew to 60 ps.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# Keep the sample capture registers ahead of the tile's mean clock arrival,
# where the top's port registers' mean lands on that of release 1.2, whose
# hand-off views the chip's tree was balanced to: 128 of those 199 registers
# are these. The tree builder may give them any leaf, and with the register
# clock gates of release 1.3 it put them at the mean. Each register moves up
# its clock path, a buffer at a time, while it arrives at SS on the
# estimated wires later than the offset from the mean, and not past the
# window before it. Each register that then lies well ahead of the offset
# gets a buffer of its own on the net it reached, of the size that brings
# it nearest to the offset. The clock stage calls this once the clocks are
# propagated.
proc after_clock_tree {} {
    global capture_clock_offset capture_clock_window capture_clock_buffers
    estimate_parasitics -placement
    set clock_sinks [lmap pin [all_registers -clock_pins] {
        set at [get_property $pin arrival_max_rise]
        expr {[string is double -strict $at] && abs($at) < 1e6 ? $pin : [continue]} }]
    set clock_mean [expr {[tcl::mathop::+ {*}[lmap pin $clock_sinks { get_property $pin arrival_max_rise }]] / [llength $clock_sinks]}]
    set capture_target [expr {$clock_mean + $capture_clock_offset}]
    set capture_pins [get_pins -of_objects [get_cells captured*] -filter "lib_pin_name == CLK"]
    foreach pin $capture_pins {
        set term [sta::sta_to_db_pin $pin]
        while {[get_property $pin arrival_max_rise] > $capture_target} {
            set driver [[$term getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set upstream [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
            if {$upstream < $capture_target - $capture_clock_window} break
            $term disconnect
            $term connect [$input getNet]
            estimate_parasitics -placement
        }
    }
    foreach pin $capture_pins {
        if {[get_property $pin arrival_max_rise] >= $capture_target - 5.0} continue
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [db_units]}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / [db_units]}]]
        set buffer [insert_buffer -buffer_cell [lindex $capture_clock_buffers 0] -load_pins [list $pin] \
            -location $xy -buffer_name capture_clock -net_name capture_clock]
        set best ""
        foreach cell $capture_clock_buffers {
            replace_cell $buffer $cell
            estimate_parasitics -placement
            set gap [expr {abs([get_property $pin arrival_max_rise] - $capture_target)}]
            if {$best eq "" || $gap < [lindex $best 1]} { set best [list $cell $gap] }
        }
        replace_cell $buffer [lindex $best 0]
    }
    estimate_parasitics -placement
    foreach pin $capture_pins {
        puts [format "clock: %s %.1f ps from the mean at SS" [get_full_name $pin] \
            [expr {[get_property $pin arrival_max_rise] - $clock_mean}]]
    }
}
