# Delays of the routed tile at the typical corner

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "sdf: $name is not set" }
    return $::env($name)
}

# Read the typical corner and the routed tile
define_corners tt
foreach lib [setting GLITCH_LIBS] { read_liberty $lib }
set netlist [setting GLITCH_NETLIST]
foreach file [list $netlist [setting GLITCH_SPEF] [setting GLITCH_SDC]] {
    if {![file exists $file]} {
        puts "sdf: FAIL missing input $file"
        exit 1
    }
}
read_verilog $netlist
link_design lane_tile

# Read the wires before the constraints, whose feedthrough bounds take the
# reference register's clock arrival
set ::clock_tree_built 1
read_spef [setting GLITCH_SPEF]
create_clock -name clk -period [setting PERIOD_PS] [get_ports clk]
set_propagated_clock [all_clocks]
read_sdc [setting GLITCH_SDC]
set_propagated_clock [all_clocks]

# Drop the on-chip variation derates, so that early and late delays are
# those of the corner itself
unset_timing_derate
puts [format "sdf: worst setup slack %.1f ps and hold slack %.1f ps at TT, clk at %s ps" \
    [worst_slack -max] [worst_slack -min] [setting PERIOD_PS]]

# Write the clock arrival at the register that the port budgets count
# from, so that the replay can drive the inputs after it
lassign $::outside -> clock -> reference
set arrival [get_property $reference arrival_max_rise]
set arrival_file [setting GLITCH_ARRIVAL]
set channel [open $arrival_file w]
puts $channel [format %.0f $arrival]
close $channel
puts [format "sdf: clock arrives at %s at %.1f ps at TT, the tile's mean arrival" [get_full_name $reference] $arrival]

# Write the cell and wire delays
set sdf [setting GLITCH_SDF]
write_sdf -corner tt -divider / -include_typ -no_timestamp $sdf
set cells [llength [get_cells *]]
puts "sdf: $cells instances, delays in $sdf ([file size $sdf] bytes)"
