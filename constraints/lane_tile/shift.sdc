# Lane tile, scan shift mode
# Times in ps, capacitance in fF.

# Tester clock on the main clock pin, 100 MHz
set period 10000
set setup_uncertainty 21
set hold_uncertainty 8
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Shift with the reset synchronizer bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load at the edges, as in the functional mode
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_SL -pin Y [delete_from_list [all_inputs] [get_ports clk]]
# A buffer of the top's clock tree drives the clock pin. Partition timing
# views are written from a copy without this line, which would else count
# the buffer into every arc.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port: 2.0 ns outside the tile at the latest. For hold, the neighbour's
# chain flop gives its output 28 ps after its clock at the earliest, and its
# clock may run 12 ps ahead of this tile's mean (the hold skew of the
# functional budget at FF).
set hold_skew 12
set earliest_output 28
set input_min [expr {$earliest_output - $hold_skew}]
set output_min [expr {$hold_uncertainty - $earliest_output}]
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en test_mode lane_id[*]}]]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min $input_min $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min $output_min [all_outputs]

# Feedthroughs carry no scan data. Their bound counts the port delays but
# neither clock latency nor uncertainty: bound = input minimum + output minimum.
set feedthrough_hold [expr {$input_min + $output_min}]
# Let the feedthroughs pass hold at any delay, since they carry no scan data
set_min_delay $feedthrough_hold -ignore_clock_latency \
    -from [get_ports {chain*_in[*] wrap*_in[*] pair_wrap_in[*] result_in[*]}] \
    -to [get_ports {chain*_out[*] wrap*_out[*] pair_wrap_out[*] result_out[*]}]

# Lane straps: tied at the top and never switching
set_input_delay {*}$outside 0 [get_ports lane_id[*]]
# Bound the straps' paths by one period, which only keeps them buffered
set_max_delay $period -from [get_ports lane_id[*]] -ignore_clock_latency
# Drop the straps' hold check, since a strap never switches
set_false_path -hold -from [get_ports lane_id[*]]

# Test pins, held by case analysis above
set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]
