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

# Feedthrough ports, whose paths pass hold at any delay
set feedthrough_inputs {^(wrap\d+|pair_wrap|result|chain[248])_in\[}

# Hold repair pads the net of the failing end. Where a slot gate drives a
# lateral output, the end is the launch from the tile's own register, but
# the padded net also carries the feedthrough from the input on the gate's
# other side, and every tile of a leg then adds the delay cell to its setup.
# After the repair, each such cell is taken off the stem and the same cell is
# put on the gate's inputs from registers alone.
proc after_hold_repair {} {
    global feedthrough_inputs cells_before_hold
    set moves {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[dict exists $cells_before_hold $name]} { continue }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $input] != 1} { continue }
        # On a feedthrough: fed from a lateral input and reaching an output
        set fed 0
        foreach start [get_fanin -to $input -startpoints_only -flat] {
            if {[regexp $feedthrough_inputs [get_full_name $start]]} { set fed 1; break }
        }
        if {!$fed} { continue }
        set reaches 0
        foreach end [get_fanout -from $output -endpoints_only -flat] {
            if {[string first / [get_full_name $end]] < 0} { set reaches 1; break }
        }
        if {!$reaches} { continue }
        # Walk up the buffers to the gate that joins the feedthrough
        set pin $input
        while 1 {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} { set driver ""; break }
            set gate [get_cells -of_objects $driver]
            if {![regexp {^(BUF|HB)} [get_property $gate ref_name]]} { break }
            set pin [get_pins -of_objects $gate -filter "direction == input"]
        }
        if {$driver eq ""} { continue }
        # The gate's inputs from registers, without the lateral inputs
        set branches {}
        foreach gate_input [get_pins -of_objects $gate -filter "direction == input"] {
            set starts [lmap start [get_fanin -to $gate_input -startpoints_only -flat] { get_full_name $start }]
            set registers [lsearch -all -inline $starts */*]
            set lateral [lsearch -all -inline -regexp $starts $feedthrough_inputs]
            if {[llength $registers] && ![llength $lateral]} { lappend branches $gate_input }
        }
        if {![llength $branches]} { continue }
        lappend moves $cell [get_property $cell ref_name] $branches
    }
    set count 0
    foreach {cell master branches} $moves {
        # An empty list would take out every buffer
        if {[llength $cell] != 1} { error "flow: no single hold cell to move" }
        remove_buffers $cell
        foreach branch $branches {
            insert_buffer -buffer_cell $master -load_pins $branch -buffer_name hold_branch -net_name hold_branch
            incr count
        }
    }
    puts "flow: moved [expr {[llength $moves] / 3}] hold cells off feedthroughs onto $count register branches"
}
