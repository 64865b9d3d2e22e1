# Lamego-TRIG top level, functional mode
# Times in ps, capacitance in fF.

# Main clock of the speed grade: 711 ps (1.40625 GHz), or PERIOD_PS (667 ps
# for the 1.5 GHz grade)
set period 711
if {[info exists ::env(PERIOD_PS)]} { set period $::env(PERIOD_PS) }
create_clock -name clk -period $period [get_ports clk]

# Register port clock, 200 MHz, asynchronous to the main clock. The
# testbench runs it at seven main clock periods, 4.98 ns at 711 ps, so the
# 1.5 GHz grade is timed at 4.669 ns, which covers 5 ns.
set register_period [expr {$period == 711 ? 5000 : 7 * $period}]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins are held off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Samples, bottom edge
set_input_delay {*}$main -max 300 [get_ports {sample_data[*]}]
set_input_delay {*}$main -min 0 [get_ports {sample_data[*]}]

# Events, right edge
set_input_delay {*}$main -max 350 [get_ports event_ready]
set_input_delay {*}$main -min 0 [get_ports event_ready]
set_output_delay {*}$main -max 350 [get_ports {event_valid event_trigger event_data[*]}]
set_output_delay {*}$main -min 0 [get_ports {event_valid event_trigger event_data[*]}]

# Register port, top edge
set host_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set host_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_port -max 2000 $host_inputs
set_input_delay {*}$register_port -min 0 $host_inputs
set_output_delay {*}$register_port -max 2000 $host_outputs
set_output_delay {*}$register_port -min 0 $host_outputs

# Scan data: chains 0 to 7 on the main clock, chain 8 on the register port clock
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main -max 2000 $main_scan_in
set_input_delay {*}$main -min 0 $main_scan_in
set_output_delay {*}$main -max 2000 $main_scan_out
set_output_delay {*}$main -min 0 $main_scan_out
set_input_delay {*}$register_port -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_port -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[8]}]

# The tester drives and reads the scan data ports only while shifting. With
# scan_en held low, each scan input reaches only scan data pins that their
# flops' muxes deselect, and scan_out shows a register that nothing outside
# reads in this mode. The shift mode times these ports at 2.0 ns.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Tile row
# Read a tile's lane from its generate index, and check it against the tie
# cells on its lane_id straps where these exist (synthesis has none yet)
proc tile_lane {tile} {
    if {![regexp {tile\[(\d+)\]} [get_full_name $tile] -> lane]} {
        error "tile row: [get_full_name $tile] has no lane in its name"
    }
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        if {![regexp {^lane_id\[(\d)\]$} [get_property $pin name] -> bit]} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            switch -glob [get_property [get_cells -of_objects $driver] ref_name] {
                TIEHI* { set value 1 }
                TIELO* { set value 0 }
                default { error "tile row: [get_full_name $pin] is not tied" }
            }
            if {$value != (($lane >> $bit) & 1)} { error "tile row: [get_full_name $pin] is tied against lane $lane" }
        }
    }
    return $lane
}

set row_tiles [get_cells -hierarchical -filter "ref_name == lane_tile"]
set row_lanes [lsort -integer [lmap tile $row_tiles { tile_lane $tile }]]
if {$row_lanes ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} { error "tile row: tiles for lanes $row_lanes" }

# Tile 0's chain and results inputs and tile 15's wrap inputs are tied low,
# and their slots pass through the tiles as plain wires, so these slots carry
# the tie value. A chain slot j of tile k does wherever j > k, a results slot
# j of tile k wherever j >= k, and the lowest d - 15 + k wrap slots of stage
# d in tile k. Every source lane puts its own value in the last wrap slot, and
# lane 8's hold port takes the place of results slots 1 to 8 towards lane 9,
# so no tie value reaches a lane that uses it. Holding those pins at the tie
# value keeps the timer from reporting them as endpoints that no clock
# launches.
foreach tile $row_tiles {
    if {[get_property $tile is_hierarchical]} continue
    set lane [tile_lane $tile]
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

# Crossings
# A register that a crossing names must exist, so that a renamed register
# stops the read instead of leaving its crossing unbounded
proc crossing_cells {pattern} {
    set cells [get_cells -hierarchical $pattern]
    if {![llength $cells]} { error "crossing: nothing matches $pattern" }
    return $cells
}

# Each crossing below is bounded to one main clock period without clock
# latency. A synchronizer's first flop thus keeps nearly a whole period to
# settle, and a held word is settled at least a period before the
# synchronized request or acknowledge lets the other side sample it. Hold
# cannot apply between asynchronous clocks and is taken off the same paths.
set crossing_bound $period

# Request and the register clock's reset state into the main clock synchronizer
set port_sync [crossing_cells {*u_port_sync.first*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $port_sync
set_false_path -hold -from [get_clocks reg_clk] -to $port_sync

# Acknowledge and the main reset state into the register clock synchronizer
set main_sync [crossing_cells {*u_main_sync.first*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $main_sync
set_false_path -hold -from [get_clocks clk] -to $main_sync

# Held command, sampled in the main clock two edges after the request is seen
set command [concat [crossing_cells {*u_port.command_write*}] [crossing_cells {*u_port.command_address*}] \
    [crossing_cells {*u_port.command_data*}]]
set_max_delay $crossing_bound -ignore_clock_latency -from $command -to [get_clocks clk]
set_false_path -hold -from $command -to [get_clocks clk]

# Held read data, sampled in the register clock after the acknowledge is seen
set read_data [crossing_cells {*u_registers.read_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
set_false_path -hold -from $read_data -to [get_clocks reg_clk]

# Asynchronous resets
# Each reset pin clears its domain's reset synchronizer at once, and the
# synchronizer releases on its own clock. The pin has no clock, so it is
# bounded like a crossing, and it has no hold check.

# Main reset into the main clock's reset synchronizer
set main_reset_sync [crossing_cells {*u_reset.u_reset_sync.*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $main_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $main_reset_sync

# Register port reset into the register clock's reset synchronizer
set port_reset_sync [crossing_cells {*u_port.u_reset_sync.*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to $port_reset_sync
set_false_path -hold -from [get_ports reg_rst_n] -to $port_reset_sync
