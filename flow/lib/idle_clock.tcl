# Idle clock of the spare flops

# The spare flops stand behind a clock gate whose enable is tied low. No edge
# passes it, yet the timing graph gives their clock pins an arrival, and the
# mean-arrival helper of the port budgets counts them among the registers.
# Taken as the reference register, such a flop gives every port budget of
# the block no clock latency: one build of the 1.5 GHz tile read -142 ps on
# its output ports after the ECO stage had read its wires a second time.
# Cut the gate's clock arc before the constraints are read on a built tree.
# The tree builder must still see the arc, since it gives the flops their
# subtree. Sign-off times the layout with its own tools and is not affected.
proc cut_idle_clock {} {
    set gates [get_cells -quiet -hierarchical *idle_clock_gate]
    if {[llength $gates]} {
        set_disable_timing -from CLK -to GCLK $gates
    }
    return [llength $gates]
}
