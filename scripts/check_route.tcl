# Routed layout check

proc setting {name {default -required}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "-required"} {
        puts "route_check: FAIL inputs $name is not set"
        exit 1
    }
    return $default
}

set failures 0
proc verdict {item ok detail} {
    puts "route_check: [expr {$ok ? "PASS" : "FAIL"}] $item $detail"
    if {!$ok} { incr ::failures }
}

# Name a few offenders and the count of the rest
proc some {names {shown 5}} {
    set text [join [lrange $names 0 [expr {$shown - 1}]] ", "]
    if {[llength $names] > $shown} { append text " and [expr {[llength $names] - $shown}] more" }
    return $text
}

# Run a command with its messages held back. Return whether it stopped with
# an error, its result and its messages.
proc quietly {command} {
    set stopped [catch { tee -variable text -quiet $command } result]
    list $stopped $result $text
}

# Trimmed lines of a text that match a pattern
proc messages {text {pattern .}} {
    lmap line [split $text \n] { expr {[regexp $pattern $line] && [string trim $line] ne "" ? [string trim $line] : [continue]} }
}

set def [setting ROUTE_CHECK_DEF]
set sdcs [setting ROUTE_CHECK_SDC]
set drc_report [setting ROUTE_CHECK_DRC]
set libs [concat [setting KIT_LIBS_SS] [setting MACRO_LIBS_SS ""]]
set lefs [concat [setting KIT_TECH_LEF] [setting KIT_CELL_LEFS] [setting MACRO_LEFS ""]]
set edit [setting ROUTE_CHECK_EDIT ""]
foreach file [concat $def $sdcs $libs $lefs $edit] {
    if {![file readable $file]} {
        puts "route_check: FAIL inputs cannot read $file"
        exit 1
    }
}

# Read the slow corner, the kit and the routed layout
foreach lib $libs { read_liberty $lib }
foreach lef $lefs { read_lef $lef }
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
proc microns {value} { format %.3f [expr {double($value) / $::units}] }
puts "route_check: [$block getName] from $def"

# Read the constraints as the routing stage does, after the clock tree. An
# object that matches nothing is only a warning, so every warning is kept.
set ::clock_tree_built 1
set sdc_warnings {}
set sdc_error ""
foreach sdc $sdcs {
    lassign [quietly [list read_sdc $sdc]] stopped result text
    puts -nonewline $text
    lappend sdc_warnings {*}[messages $text {^\[(WARNING|ERROR) }]
    if {$stopped} {
        set errors [messages $text {^\[ERROR }]
        set sdc_error "$sdc stopped: [expr {[llength $errors] ? [lindex $errors 0] : $result}]"
        break
    }
}
set_propagated_clock [all_clocks]

# Apply a test's edit, to see the check fail on it
if {$edit ne ""} {
    puts "route_check: applying $edit"
    source $edit
}

# Constraints that match nothing
if {$sdc_error ne ""} {
    verdict sdc 0 $sdc_error
} elseif {[llength $sdc_warnings]} {
    verdict sdc 0 "[llength $sdc_warnings] warnings while reading: [some $sdc_warnings 3]"
} else {
    verdict sdc 1 "[llength $sdcs] files read without a warning"
}

# Unconstrained endpoints, unclocked registers, loops. The command returns 1
# when it finds nothing, and its report must then be empty.
# The level may exempt names that its constraints leave untimed on purpose
# (asynchronous reset pins, scan data under a false path), each with its
# reason in the SDC. A warning is dropped only when every name under it is
# exempt.
lassign [quietly {check_setup -verbose}] stopped clean text
puts -nonewline $text
set exempt [expr {[info exists ::env(ROUTE_CHECK_EXEMPT)] ? $::env(ROUTE_CHECK_EXEMPT) : ""}]
proc is_exempt {name} {
    foreach pattern $::exempt {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set kept {}
set header ""
set names {}
foreach line [concat [split $text \n] [list "-"]] {
    if {[regexp {^\s+(\S+)$} $line -> name] && $header ne ""} {
        lappend names $name
        continue
    }
    if {$header ne ""} {
        set open [lmap name $names { expr {[is_exempt $name] ? [continue] : $name} }]
        if {![llength $names] || [llength $open]} { lappend kept "$header [join $open { }]" }
    }
    set header ""
    set names {}
    if {$line eq "-" || [string trim $line] eq ""} continue
    set header [regsub {^Warning: } $line ""]
}
if {$stopped} {
    verdict setup 0 "check_setup stopped: $clean"
} elseif {[llength $kept]} {
    verdict setup 0 [join $kept " "]
} elseif {$clean ne "1" && ![llength $exempt]} {
    verdict setup 0 "check_setup returned $clean"
} else {
    set note [expr {[llength $exempt] ? ", names exempt by the level: $exempt" : ""}]
    verdict setup 1 "[sta::endpoint_count] endpoints, none unconstrained, no unclocked register or loop$note"
}

# Legal cell placement
lassign [quietly {check_placement -verbose}] stopped result text
puts -nonewline $text
if {$stopped} {
    verdict placement 0 [some [lmap line [messages $text] { expr {[string match *DPL-0033* $line] ? [continue] : $line} }] 3]
} else {
    verdict placement 1 "[llength [$block getInsts]] instances legal"
}

# Hard macros: inside the die, on the manufacturing and site grids, apart
# from each other and from every cell
proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

set die [$block getDieArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] [box_of $inst] [$inst getPlacementStatus]]
    } elseif {[$inst isPlaced]} {
        lappend cells [list [$inst getName] [box_of $inst]]
    }
}

set problems {}
foreach macro $macros {
    lassign $macro name box status
    lassign $box x1 y1 x2 y2
    set where "at ([microns $x1], [microns $y1])"
    if {$status ni {PLACED FIRM LOCKED COVER}} { lappend problems "$name is $status" }
    if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
        lappend problems "$name $where reaches outside the die"
    }
    if {[llength [lmap value $box { expr {$value % $grid ? $value : [continue]} }]]} {
        lappend problems "$name $where is off the [microns $grid] um manufacturing grid"
    } elseif {($x1 - $row_x) % $site_width || ($y1 - $row_y) % $row_height} {
        lappend problems "$name $where is off the [microns $site_width] by [microns $row_height] um site grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        if {[overlap [lindex $macros $i 1] [lindex $macros $j 1]]} {
            lappend problems "[lindex $macros $i 0] overlaps [lindex $macros $j 0]"
        }
    }
}
set covered {}
foreach cell $cells {
    foreach macro $macros {
        if {[overlap [lindex $cell 1] [lindex $macro 1]]} { lappend covered "[lindex $cell 0] on [lindex $macro 0]" }
    }
}
if {[llength $covered]} { lappend problems "[llength $covered] cells overlap macros ([some $covered 3])" }

if {[llength $problems]} {
    verdict macros 0 [some $problems]
} elseif {[llength $macros]} {
    verdict macros 1 "[llength $macros] macros inside the die, on the grid and clear of each other and of every cell"
} else {
    verdict macros 1 "no hard macros"
}

# Supply pins on the supply nets
set stray {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$name ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            lappend stray "[$inst getName]/[[$iterm getMTerm] getName] on $name"
        }
    }
}
if {[llength $stray]} {
    verdict supply_pins 0 "[llength $stray] supply pins off VDD and VSS: [some $stray]"
} elseif {!$supply_pins} {
    verdict supply_pins 0 "no supply pins"
} else {
    verdict supply_pins 1 "$supply_pins supply pins, each on VDD or VSS"
}

# Each supply net in one piece from its terminals to every instance on it
foreach supply {VDD VSS} {
    if {[$block findNet $supply] eq "NULL"} {
        verdict power_$supply 0 "no net $supply"
        continue
    }
    lassign [quietly [list check_power_grid -net $supply]] stopped connected text
    set shapes [lmap line [messages $text {PSM-0038}] { regsub {^\[WARNING PSM-0038\] } $line "" }]
    set loose [lmap line [messages $text {PSM-0039}] { regsub {^\[WARNING PSM-0039\] } $line "" }]
    if {$stopped || $connected ne "1"} {
        puts [join [lrange [messages $text] 0 19] \n]
        verdict power_$supply 0 "[llength $shapes] shapes and [llength $loose] instance pins apart from the grid: [some [concat $shapes $loose] 1]"
    } else {
        puts -nonewline $text
        verdict power_$supply 1 "every shape and instance pin joined to the grid"
    }
}

# Signal nets: a wire on every net with two or more pins, and every pin of
# the net joined by it
proc add_node {key} {
    if {![info exists ::parent($key)]} { set ::parent($key) $key }
}
proc root {key} {
    while {$::parent($key) ne $key} {
        set ::parent($key) $::parent($::parent($key))
        set key $::parent($key)
    }
    return $key
}
proc join_nodes {a b} { set ::parent([root $a]) [root $b] }

# Decode a wire into nodes (layer x y), segments between the points of a
# path, and vias between two layers at a point. Patches are left out, since
# they only widen metal that a point already joins.
proc wire_shapes {wire} {
    set nodes {}
    set segments {}
    set vias {}
    set junctions [dict create]
    set layer ""
    set previous ""
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH {
                set layer [[$decoder getLayer] getName]
                set previous ""
            } \
            $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
                set from [$decoder getJunctionValue]
                set previous [expr {[dict exists $junctions $from] ? [dict get $junctions $from] : ""}]
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                lassign [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
                set node [list $layer $x $y]
                lappend nodes $node
                if {$previous ne ""} { lappend segments [list $previous $node] }
                set previous $node
                dict set junctions [$decoder getJunctionId] $node
            } \
            $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                lassign $previous - x y
                set layer [lindex $layers [expr {[lindex $layers 0] eq $layer}]]
                set node [list $layer $x $y]
                lappend nodes $node
                lappend vias [list $previous $node]
                set previous $node
                dict set junctions [$decoder getJunctionId] $node
            }
    }
    $decoder -delete
    list $nodes $segments $vias
}

# Pin shapes of a net, as {name {{layer x1 y1 x2 y2} ...}} for each pin
proc pin_shapes {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set shapes [lmap shape [$iterm getGeometries] {
            lassign $shape layer rect
            list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }]
        lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $shapes]
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$bterm getName] $shapes]
    }
    return $pins
}

# Return the pins that the wire leaves apart from its largest piece. A point
# on the line of another segment joins it, and a pin joins every point or
# segment that touches one of its shapes, widened by half the wire width.
proc open_pins {net} {
    array unset ::parent
    lassign [wire_shapes [$net getWire]] nodes segments vias
    foreach node $nodes { add_node $node }
    foreach via $vias { join_nodes {*}$via }

    # Join the segments and the points on them
    set lines [dict create]
    set layer_segments [dict create]
    foreach segment $segments {
        lassign $segment a b
        join_nodes $a $b
        lassign $a layer ax ay
        lassign $b - bx by
        dict lappend layer_segments $layer $segment
        if {$ax == $bx} { dict lappend lines [list $layer x $ax] [list [expr {min($ay, $by)}] [expr {max($ay, $by)}] $a] }
        if {$ay == $by} { dict lappend lines [list $layer y $ay] [list [expr {min($ax, $bx)}] [expr {max($ax, $bx)}] $a] }
    }
    set layer_nodes [dict create]
    foreach node $nodes {
        lassign $node layer x y
        dict lappend layer_nodes $layer $node
        set reach 0
        foreach {axis fixed along} [list x $x $y y $y $x] {
            if {![dict exists $lines [list $layer $axis $fixed]]} continue
            foreach span [dict get $lines [list $layer $axis $fixed]] {
                lassign $span low high member
                if {$along >= $low - $reach && $along <= $high + $reach} { join_nodes $node $member }
            }
        }
    }

    # Join each pin to the wire that touches it
    set open {}
    set touching {}
    set pieces [dict create]
    foreach pin [pin_shapes $net] {
        lassign $pin name shapes
        set key [list pin $name]
        add_node $key
        set touched 0
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            set margin [expr {[[$::tech findLayer $layer] getWidth] / 2}]
            set x1 [expr {$x1 - $margin}]
            set y1 [expr {$y1 - $margin}]
            set x2 [expr {$x2 + $margin}]
            set y2 [expr {$y2 + $margin}]
            if {[dict exists $layer_segments $layer]} {
                foreach segment [dict get $layer_segments $layer] {
                    lassign $segment a b
                    lassign $a - ax ay
                    lassign $b - bx by
                    if {min($ax, $bx) <= $x2 && max($ax, $bx) >= $x1 && min($ay, $by) <= $y2 && max($ay, $by) >= $y1} {
                        join_nodes $key $a
                        set touched 1
                    }
                }
            }
            if {[dict exists $layer_nodes $layer]} {
                foreach node [dict get $layer_nodes $layer] {
                    lassign $node - x y
                    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                        join_nodes $key $node
                        set touched 1
                    }
                }
            }
        }
        if {$touched} { lappend touching [list $key $name] } else { lappend open $name }
    }

    # Group the pins by piece once every pin has joined, since a pin can join
    # two pieces of wire that met no other way
    foreach entry $touching {
        lassign $entry key name
        dict lappend pieces [root $key] $name
    }
    set largest {}
    dict for {piece names} $pieces {
        if {[llength $names] > [llength $largest]} { set largest $names }
    }
    dict for {piece names} $pieces {
        if {$names ne $largest} { lappend open {*}$names }
    }
    return $open
}

set unrouted {}
set broken {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    incr routed
    set open [open_pins $net]
    if {[llength $open]} { lappend broken "[$net getName] at [some $open 2]" }
}
if {[llength $unrouted]} {
    verdict unrouted 0 "[llength $unrouted] signal nets with pins have no wire: [some $unrouted]"
} else {
    verdict unrouted 1 "$routed signal nets with two or more pins, each with a wire"
}
if {[llength $broken]} {
    verdict opens 0 "[llength $broken] nets leave pins apart: [some $broken 3]"
} elseif {!$routed} {
    verdict opens 0 "no routed signal net to follow"
} else {
    verdict opens 1 "every pin of the $routed routed nets joined by its wire"
}

# Violations left by the router. An empty report has none, and a line that
# is neither a violation nor indented under one stops the count.
if {![file readable $drc_report]} {
    verdict drc 0 "no report $drc_report"
} else {
    set stream [open $drc_report]
    set types [dict create]
    set violations 0
    set unread ""
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*violation type:\s*(\S.*)$} $line -> type]} {
            dict incr types [string trim $type]
            incr violations
        } elseif {![regexp {^\s} $line] || !$violations} {
            set unread "line $number '[string trim $line]'"
            break
        }
    }
    close $stream
    if {$unread ne ""} {
        verdict drc 0 "cannot read $drc_report at $unread"
    } elseif {$violations} {
        verdict drc 0 "$violations violations in $drc_report: [some [lmap {type count} $types { list $count $type }]]"
    } else {
        verdict drc 1 "no violation in $drc_report"
    }
}

if {$failures} {
    puts "route_check: $failures items failed"
    exit 1
}
puts "route_check: passed"
