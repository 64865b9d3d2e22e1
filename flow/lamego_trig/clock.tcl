# Top level clock tree

# The tree is built by hand from placed buffers, and the tree builder only
# makes the local tree of the control region. The builder, given the whole
# clock, picks its own topology along the row, while the lateral legs need
# tiles eight apart to share everything up to the middle of the row and the
# sixteen tile pins to match: a trunk in the strip from the corner pin to the
# middle, then a binary tree of equal branches out to the tile pins, and one
# buffered branch to the control region.

# Estimate clock wires on M5, as in the tile
set_wire_rc -clock -layer M5

set clock_cell BUFx16f_ASAP7_75t_SL
set delay_cell BUFx4_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_slew 60
set control_max_skew 20
set clock_setup_margin 0
set clock_hold_margin 4

# Find the row, the strip under it and the clock sinks
source [file join $block_dir tiles.tcl]
set design [db_block]
set tiles [lane_order]
set tile_box [[lindex $tiles 0] getBBox]
set core [$design getCoreArea]
set strip_y [expr {([to_microns [$core yMin]] + [to_microns [$tile_box yMin]]) / 2}]
set tile_pitch [to_microns [expr {[[[lindex $tiles 1] getBBox] xMin] - [$tile_box xMin]}]]

proc pin_xy {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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
set middle [expr {([lindex $level_x 0] + [lindex $level_x 1]) / 2}]
set tile_branch [list \
    [repeat_along [lindex $level 0] [list $middle $strip_y] [list [lindex $level_x 0] $strip_y] clock_tiles_left] \
    [repeat_along [lindex $level 1] [list $middle $strip_y] [list [lindex $level_x 1] $strip_y] clock_tiles_right]]

# Drive the control region's sinks from one buffer at their centre, and
# reach it from the middle of the row along the strip
set sum_x 0.0
set sum_y 0.0
foreach pin $control_sinks {
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set control_xy [list [expr {$sum_x / [llength $control_sinks]}] [expr {$sum_y / [llength $control_sinks]}]]
set control_driver [tree_buffer $control_sinks $control_xy clock_control]
set control_net [get_nets -of_objects [get_pins [get_name [get_cells -of_objects $control_driver]]/Y]]
set control_branch [repeat_along $control_driver [list $middle $strip_y] $control_xy clock_control_branch]

# Split the two branches at one root in the middle, and run the trunk to it
# from a buffer beside the corner pin, which takes the pin's weak outside
# driver off the long wire
set root [tree_buffer [concat $tile_branch [list $control_branch]] [list $middle $strip_y] clock_root]
set trunk_start [list [expr {max($clock_port, [to_microns [$core xMin]] + 1.0)}] $strip_y]
set trunk [repeat_along $root $trunk_start [list $middle $strip_y] clock_trunk]
tree_buffer [list $trunk] $trunk_start clock_port
detailed_placement
puts [format "clock: trunk from %.1f um to the middle at %.1f um, %d buffers by hand" \
    [lindex $trunk_start 0] $middle [llength $tree_cells]]

# Build the control region's own trees: the main clock behind its buffer,
# each clock gate's output, and the register port clock
set gated {}
foreach pin [get_pins -of_objects $control_net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
}
set register_clock [get_nets -of_objects [get_ports reg_clk]]

# Build the gated trees first, so that the tree of the control net sees the
# delay behind each gate and balances the gated registers with the rest.
# Built in one call, the gated registers came up to 216 ps after the others.
clock_tree_synthesis -clk_nets [concat $gated $register_clock] -buf_list $clock_buffers \
    -root_buf $clock_cell -max_slew $clock_max_slew -max_skew $control_max_skew
clock_tree_synthesis -clk_nets $control_net -buf_list $clock_buffers \
    -root_buf $clock_cell -max_slew $clock_max_slew -max_skew $control_max_skew
puts "clock: control region trees on [expr {[llength $gated] + 2}] nets, [llength $gated] behind clock gates"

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

# Return the mean arrival of the tile registers and of the control region's
# registers at SS, and print both
set control_registers [off_tiles [all_registers -clock_pins -edge_triggered -clock clk]]
proc measure_tree {} {
    estimate_parasitics -placement
    set pins [lmap pin $::tile_pins { clock_arrival $pin }]
    set slew [tcl::mathfunc::max {*}[lmap pin $::tile_pins { get_property $pin slew_max_rise }]]
    set inside [expr {$::late_derate * ([tile_tree_delay min $slew] / $::early_derate + [tile_tree_delay max $slew] / $::late_derate) / 2}]
    set tiles [expr {[mean $pins] + $inside}]
    set control [lmap pin $::control_registers { clock_arrival $pin }]
    puts [format "clock: tile pins at %.1f to %.1f ps (spread %.1f), tile registers about %.1f ps after them, at %.1f ps" \
        [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
        [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $inside $tiles]
    puts [format "clock: control registers at %.1f to %.1f ps, mean %.1f ps" \
        [tcl::mathfunc::min {*}$control] [tcl::mathfunc::max {*}$control] [mean $control]]
    list $tiles [mean $control]
}

# Balance the two branches at the root: delay the earlier one by a buffer at
# a time until the mean arrivals of tile and control registers lie within
# half a buffer's delay. The control region's tree, deep behind its clock
# gates, makes the tiles the earlier branch here.
set_propagated_clock [all_clocks]
set delays 0
set step 0.0
lassign [measure_tree] tile_mean control_mean
while {$delays < 24} {
    set early [expr {$tile_mean - $control_mean}]
    if {abs($early) <= $step / 2 && $delays} break
    if {abs($early) < 5.0} break
    if {$early > 0} {
        set control_branch [tree_buffer [list $control_branch] [list $middle $strip_y] clock_delay_control $delay_cell]
    } else {
        set tile_branch [list [tree_buffer $tile_branch [list $middle $strip_y] clock_delay_tiles $delay_cell]]
    }
    incr delays
    lassign [measure_tree] tile_now control_now
    set step [expr {abs(($tile_now - $control_now) - $early)}]
    set tile_mean $tile_now
    set control_mean $control_now
}
detailed_placement
puts [format "clock: %d delay buffers at the root, tile and control registers %.1f ps apart at SS" \
    $delays [expr {$control_mean - $tile_mean}]]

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
