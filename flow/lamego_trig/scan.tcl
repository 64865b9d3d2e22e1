# Top level scan chains

# Lift the partial blockage over the strip, which served global placement
# only: the legalizer reads it as a hard one and would push the port buffers
# and the strip's taps out of their rows
foreach blockage [[scan_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

# Follow a flop's clock back through clock gates and buffers to its port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan: the clock of [$inst getName] reaches no port"
}

# Join flops after the net of a tile's scan output, and end at a port
proc stitch_after {net out_port flops} {
    set previous $net
    foreach inst $flops {
        set term [$inst findITerm SI]
        if {[$term getNet] ne "NULL"} { $term disconnect }
        $term connect $previous
        set previous [pin_net $inst QN]
    }
    set port [[scan_block] findBTerm $out_port]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        drop_unread_tie $old
    }
    $port connect $previous
    puts "scan: chain from [$net getName] to $out_port, [llength $flops] flops"
}

# Move synchronizer first stages to the head of a chain. A chain that ends
# on one fails the crossing check, which reads the scan output as a new
# crossing.
proc synchronizers_first {flops} {
    set first {}
    set rest {}
    foreach inst $flops {
        if {[string match {*sync.first*} [$inst getName]]} { lappend first $inst } else { lappend rest $inst }
    }
    return [concat $first $rest]
}

# Sort the control region's scan flops by clock
set main_flops {}
set port_flops {}
foreach inst [scan_flops] {
    switch [clock_port $inst] {
        clk { lappend main_flops $inst }
        reg_clk { lappend port_flops $inst }
        default { error "scan: [$inst getName] is clocked from [clock_port $inst]" }
    }
}

# Continue the eight main clock chains from tile 15's scan outputs, each
# through one band of the control region's height, bottom band first, as
# the tiles' scan pins stand
source [file join $block_dir tiles.tcl]
set last_tile [lindex [lane_order] end]
set outputs [port_bits scan_out]
set main_flops [lsort -integer -index 1 [lmap inst $main_flops { list $inst [lindex [inst_centre $inst] 1] }]]
set count [llength $main_flops]
set chains [llength [port_bits scan_in]]
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    set band [lrange $main_flops [expr {$chain * $count / ($chains - 1)}] [expr {($chain + 1) * $count / ($chains - 1) - 1}]]
    set band [synchronizers_first [snake_order [lmap entry $band { lindex $entry 0 }] $chain_stripes]]
    stitch_after [pin_net $last_tile "scan_out\[$chain\]"] [lindex $outputs $chain] $band
}

# Stitch the register port clock chain between its own pins on the top edge
set port_flops [synchronizers_first [snake_order $port_flops $chain_stripes]]
stitch_chain [lindex [port_bits scan_in] end] [lindex $outputs end] $port_flops

# Buffer each output at its pin, now that the scan outputs are stitched
buffer_ports -outputs

# Put a delay cell behind the register port's reset pin and the ninth
# chain's scan input. Their first flops stand beside the pins on reg_clk, and
# in the shift mode both pins may change as the tester clock rises, which
# reaches those flops about 70 ps later. The cell is also the scan input's
# port buffer, since the chain was stitched after the input buffers.
foreach port {reg_rst_n scan_in[8]} {
    set name port_delay_[string map {[ _ ] ""} $port]
    set cell [insert_buffer -buffer_cell HB3xp67_ASAP7_75t_L -net [get_name [get_nets -of_objects [get_ports $port]]] \
        -buffer_name $name -net_name $name]
    set_dont_touch $cell
}

# Let the repair that follows buffer the test pins' nets too. The constraints
# hold scan_en and test_mode by case analysis, so repair would skip them, and
# test_mode alone reaches all sixteen tiles along the row.
unset_case_analysis [get_ports {scan_en test_mode}]
set restore_case_analysis 1

# Keep the buffer trees that this repair builds on the test pins. Once the
# case analysis holds those nets again, no later timing repair sees their
# slew, and its sizing for area shrank their buffers until the scan enable
# pins of the event registers saw 384 ps at SS, over the 320 ps limit.
proc after_design_repair {} {
    set kept 0
    foreach port {scan_en test_mode} {
        set nets [list [get_nets -of_objects [get_ports $port]]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set cell [get_cells -of_objects $pin]
                    if {![string match BUF* [get_property $cell ref_name]]} continue
                    set_dont_touch $cell
                    incr kept
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                }
            }
            set nets $next
        }
    }
    puts "scan: $kept buffers of the test pins kept"
}
