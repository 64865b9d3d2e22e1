# Lamego-TRIG top level, scan shift mode
# Times in ps, capacitance in fF.

# Tester clock on both clock pins, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift with the reset synchronizer bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# Main clock ports, including the resets, which the bypass makes synchronous
set main_inputs [get_ports {rst_n sample_data[*] event_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_outputs [get_ports {event_valid event_trigger event_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main -max 2000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 2000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

# Register port clock ports
set port_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$register_port -max 2000 $port_inputs
set_input_delay {*}$register_port -min 0 $port_inputs
set_output_delay {*}$register_port -max 2000 $port_outputs
set_output_delay {*}$register_port -min 0 $port_outputs

# Tile 0's chain and results inputs and tile 15's wrap inputs are tied low
# and pass through the tiles as plain wires, as in the functional mode.
# Holding the pins that carry the tie value keeps them from reading as
# endpoints without a clock.
foreach tile [get_cells -hierarchical -filter "ref_name == lane_tile"] {
    if {[get_property $tile is_hierarchical]} continue
    if {![regexp {tile\[(\d+)\]} [get_full_name $tile] -> lane]} { error "tile row: [get_full_name $tile] has no lane in its name" }
    set result_bits [expr {[llength [get_pins -of_objects $tile -filter "direction == output && name =~ result_out*"]] / 16}]
    set tied {}
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set name [get_property $pin name]
        if {[regexp {^chain(\d+)_in\[(\d+)\]$} $name -> distance bit]} {
            if {($bit / 16) % $distance + 1 > $lane} { lappend tied $pin }
        } elseif {[regexp {^wrap(\d+)_in\[(\d+)\]$} $name -> distance bit]} {
            if {($bit / 16) % $distance < $distance - 15 + $lane} { lappend tied $pin }
        } elseif {[regexp {^result_in\[(\d+)\]$} $name -> bit]} {
            if {$bit / $result_bits >= $lane} { lappend tied $pin }
        }
    }
    if {[llength $tied]} { set_case_analysis 0 $tied }
}

# The chains keep to one clock domain, so no scan data crosses between clk
# and reg_clk. The functional crossings stay bounded to one shift period
# without clock latency, and their hold check is taken off, since the two
# tester clocks reach their registers through trees of different length.
proc crossing_cells {pattern} {
    set cells [get_cells -hierarchical $pattern]
    if {![llength $cells]} { error "crossing: nothing matches $pattern" }
    return $cells
}
set crossing_bound 10000

# Request and the register clock's reset state into the main clock synchronizer
set port_sync [crossing_cells {*u_port_sync.first*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $port_sync
set_false_path -hold -from [get_clocks reg_clk] -to $port_sync

# Acknowledge and the main reset state into the register clock synchronizer
set main_sync [crossing_cells {*u_main_sync.first*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $main_sync
set_false_path -hold -from [get_clocks clk] -to $main_sync

# Held command, sampled in the main clock after the request is seen
set command [concat [crossing_cells {*u_port.command_write*}] [crossing_cells {*u_port.command_address*}] \
    [crossing_cells {*u_port.command_data*}]]
set_max_delay $crossing_bound -ignore_clock_latency -from $command -to [get_clocks clk]
set_false_path -hold -from $command -to [get_clocks clk]

# Held read data, sampled in the register clock after the acknowledge is seen
set read_data [crossing_cells {*u_registers.read_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
