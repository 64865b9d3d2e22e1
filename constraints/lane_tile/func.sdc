# Lane tile, functional mode
# Times in ps, capacitance in fF.

# Main clock of the speed grade: 711 ps (1.40625 GHz), or PERIOD_PS (667 ps
# for the 1.5 GHz grade)
set period 711
if {[info exists ::env(PERIOD_PS)]} { set period $::env(PERIOD_PS) }
set setup_uncertainty 21
set hold_uncertainty 8
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Test pins are held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set early_derate 0.95
set late_derate 1.05
set_timing_derate -early $early_derate -cell_delay
set_timing_derate -late $late_derate -cell_delay
set_timing_derate -early $early_derate -net_delay
set_timing_derate -late $late_derate -net_delay

# Drive and load at the edges: the neighbour's port buffer drives each input,
# and each output sees the next tile's port buffer (1.0 fF) behind 2.2 um of
# channel and its pin wire, about 2 fF in all
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_SL -pin Y [delete_from_list [all_inputs] [get_ports clk]]
# A buffer of the top's clock tree drives the clock pin. Partition timing
# views are written from a copy without this line, which would else count
# the buffer into every arc.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_load 2 [all_outputs]

# Keep the edges at the pins sharp, so that the neighbour's boundary cell
# sees the slew that its budget assumes
set_max_transition 50 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lateral budget of one leg. A leg starts at a register, crosses up to eight
# boundaries (seven feedthrough tiles) and ends at a register, at SS:
#   711 period - 21 uncertainty - 17 skew between the tiles = 673 ps.
# Each tile's own timing counts its ports from its mean clock arrival, so it
# already pays its registers' offsets from that mean and the OCV of its own
# tree. Between tiles only the top's share is left: 5 ps between tile clock
# pins and 5% OCV on the top's unshared branches to two tiles eight apart
# (2 x 110 ps at SS), 12 ps. Every tile pin has a port buffer, and a slot
# that passes through a tile meets no gate, so a feedthrough tile gets 55 ps
# for its two port buffers and 43 um of wire (51 ps measured on the routed
# tile). The edge tiles share the rest. A launch starts from lane 8's hold
# registers or a source lane's results, which sit behind one or two clock
# gates about 22 ps after the tile's mean arrival, and passes the source
# select of a hold port's last slot and the port buffer. A capture passes the
# port buffer and the valid gate or the remote operand's select:
#   launch  = 22 late clock + 67 clock to output + 69 to the pin = 158 ps
#   capture = 114 from the pin + 16 setup = 130 ps
#   158 + 7 x 55 + 130 + 17 = 690 ps = period - setup uncertainty.
# At 667 ps the leg has 629 ps. A feedthrough keeps its measured 51 ps, and
# launch and capture give up 8 ps each:
#   150 + 7 x 51 + 122 + 17 = 646 ps = period - setup uncertainty.
switch -- $period {
    711 {
        set feedthrough 55
        set launch 158
        set capture 130
    }
    667 {
        set feedthrough 51
        set launch 150
        set capture 122
    }
    default {
        error "no lateral budget for a period of $period ps"
    }
}
set available [expr {$period - $setup_uncertainty}]

# Hold of one leg at FF takes the top's share at the fast corner: 5 ps
# between tile clock pins and 5% OCV on the unshared branches (2 x 70 ps),
# 12 ps in all. The launching flop gives its output no earlier than 28 ps
# (SDFH clock to output at FF, early derate) after its clock, so inputs arrive
# from 16 ps on. An output is due 28 ps after the clock, of which the capture
# tile's check takes the 8 ps of hold uncertainty.
set hold_skew 12
set earliest_output 28
set input_min [expr {$earliest_output - $hold_skew}]
set output_min [expr {$hold_uncertainty - $earliest_output}]

# Lateral ports whose leg length is not known from the slot: a wrap slot's
# distance to lane 8 and to its destination depends on lane_id, and so do the
# results slots. They take the longest leg of eight boundaries.
set long_inputs [get_ports {wrap*_in[*] pair_wrap_in[*] result_in[*]}]
set long_outputs [get_ports {wrap*_out[*] pair_wrap_out[*] result_out[*]}]
set long_input_delay [expr {$available - $capture}]
set long_output_delay [expr {$available - $launch}]
set_input_delay {*}$outside -max $long_input_delay $long_inputs
set_input_delay {*}$outside -min $input_min $long_inputs
set_output_delay {*}$outside -max $long_output_delay $long_outputs
set_output_delay {*}$outside -min $output_min $long_outputs

# Lane 8's hold registers start the legs to lanes 0 to 7 and towards the
# control region, and a source lane's own value leaves by the last slot of
# its hold port
set launch_outputs [get_ports {hold*_out[*] pair_hold_out[*] result_hold_out[*]}]
set_output_delay {*}$outside -max $long_output_delay $launch_outputs
set_output_delay {*}$outside -min $output_min $launch_outputs

# Rightward chains: a stage-d leg is exactly d boundaries, from the slot 1
# output of lane L - d through d - 1 feedthroughs to the slot d input of
# lane L. The (8 - d) boundaries that the leg does not cross are shared
# equally by its launch and capture.
foreach distance {1 2 4 8} {
    set spare [expr {(8 - $distance) * $feedthrough / 2.0}]
    set chain_input_delay($distance) [expr {$available - $capture - $spare}]
    set chain_output_delay($distance) [expr {$available - $launch - $spare}]
    set inputs [get_ports chain${distance}_in[*]]
    set outputs [get_ports chain${distance}_out[*]]
    set_input_delay {*}$outside -max $chain_input_delay($distance) $inputs
    set_input_delay {*}$outside -min $input_min $inputs
    set_output_delay {*}$outside -max $chain_output_delay($distance) $outputs
    set_output_delay {*}$outside -min $output_min $outputs
}

# Neighbour legs of one boundary: the crossing pair, the configuration
# stream and the scan chains
set near_inputs [get_ports {pair_in[*] cfg_*_in* scan_in[*]}]
set near_outputs [get_ports {pair_out[*] cfg_*_out* scan_out[*]}]
set_input_delay {*}$outside -max $chain_input_delay(1) $near_inputs
set_input_delay {*}$outside -min $input_min $near_inputs
set_output_delay {*}$outside -max $chain_output_delay(1) $near_outputs
set_output_delay {*}$outside -min $output_min $near_outputs

# Feedthroughs. A port delay holds for every path of its port, so it cannot
# give one feedthrough 55 ps and also leave the launch and capture on that
# port their shares. Each feedthrough is therefore bounded by set_max_delay
# without clock latency, whose check counts the two port delays but neither
# clock latency nor uncertainty:
#   bound = input delay + 55 + output delay.
# Its hold check is set to pass at any delay, because the capture input
# already takes the earliest arrival with the whole skew:
#   bound = input minimum + output minimum.
# Once the tree is built, an input delay counts from the late clock arrival
# at the reference register, which a path delay bound adds to the arrival
# alone. The bound takes that same arrival, or 0 before the tree. With both
# corners loaded, as in the flow, the latest arrival is the slow one.
set reference_arrival 0.0
set reference [lsearch -exact $outside -reference_pin]
if {$reference >= 0} {
    set reference_arrival [get_property [lindex $outside $reference+1] arrival_max_rise]
}
set feedthrough_hold [expr {$input_min + $output_min}]

# Bound the wrap, crossing-pair and results feedthroughs to 55 ps
set_max_delay [expr {$long_input_delay + $feedthrough + $long_output_delay + $reference_arrival}] \
    -from $long_inputs -to $long_outputs -ignore_clock_latency
# Let the same feedthroughs pass hold at any delay
set_min_delay $feedthrough_hold -from $long_inputs -to $long_outputs -ignore_clock_latency

foreach distance {2 4 8} {
    # Bound the chain feedthroughs of stage d to 55 ps
    set_max_delay [expr {$chain_input_delay($distance) + $feedthrough + $chain_output_delay($distance) + $reference_arrival}] \
        -from [get_ports chain${distance}_in[*]] -to [get_ports chain${distance}_out[*]] -ignore_clock_latency
    # Let the same feedthroughs pass hold at any delay
    set_min_delay $feedthrough_hold -from [get_ports chain${distance}_in[*]] -to [get_ports chain${distance}_out[*]] \
        -ignore_clock_latency
}

# Samples: 300 ps at the top's port, and 27 ps for the strip's buffer and
# wire to the bottom pin, which leaves about 333 ps to the capture register
set_input_delay {*}$outside -max [expr {300 + 27}] [get_ports sample[*]]
set_input_delay {*}$outside -min 0 [get_ports sample[*]]

# Reset: the top registers rst once more in the strip under each tile, so
# that it reaches all sixteen in the same cycle: 70 ps clock to output, 40 ps
# of strip wire and buffer and the 56 ps of skew between tiles, rounded up
# to 250 ps, which leaves 440 ps for the reset tree inside the tile
set_input_delay {*}$outside -max 250 [get_ports rst]
set_input_delay {*}$outside -min $input_min [get_ports rst]

# Lane straps: tied at the top and never switching
set_input_delay {*}$outside 0 [get_ports lane_id[*]]
# Give the straps' paths two periods beyond the long outputs' budget, which
# only keeps their fanout trees buffered, since a strap never switches
set_max_delay [expr {2 * $period + $long_output_delay + $reference_arrival}] -from [get_ports lane_id[*]] \
    -ignore_clock_latency
# Drop the straps' hold check, since a strap never switches
set_false_path -hold -from [get_ports lane_id[*]]

# Test pins, held by case analysis above
set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]
