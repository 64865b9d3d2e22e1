# Setup slack of the tile's SLVT cells

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "slack: $name is not set" }
    return $::env($name)
}

# Read the slow corner and the tile's final netlist
define_corners ss
foreach lib [setting SLACK_LIBS] { read_liberty $lib }
read_verilog [setting SLACK_NETLIST].v
link_design lane_tile

# Read the wires before the constraints, since the feedthrough bounds take
# the reference register's clock arrival when they are read
set ::clock_tree_built 1
read_spef [setting SLACK_NETLIST].spef
create_clock -name clk -period [setting PERIOD_PS] [get_ports clk]
set_propagated_clock [all_clocks]
read_sdc [setting SLACK_SDC]
set_propagated_clock [all_clocks]
set worst [worst_slack -max]
puts [format "slack: worst setup slack %.1f ps at SS, clk at %s ps" $worst [setting PERIOD_PS]]

# Write the worst setup slack at each SLVT cell's outputs
set channel [open [setting SLACK_OUT] w]
puts $channel "instance\tcell\tslack_ps"
set count 0
foreach instance [get_cells *] {
    set cell [get_property $instance ref_name]
    if {![string match *_ASAP7_75t_SL $cell] || [regexp {^(FILLER|DECAP|TAPCELL)} $cell]} continue
    set slack ""
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value eq "INF"} { set value 1e6 }
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    if {$slack eq ""} continue
    puts $channel "[string map {\\ {}} [get_full_name $instance]]\t$cell\t$slack"
    incr count
}
close $channel
puts "slack: $count SLVT cells written to [setting SLACK_OUT]"
if {!$count} {
    puts "slack: FAIL no SLVT cell found"
    exit 1
}
