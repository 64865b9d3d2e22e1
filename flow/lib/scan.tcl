# Scan insertion

# Plain flops and their scan twins, which share pins D, CLK and QN
set plain_flop_pattern {^DFFHQNx(\d)_(ASAP7_75t_\w+)$}
set scan_twin_name {SDFHx\1_\2}
set scan_flop_pattern {^SDFHx\d_ASAP7_75t_\w+$}

proc scan_block {} { return [[[ord::get_db] getChip] getBlock] }

# Return the net of a port, and make one if the port has none
proc port_net {name} {
    set block [scan_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Return the net on an instance pin, and make one if the pin has none
proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [scan_block] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# Swap every flop for its scan twin and tie its enable to the scan enable port.
# The twin has more pins, so the flop is made anew under the same name on the
# same nets. A flop with no twin stops the flow, because it could not be
# scanned, unless its instance name matches one of the unscanned patterns.
proc swap_scan_flops {enable_port {unscanned {}}} {
    set db [ord::get_db]
    set block [scan_block]
    set enable [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp $::plain_flop_pattern $master]} {
            set twin [$db findMaster [regsub $::plain_flop_pattern $master $::scan_twin_name]]
            set name [$inst getName]
            set nets {}
            foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
            odb::dbInst_destroy $inst
            set flop [odb::dbInst_create $block $twin $name]
            foreach {pin net} $nets {
                if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
            }
            [$flop findITerm SE] connect $enable
            incr swapped
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            set name [$inst getName]
            set allowed 0
            foreach pattern $unscanned {
                if {[string match $pattern $name]} { set allowed 1 }
            }
            if {!$allowed} { error "scan: $name is a $master, which has no scan twin" }
            puts "scan: $name stays a $master"
        }
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[scan_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in a snake of horizontal stripes, from the bottom stripe up.
# An odd number of stripes starts at the left and ends at the right.
proc snake_order {flops stripes} {
    set keyed {}
    foreach inst $flops { lappend keyed [list $inst {*}[inst_centre $inst]] }
    set keyed [lsort -integer -index 2 $keyed]
    set count [llength $keyed]
    set ordered {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * $count / $stripes}]
        set last [expr {($stripe + 1) * $count / $stripes - 1}]
        set row [lsort -integer -index 1 [lrange $keyed $first $last]]
        if {$stripe % 2} { set row [lreverse $row] }
        foreach entry $row { lappend ordered [lindex $entry 0] }
    }
    return $ordered
}

# Join flops from scan input port to scan output port. SDFH has only QN, so
# the chain inverts at every flop. The output port leaves the tie cell that
# held it low in the RTL.
proc stitch_chain {in_port out_port flops} {
    set block [scan_block]
    set previous [port_net $in_port]
    foreach inst $flops {
        set term [$inst findITerm SI]
        if {[$term getNet] ne "NULL"} { $term disconnect }
        $term connect $previous
        set previous [pin_net $inst QN]
    }
    set port [$block findBTerm $out_port]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {![drop_unread_tie $old] && [$old getName] eq $out_port} {
            # Rename a tie net that other pins still read, since a net named
            # like the port would read as the port's net in a netlist
            $old rename "${out_port}_tie"
        }
    }
    $port connect $previous
    puts "scan: chain $in_port to $out_port, [llength $flops] flops"
}

# Remove a net that nothing reads, with its driver where that is a tie cell
# or a buffer, and so on back through the buffer's input. Return 1 if it went.
proc drop_unread_tie {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    set drivers {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} { return 0 }
        lappend drivers [$term getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} { return 0 }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
        }
    }
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
    foreach input $inputs { drop_unread_tie $input }
    return 1
}
