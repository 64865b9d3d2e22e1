# Top level clock tree

# The tree is built by hand from placed buffers: a trunk in the strip from
# the corner pin to the middle of the row, an equal binary tree from there
# to the sixteen tile pins, and branches to the control region and to the
# registers that stand along the row. The tree builder only makes the local
# trees below these. Given the whole clock, it picks its own topology along
# the row, while the lateral legs need tiles eight apart to share everything
# up to the middle and the tile pins to match.

set clock_cell BUFx16f_ASAP7_75t_SL
set delay_cell BUFx4_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_slew 60
set control_max_skew 20
# Keep 10 ps of setup in hand after the tree: the routed wires, and the
# port budgets counted from the flat row's mean arrival, took up to 7 ps from
# the control region's paths against the estimate here
set clock_setup_margin 10
set clock_hold_margin 4

# Find the row, the strip under it and the clock sinks
source [file join $block_dir tiles.tcl]
set design [db_block]
set tiles [lane_order]
set tile_box [[lindex $tiles 0] getBBox]
set core [$design getCoreArea]
set strip_y [expr {([to_microns [$core yMin]] + [to_microns [$tile_box yMin]]) / 2}]

# Run the trunk and the control region's branch eight rows below the tile
# tree. On the same M6 tracks, the trunk took the tracks of the tree's left
# half, whose wires then jogged and ran longer, so that half came 3 to 4 ps
# later than the right one at SS in every build.
set trunk_y [expr {$strip_y - 2.16}]
set tile_pitch [to_microns [expr {[[[lindex $tiles 1] getBBox] xMin] - [$tile_box xMin]}]]

# Put each synchronizer's first stage beside its second. The placer had
# pulled the register port synchronizer's first stages down into the strip,
# next to the main clock's logic that drives them, 100 um from their second
# stages and the register port's tree, whose farthest registers they then
# were, 13 to 18 ps after the rest at SS. Beside the second stage the
# resolving net is short, and the crossing's own wire carries the distance
# under its bound.
set synchronizer_moves 0
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {![string match {*_sync.first*} $name]} continue
    set second [$design findInst [string map {_sync.first _sync.q} $name]]
    if {$second eq "NULL"} { error "clock: no second stage for synchronizer stage $name" }
    lassign [$second getLocation] x y
    $inst setLocation $x $y
    incr synchronizer_moves
}
if {!$synchronizer_moves} { error "clock: found no synchronizer first stages" }
detailed_placement
puts "clock: $synchronizer_moves synchronizer first stages put beside their second stages"

# Return a pin's centre in microns
proc pin_xy {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the tile clock pins, and every other sink of the clock port
set tile_pins [lmap tile $tiles { get_pins [$tile getName]/clk }]
proc off_tiles {pins} {
    lmap pin $pins { expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::tile_master ? [continue] : $pin} }
}
set control_sinks [off_tiles [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
set port_box [[$design findBTerm clk] getBBox]
set clock_port [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
puts [format "clock: %d tile pins, %d sinks in the control region" [llength $tile_pins] [llength $control_sinks]]

# Insert one buffer of the tree ahead of the given loads, and return its input
set tree_cells {}
proc tree_buffer {loads xy name {cell ""}} {
    if {$cell eq ""} { set cell $::clock_cell }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $xy -buffer_name $name -net_name $name]
    lappend ::tree_cells $buffer
    return [get_pins [get_name $buffer]/A]
}

# Place repeaters along a path in the strip and then up, at most one step
# apart, from the far load back to the near end; return the first input
proc repeat_along {load from to name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set along [expr {abs($x1 - $x0)}]
    set length [expr {$along + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $::repeater_step))}]
    for {set index [expr {$count - 1}]} {$index >= 1} {incr index -1} {
        set distance [expr {$length * $index / $count}]
        if {$distance <= $along} {
            set xy [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}] $y0]
        } else {
            set xy [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $along)}]]
        }
        set load [tree_buffer [list $load] $xy ${name}_$index]
    }
    return $load
}

# Build the binary tree under the strip: each buffer stands halfway between
# the two branches it drives, so every tile pin sees the same wire and cells.
# Branches longer than a repeater step get repeaters, and the last two
# branches are left for the root.
set repeater_step 120.0
set level $tile_pins
set level_x [lmap pin $tile_pins { lindex [pin_xy $pin] 0 }]
set span 2
while {[llength $level] > 2} {
    set next {}
    set next_x {}
    foreach {left right} $level {left_x right_x} $level_x {
        set x [expr {($left_x + $right_x) / 2}]
        set name clock_tiles${span}_[llength $next]
        set left [repeat_along $left [list $x $strip_y] [list $left_x $strip_y] ${name}_left]
        set right [repeat_along $right [list $x $strip_y] [list $right_x $strip_y] ${name}_right]
        lappend next [tree_buffer [list $left $right] [list $x $strip_y] $name]
        lappend next_x $x
    }
    set level $next
    set level_x $next_x
    set span [expr {2 * $span}]
}
# The repeaters of the two last branches fall halfway between the middle
# and the quarters, where the tree's own buffers for tiles 4 to 7 and 8 to
# 11 stand. Put them a row below the tree: in the same row the legalizer
# had moved one of those buffers a row up, whose wires then jogged between
# tracks, and tiles 8 to 11 came 4.5 ps after the rest at SS.
set middle [expr {([lindex $level_x 0] + [lindex $level_x 1]) / 2}]
set row_height [to_microns [[[lindex [$design getRows] 0] getSite] getHeight]]
set branch_y [expr {$strip_y - $row_height}]
set tile_branch [list \
    [repeat_along [lindex $level 0] [list $middle $branch_y] [list [lindex $level_x 0] $branch_y] clock_tiles_left] \
    [repeat_along [lindex $level 1] [list $middle $branch_y] [list [lindex $level_x 1] $branch_y] clock_tiles_right]]

# Return the centre of a group of pins
proc centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Sort the sinks: clock gates, registers more than three tile pitches out
# along the row, and the rest, which include the registers that spill into
# the strip under the last tiles
set control_left [to_microns [[[lindex $tiles end] getBBox] xMax]]
set gate_pins {}
set plain_pins {}
set row_pins {}
foreach pin $control_sinks {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend gate_pins $pin
    } elseif {[lindex [pin_xy $pin] 0] < $control_left - 3 * $tile_pitch} {
        lappend row_pins $pin
    } else {
        lappend plain_pins $pin
    }
}
set gated [lmap pin $gate_pins { get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] }]
set gated_registers [lmap net $gated { get_pins -of_objects $net -filter "direction == input" }]
set gated_registers [concat {*}$gated_registers]
set gate_loads [dict create]
foreach pin $gate_pins net $gated {
    dict set gate_loads [get_full_name $pin] [get_pins -of_objects $net -filter "direction == input"]
}

# Drive the control region's clock gates and its other sinks from a buffer
# each at their centre, split from one buffer between them, and reach that
# from the middle of the row along the strip. The gates get their own
# buffer so that they are clocked early, since the registers behind them
# wait for the gate and its tree.
set gates_xy [centre $gate_pins]
set plain_xy [centre $plain_pins]
set gates_branch [list [tree_buffer $gate_pins $gates_xy clock_gates]]

# Drive the plain sinks in four bands up the control region, a buffer
# each, so that each of the builder's trees spans a quarter of the region's
# height. The sinks in the strip under the last tiles get a band of their
# own: in the lowest band they had stretched its tree along the strip, and
# its registers came 35 to 40 ps after the other three bands' at SS, the
# latest of the top's clock views. The strip's band does not hang from the
# bands' common buffer up in the region, but from the control branch, which
# runs along the strip under it, and is delayed to the region's registers
# further on.
set control_bands 4
set tile_bottom [to_microns [$tile_box yMin]]
proc strip_split {pins} {
    set strip {}
    set region {}
    foreach pin $pins {
        if {[lindex [pin_xy $pin] 1] < $::tile_bottom} { lappend strip $pin } else { lappend region $pin }
    }
    list $strip $region
}
proc by_height {pins} {
    lsort -command {apply {{a b} { expr {[lindex [pin_xy $a] 1] < [lindex [pin_xy $b] 1] ? -1 : 1} }}} $pins
}
lassign [strip_split $plain_pins] strip_pins region_pins
set region_pins [by_height $region_pins]
set band_size [expr {int(ceil([llength $region_pins] / double($control_bands)))}]
set band_inputs {}
for {set band 0} {$band < $control_bands} {incr band} {
    set pins [lrange $region_pins [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    lappend band_inputs [tree_buffer $pins [centre $pins] clock_control_band$band]
}
set strip_branch {}
if {[llength $strip_pins]} {
    set strip_xy [centre $strip_pins]
    set strip_branch [list [tree_buffer $strip_pins $strip_xy clock_control_strip]]
}
puts [format "clock: %d plain sinks in %d bands up the control region, %d in the strip under the tiles" \
    [llength $region_pins] $control_bands [llength $strip_pins]]
set plain_nets [lmap pin $band_inputs { get_nets -of_objects [get_pins [get_name [get_cells -of_objects $pin]]/Y] }]
set plain_branch [list [tree_buffer $band_inputs $plain_xy clock_control]]
set split_xy [list [expr {([lindex $gates_xy 0] + [lindex $plain_xy 0]) / 2}] \
    [expr {([lindex $gates_xy 1] + [lindex $plain_xy 1]) / 2}]]
set split [tree_buffer [concat $gates_branch $plain_branch] $split_xy clock_control_split]
set control_branch [list [repeat_along $split [list $middle $trunk_y] $split_xy clock_control_branch]]

# Hang the strip's band from the output of the control branch's repeater
# nearest to it. From the bands' common buffer, its wire would run down the
# region and along the strip, 200 um where the placer puts sinks under the
# last tiles, which then come about 28 ps after the region's registers at
# FF, later than any register of release 1.2's views.
if {[llength $strip_branch]} {
    set tap {}
    foreach cell $tree_cells {
        if {![string match clock_control_branch_* [get_name $cell]]} continue
        lassign [pin_xy [get_pins [get_name $cell]/Y]] x y
        set distance [expr {abs($x - [lindex $strip_xy 0]) + abs($y - [lindex $strip_xy 1])}]
        if {![llength $tap] || $distance < [lindex $tap 1]} { set tap [list $cell $distance] }
    }
    if {![llength $tap]} { error "clock: the control branch has no repeater for the strip's band to hang from" }
    set strip_term [sta::sta_to_db_pin [lindex $strip_branch 0]]
    $strip_term disconnect
    $strip_term connect [[sta::sta_to_db_pin [get_pins [get_name [lindex $tap 0]]/Y]] getNet]
    puts [format "clock: the strip's band hangs from %s, %.1f um from the strip sinks' centre" \
        [get_name [lindex $tap 0]] [lindex $tap 1]]
}

# Drive the registers that stand along the row, away from the control
# region (the tiles' reset registers under their tiles), from a branch of
# their own in the middle, which the builder fans out
set row_branch [list [tree_buffer $row_pins [list $middle $strip_y] clock_row]]
set row_net [get_nets -of_objects [get_pins [get_name [get_cells -of_objects [lindex $row_branch 0]]]/Y]]

# Split the branches at two roots side by side in the middle, both on the
# trunk's last net: one for the two halves of the tile tree and the row's
# registers, whose buffer stands at the middle too, and one for the control
# region, whose branch runs off to the right, so that the net between the
# halves carries nothing else. Run the trunk to the roots from a buffer
# beside the corner pin, which takes the pin's weak outside driver off the
# long wire.
set root [tree_buffer [concat $tile_branch $row_branch] [list $middle $strip_y] clock_root]
set control_root [tree_buffer $control_branch [list $middle $strip_y] clock_root_control]
set trunk_start [list [expr {max($clock_port, [to_microns [$core xMin]] + 1.0)}] $trunk_y]
set trunk [repeat_along $root $trunk_start [list $middle $strip_y] clock_trunk]
set control_term [sta::sta_to_db_pin $control_root]
$control_term disconnect
$control_term connect [[sta::sta_to_db_pin $root] getNet]
tree_buffer [list $trunk] $trunk_start clock_port

# Keep the trunk and branches on M6 and M7, which the tiles leave to the
# top. On the estimate of M2 to M7, the corner-to-control path was 150 ps
# longer.
set tree_nets [lmap cell $tree_cells { get_nets -of_objects [get_pins [get_name $cell]/Y] }]
lappend tree_nets [get_nets -of_objects [get_ports clk]]
set trunk_nets [lmap net $tree_nets { expr {$net in [concat $plain_nets $row_net] ? [continue] : $net} }]
set_net_routing -layers M6-M7 $trunk_nets

# Route the trunk and the tile tree at three times the spacing, since the
# coupling of their neighbours, which extraction lumps at a few nodes, had
# spread the sixteen tile clock pins over 6 to 12 ps
create_ndr -name clock_trunk_spacing -spacing {M6:M7 *3}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk_spacing -net [get_full_name $net]
}
detailed_placement
puts [format "clock: trunk from %.1f um to the middle at %.1f um, %d buffers by hand" \
    [lindex $trunk_start 0] $middle [llength $tree_cells]]

# Build the control region's trees behind each clock gate
clock_tree_synthesis -clk_nets $gated -buf_list $clock_buffers \
    -root_buf $clock_cell -max_slew $clock_max_slew -max_skew $control_max_skew
clock_tree_synthesis -clk_nets [concat $plain_nets $row_net] -buf_list $clock_buffers \
    -root_buf $clock_cell -max_slew $clock_max_slew -max_skew $control_max_skew
puts "clock: control region trees on [expr {[llength $gated] + 1}] nets, [llength $gated] behind clock gates"

# Take the view's earliest path, written with the early derate, and its
# latest, written with the late one, to the late derate of the top's arrivals
set early_derate 0.95
set late_derate 1.05

# Read the delay from the tile's clock pin to its registers, earliest or
# latest, from the slow view at a given slew at the pin
set tile_view [read [set file [open [lindex [setting MACRO_LIBS_SS] 0]]]]
close $file
proc tile_tree_delay {kind slew} {
    set pattern {pin\("clk"\).*?timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"}
    if {![regexp [string map [list KIND $kind] $pattern] $::tile_view -> template values]} {
        error "clock: the tile view has no ${kind}_clock_tree_path"
    }
    set pattern {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}
    regexp [string map [list TEMPLATE $template] $pattern] $::tile_view -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    set share [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $values [expr {$index - 1}]] + $share * ([lindex $values $index] - [lindex $values [expr {$index - 1}]])}
}

# Late arrival, which the slow corner gives, since the early one would come
# from the fast corner
proc clock_arrival {pin} { get_property $pin arrival_max_rise }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Return the mean arrival at SS of the tile registers, from their pins and
# the view, and of a list of registers
set control_registers [off_tiles [all_registers -clock_pins -edge_triggered -clock clk]]
set control_registers [lmap pin $control_registers { expr {$pin in $row_pins ? [continue] : $pin} }]
set plain_registers [lmap pin $control_registers { expr {$pin in $gated_registers ? [continue] : $pin} }]
# The tile's views give only its earliest and latest register, so take the
# mean where the tile's own timing puts it between the two. The midpoint had
# put the tiles' registers 13 to 16 ps early after routing.
set tile_clock [read [set file [open [setting TILE_CLOCK]]]]
close $file
if {![regexp {share ([0-9.]+)} $tile_clock -> tile_share]} { error "clock: [setting TILE_CLOCK] gives no share" }
puts "clock: the tile's mean register arrival lies [format %.2f $tile_share] of the way from its earliest to its latest"
proc tile_registers {} {
    set pins [lmap pin $::tile_pins { clock_arrival $pin }]
    set slew [tcl::mathfunc::max {*}[lmap pin $::tile_pins { get_property $pin slew_max_rise }]]
    set earliest [expr {[tile_tree_delay min $slew] / $::early_derate}]
    set latest [expr {[tile_tree_delay max $slew] / $::late_derate}]
    set inside [expr {$::late_derate * ($earliest + $::tile_share * ($latest - $earliest))}]
    expr {[mean $pins] + $inside}
}
proc registers {pins} { mean [lmap pin $pins { clock_arrival $pin }] }

# Build the register port clock's tree by hand. The chip's tree was
# balanced to the insertion that release 1.2's views give from reg_clk, and
# the tree builder's own trees put it anywhere from 80 to 118 ps at SS from
# one build to the next. A buffer for each quarter of the registers, sorted
# by height, drives them from their centre, one buffer beside the pin drives
# those, and delay buffers ahead of it make up the rest, one at a time, while
# the registers' mean arrival lies more than half a buffer short of the
# target. The pin thus drives one buffer's input, in flat timing as in the
# views: with the pin on the long wire to a buffer at the registers' centre,
# the 1.5 GHz views read 30 ps below flat timing, which drives the pin with
# the chip's cell. As on the main clock, sinks in the strip, should the
# placer leave any there, get a buffer of their own.
set register_sinks [get_pins -of_objects [get_nets -of_objects [get_ports reg_clk]] -filter "direction == input"]
lassign [strip_split $register_sinks] register_strip register_region
set register_region [by_height $register_region]
set register_bands {}
set band_size [expr {int(ceil([llength $register_region] / double($control_bands)))}]
for {set band 0} {$band < $control_bands} {incr band} {
    set pins [lrange $register_region [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    if {[llength $pins]} { lappend register_bands [tree_buffer $pins [centre $pins] clock_register_band$band] }
}
if {[llength $register_strip]} {
    lappend register_bands [tree_buffer $register_strip [centre $register_strip] clock_register_strip]
}
puts [format "clock: reg_clk sinks in %d bands, %d of them in the strip under the tiles" \
    [llength $register_bands] [llength $register_strip]]
set register_port_box [[$design findBTerm reg_clk] getBBox]
set register_port_xy [list [to_microns [expr {([$register_port_box xMin] + [$register_port_box xMax]) / 2}]] \
    [to_microns [expr {([$register_port_box yMin] + [$register_port_box yMax]) / 2}]]]
set register_root [tree_buffer $register_bands $register_port_xy clock_register]
set_propagated_clock [get_clocks reg_clk]
set register_delays 0
set register_step 0.0
estimate_parasitics -placement
set register_mean [registers $register_sinks]
while {$register_delays < 8 && $register_mean < $register_clock_insertion - $register_step / 2} {
    set previous_root $register_root
    set register_root [tree_buffer [list $register_root] $register_port_xy clock_register_delay $delay_cell]
    incr register_delays
    estimate_parasitics -placement
    set now [registers $register_sinks]

    # Take a buffer back that lands further past the target than the mean
    # stood short of it: each buffer also moves the wire from the pin, so the
    # steps grow, and at 1.5 GHz a second buffer had gone from 15 to 33 ps
    if {$now - $register_clock_insertion > $register_clock_insertion - $register_mean} {
        set buffer [[sta::sta_to_db_pin $register_root] getInst]
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        foreach term [$output_net getITerms] {
            if {[$term getInst] ne $buffer} {
                $term disconnect
                $term connect $input_net
            }
        }
        set ::tree_cells [lmap cell $::tree_cells { expr {[get_name $cell] eq [$buffer getName] ? [continue] : $cell} }]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        set register_root $previous_root
        incr register_delays -1
        estimate_parasitics -placement
        set register_mean [registers $register_sinks]
        break
    }
    set register_step [expr {$now - $register_mean}]
    set register_mean $now
}

# Trim the last delay buffer by its size, since a whole buffer moves the mean
# by 15 to 20 ps
set register_trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
if {$register_delays} {
    set last [get_cells -of_objects $register_root]
    set best [list [get_property $last ref_name] [expr {abs($register_mean - $register_clock_insertion)}]]
    foreach master $register_trim_cells {
        replace_cell $last $master
        estimate_parasitics -placement
        set gap [expr {abs([registers $register_sinks] - $register_clock_insertion)}]
        if {$gap < [lindex $best 1]} { set best [list $master $gap] }
    }
    replace_cell $last [lindex $best 0]
    estimate_parasitics -placement
    set register_mean [registers $register_sinks]
} else {
    # With no delay buffer, size the buffer beside the pin instead, among
    # those strong enough for the wire to the bands
    set root_cells {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set root_cell [get_cells -of_objects $register_root]
    set best [list [get_property $root_cell ref_name] [expr {abs($register_mean - $register_clock_insertion)}]]
    foreach master $root_cells {
        replace_cell $root_cell $master
        estimate_parasitics -placement
        set gap [expr {abs([registers $register_sinks] - $register_clock_insertion)}]
        if {$gap < [lindex $best 1]} { set best [list $master $gap] }
    }
    replace_cell $root_cell [lindex $best 0]
    estimate_parasitics -placement
    set register_mean [registers $register_sinks]
    puts "clock: reg_clk's buffer beside the pin sized to [lindex $best 0]"
}
puts [format "clock: reg_clk to %d registers through %d delay buffers, the last %s, mean %.1f ps at SS against %.1f ps" \
    [llength $register_sinks] $register_delays [expr {$register_delays ? [get_property [get_cells -of_objects $register_root] ref_name] : "none"}] \
    $register_mean $register_clock_insertion]

# Delay the earlier of two branches by a buffer at a time until the mean
# arrivals of their registers lie within half a buffer's delay
proc balance {first_name second_name first_measure second_measure xy} {
    upvar 1 $first_name first $second_name second
    array set delays [list $first_name 0 $second_name 0]
    set step 0.0
    estimate_parasitics -placement
    set gap [expr {[{*}$second_measure] - [{*}$first_measure]}]
    while {$delays($first_name) + $delays($second_name) < 24 && abs($gap) >= 5.0
            && !($delays($first_name) + $delays($second_name) && abs($gap) <= $step / 2)} {
        if {$gap > 0} {
            set first [list [tree_buffer $first $xy clock_delay_$first_name $::delay_cell]]
            incr delays($first_name)
        } else {
            set second [list [tree_buffer $second $xy clock_delay_$second_name $::delay_cell]]
            incr delays($second_name)
        }
        estimate_parasitics -placement
        set now [expr {[{*}$second_measure] - [{*}$first_measure]}]
        set step [expr {abs($now - $gap)}]
        set gap $now
    }
    set names [lmap name [list $first_name $second_name] { string map {_branch "" _ " "} $name }]
    puts [format "clock: %s and %s branches balanced with %d and %d delay buffers, the %s %.1f ps later at SS" \
        {*}$names $delays($first_name) $delays($second_name) [lindex $names 1] $gap]
}

# Balance the gated registers against the plain ones in the control region,
# then the tiles against the control region at the root. The control
# region's tree, deep behind its clock gates, makes the tiles the earlier
# branch here.
set_propagated_clock [all_clocks]
# Delay each clock gate whose registers come more than a window before
# the gated registers' mean, by a buffer ahead of its clock pin, sized to
# bring them nearest to that mean. All gates take the clock from one
# buffer, and the builder's trees below them differ: the register file's
# small gates put their registers 30 ps before the largest, and the command
# registers were the earliest of the top's clock views. A whole buffer had
# moved a gate by 20 to 33 ps, past the mean.
set gate_window 8.0
estimate_parasitics -placement
set gated_mean [registers $gated_registers]
set gate_delays 0
foreach gate_pin $gate_pins {
    set loads [dict get $gate_loads [get_full_name $gate_pin]]
    if {![llength $loads]} continue
    set before [expr {$gated_mean - [registers $loads]}]
    if {$before <= $gate_window} continue
    set gate [get_cells -of_objects $gate_pin]
    set name clock_gate_delay_[string map {/ _ . _ [ _ ] _} [get_name $gate]]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $gate_pin -location [pin_xy $gate_pin] \
        -buffer_name $name -net_name $name]
    lappend tree_cells $buffer
    set best {}
    foreach master $register_trim_cells {
        replace_cell $buffer $master
        estimate_parasitics -placement
        set gap [expr {abs($gated_mean - [registers $loads])}]
        if {![llength $best] || $gap < [lindex $best 1]} { set best [list $master $gap] }
    }
    replace_cell $buffer [lindex $best 0]
    estimate_parasitics -placement
    incr gate_delays
    puts [format "clock: %s delayed by a %s, its %d registers from %.1f to %.1f ps before the gated mean at SS" \
        [get_full_name $gate] [lindex $best 0] [llength $loads] $before [expr {$gated_mean - [registers $loads]}]]
}
puts "clock: $gate_delays delay buffers ahead of clock gates"
set region_registers [lmap pin $plain_registers { expr {$pin in $strip_pins ? [continue] : $pin} }]
balance gates_branch plain_branch [list registers $gated_registers] [list registers $region_registers] $split_xy

# Delay the strip's band, a buffer at a time, until its registers' mean
# reaches the plain registers' in the region, then size the last buffer, or
# take it out, to bring the two nearest
if {[llength $strip_branch]} {
    set strip_registers [lmap pin $plain_registers { expr {$pin in $strip_pins ? $pin : [continue]} }]
    proc strip_gap {} { expr {[registers $::region_registers] - [registers $::strip_registers]} }
    estimate_parasitics -placement
    set strip_before [strip_gap]
    set strip_delays {}
    set gap $strip_before
    set previous $gap
    while {$gap > 0 && [llength $strip_delays] < 16} {
        set strip_branch [list [tree_buffer $strip_branch $strip_xy clock_delay_strip $delay_cell]]
        lappend strip_delays [get_cells -of_objects [lindex $strip_branch 0]]
        estimate_parasitics -placement
        set previous $gap
        set gap [strip_gap]
    }
    if {[llength $strip_delays]} {
        set last [lindex $strip_delays end]
        set best [list [get_property $last ref_name] $gap]
        foreach master $register_trim_cells {
            replace_cell $last $master
            estimate_parasitics -placement
            set now [strip_gap]
            if {abs($now) < abs([lindex $best 1])} { set best [list $master $now] }
        }
        if {abs($previous) < abs([lindex $best 1])} {
            set buffer [sta::sta_to_db_inst $last]
            set input_net [[$buffer findITerm A] getNet]
            set output_net [[$buffer findITerm Y] getNet]
            foreach term [$output_net getITerms] {
                if {[$term getInst] ne $buffer} {
                    $term disconnect
                    $term connect $input_net
                }
            }
            set tree_cells [lmap cell $tree_cells { expr {[get_name $cell] eq [$buffer getName] ? [continue] : $cell} }]
            set strip_delays [lrange $strip_delays 0 end-1]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
            set best [list none $previous]
        } else {
            replace_cell $last [lindex $best 0]
        }
        estimate_parasitics -placement
    }
    puts [format "clock: the strip's %d registers delayed by %d buffers, the last %s, from %.1f to %.1f ps before the region's plain registers at SS" \
        [llength $strip_registers] [llength $strip_delays] [lindex $best 0] $strip_before [strip_gap]]
}
balance row_branch tile_branch [list registers $row_pins] tile_registers [list $middle $strip_y]
set row_side_branch [concat $tile_branch $row_branch]
balance row_side_branch control_branch tile_registers [list registers $control_registers] [list $middle $strip_y]

# Trim the last delay buffer between the row and the control region by its
# size. A whole buffer there moves the control region by 20 to 50 ps, which
# had left it up to 26 ps off the tiles' registers, and so the row's mean as
# far from the top's own, from which flat timing and sign-off count the port
# budgets.
set trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
proc control_gap {} { expr {[registers $::control_registers] - [tile_registers]} }
proc trim_root {} {
    set delays [lsort [lmap cell $::tree_cells { expr {[string match clock_delay_row_side_branch* [get_name $cell]]
        || [string match clock_delay_control_branch* [get_name $cell]] ? [get_name $cell] : [continue]} }]]
    if {![llength $delays]} return
    set last [lindex $delays end]
    estimate_parasitics -placement
    set best [list [get_property [get_cells $last] ref_name] [control_gap]]
    foreach master $::trim_cells {
        replace_cell [get_cells $last] $master
        estimate_parasitics -placement
        set gap [control_gap]
        if {abs($gap) < abs([lindex $best 1])} { set best [list $master $gap] }
    }
    replace_cell [get_cells $last] [lindex $best 0]
    estimate_parasitics -placement
    puts [format "clock: %s trimmed to %s, the control region %.1f ps from the tiles' registers at SS" \
        $last [lindex $best 0] [control_gap]]
}
trim_root

# Bring the tile pins, and with them every register, nearest the insertion
# that holds the views of release 1.2 (setup.tcl). Where both the row side
# and the control region carry a delay buffer at the root, their sizes are
# chosen together: of the pairs that keep the control region within 3 ps of
# the tiles' registers, the one that brings the pins nearest the target.
# The balance alone leaves the pins wherever its last whole buffer falls.
# The buffer beside the pin keeps its size: a smaller one takes the pins
# earlier on this estimate, whose pin has the chip's weak driver, but later
# in the views, whose pin has a 40 ps ramp.
set root_gap_window 3.0
proc tile_pin_error {} {
    estimate_parasitics -placement
    expr {[mean [lmap pin $::tile_pins { clock_arrival $pin }]] - $::tile_pin_insertion}
}
proc root_delays {side} {
    lmap cell $::tree_cells { expr {[string match clock_delay_${side}_branch* [get_name $cell]] ? $cell : [continue]} }
}
set error_before [tile_pin_error]
set error $error_before
set root_sizes "as balanced"
if {[llength [root_delays row_side]] && [llength [root_delays control]]} {
    set row_side [lindex [root_delays row_side] end]
    set control [lindex [root_delays control] end]
    set best [list [get_property $row_side ref_name] [get_property $control ref_name] [control_gap] $error]
    foreach row_master $trim_cells {
        replace_cell $row_side $row_master
        foreach control_master $trim_cells {
            replace_cell $control $control_master
            set now [tile_pin_error]
            set gap [control_gap]
            if {abs($gap) <= $root_gap_window && abs($now) < abs([lindex $best 3])} {
                set best [list $row_master $control_master $gap $now]
            }
        }
    }
    replace_cell $row_side [lindex $best 0]
    replace_cell $control [lindex $best 1]
    set error [tile_pin_error]
    set root_sizes [format "%s on the row side and %s on the control side, the control region %.1f ps from the tiles' registers" \
        {*}[lrange $best 0 2]]
}
puts [format "clock: tile pins %+.1f ps from the target of %.1f ps at SS, from %+.1f ps: root delays %s" \
    $error $tile_pin_insertion $error_before $root_sizes]
detailed_placement
estimate_parasitics -placement
set pins [lmap pin $tile_pins { clock_arrival $pin }]
set control [lmap pin $control_registers { clock_arrival $pin }]
set row [lmap pin $row_pins { clock_arrival $pin }]
puts [format "clock: tile pins at %.1f to %.1f ps, tile registers about %.1f ps, control registers %.1f to %.1f ps, row registers %.1f to %.1f ps at SS" \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [tile_registers] \
    [tcl::mathfunc::min {*}$control] [tcl::mathfunc::max {*}$control] \
    [tcl::mathfunc::min {*}$row] [tcl::mathfunc::max {*}$row]]

# Find the control region's registers on the event ports
set port_cells {}
foreach pin [concat [get_fanout -from [get_ports event_ready] -endpoints_only] \
        [get_fanin -to [get_ports {event_valid event_trigger event_data[*]}] -startpoints_only]] {
    if {![get_property $pin is_port]} { lappend port_cells [get_full_name [get_cells -of_objects $pin]] }
}
proc port_registers {pins} {
    lmap pin $pins { expr {[get_full_name [get_cells -of_objects $pin]] in $::port_cells ? $pin : [continue]} }
}

# Delay the clock gates whose event port registers come early, by buffers
# ahead of the gate's clock pin, so that the gate's enable, which event_ready
# drives for the head slot, gets the same later edge. The FIFO's
# output slot sits behind a gate and the event flags on the plain tree. The
# port budgets count from the mean arrival at all of the top's registers, and
# every port register must lie within 5% of the period of it, so the gated
# ones are brought to that mean and not to the plain port registers, which
# the plain tree already puts 20 to 30 ps after it.
set plain_ports [port_registers $plain_registers]
set top_registers [concat $control_registers $row_pins]
foreach gate_pin $gate_pins {
    set gate [get_cells -of_objects $gate_pin]
    set loads [port_registers [dict get $gate_loads [get_full_name $gate_pin]]]
    if {![llength $loads] || ![llength $plain_ports]} continue
    set added 0
    estimate_parasitics -placement
    set gap [expr {[registers $top_registers] - [registers $loads]}]
    while {$gap > 10.0 && $added < 8} {
        set name clock_port_delay_[incr added]_[string map {/ _ . _ [ _ ] _} [get_name $gate]]
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $gate_pin -location [pin_xy $gate_pin] \
            -buffer_name $name -net_name $name]
        lappend tree_cells $buffer
        estimate_parasitics -placement
        set gap [expr {[registers $top_registers] - [registers $loads]}]
    }
    if {$added} {
        puts [format "clock: %s delayed by %d buffers, its %d event port registers %.1f ps before the mean at SS" \
            [get_full_name $gate] $added [llength $loads] $gap]
    }
}
detailed_placement

# Clock the registers that event_ready reaches ahead of the mean arrival.
# Its minimum input delay is 0 from that mean, so a capture register clocked
# after it needs hold padding at FF, which costs about three times as much
# delay at SS. Bring the plain registers that launch the event outputs within
# 15 ps after the mean, which the port register window needs. Each register
# moves up its clock path, a buffer at a time, while its arrival stays within
# 15 ps before the mean: after routing they came 10 ps earlier against the
# mean than on this estimate, and at 20 ps they were the earliest registers
# of the top's clock views.
set ready_window 15.0
set port_targets [dict create]
foreach pin [get_fanout -from [get_ports event_ready] -endpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set port_targets [get_full_name [get_cells -of_objects $pin]] -10.0
}
foreach pin [get_fanin -to [get_ports {event_valid event_trigger event_data[*]}] -startpoints_only] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_targets $name]} { dict set port_targets $name 15.0 }
}
estimate_parasitics -placement
set mean_arrival [registers $top_registers]
dict for {name target} $port_targets {
    if {[string match ICG* [get_property [get_cells $name] ref_name]]} continue
    set clock_pin [get_pins -quiet $name/CLK]
    if {![llength $clock_pin] || $clock_pin in $gated_registers} continue
    if {[clock_arrival $clock_pin] <= $mean_arrival + $target} continue
    set term [sta::sta_to_db_pin $clock_pin]
    set moves 0
    while {[clock_arrival $clock_pin] > $mean_arrival + $target} {
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set upstream [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
        if {$upstream < $mean_arrival - $ready_window} break
        $term disconnect
        $term connect [$input getNet]
        incr moves
        estimate_parasitics -placement
    }
    puts [format "clock: %s moved up %d buffers, %.1f ps from the mean at SS" \
        [get_full_name $clock_pin] $moves [expr {[clock_arrival $clock_pin] - $mean_arrival}]]
}

# Keep the hand-built tree as it is through repair
set_dont_touch $tree_cells
foreach cell $tree_cells {
    set_dont_touch [get_nets -of_objects [get_pins [get_name $cell]/Y]]
}

# Keep repair off the abutted nets between tiles: the channels have no room
# for a cell, and any buffer would take the net off its track
set abutted 0
foreach net [$design getNets] {
    if {[llength [$net getBTerms]]} continue
    set terms [$net getITerms]
    if {[llength $terms] < 2} continue
    set joined 1
    foreach term $terms {
        if {![[[$term getInst] getMaster] isBlock]} { set joined 0; break }
    }
    if {$joined} {
        set_dont_touch [get_nets [$net getName]]
        incr abutted
    }
}
puts "clock: $abutted abutted nets between tiles kept from repair"

# Write the parasitics estimate of the top's nets for flat timing once the
# stage is saved, since the repair that follows this file still changes them
proc write_flat_parasitics {args} {
    estimate_parasitics -placement -spef_file [file join $::stage_dir $::block.spef]
    puts "clock: wrote the parasitics estimate for flat timing"
}
trace add execution save_stage leave write_flat_parasitics
