# Tile 5 clocked 150 ps late

# Annotate the wire from the row tree into tile 5's clock pin as a broken
# branch would leave it
set net [get_nets {tile[5].u_tile/clk}]
set driver [get_pins -of_objects [get_nets -of_objects [get_pins {tile[5].u_tile/clk}]] -filter "direction == output"]
foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![get_property $load is_hierarchical]} {
        set_assigned_delay -net -from $driver -to $load 150
    }
}
