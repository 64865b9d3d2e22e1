# Placed tile check

# Targets. Utilization counts cells and taps over the core, as sign-off does,
# and may lie within 3 points of the 62% target at placement.
set utilization_target 62.0
set utilization_tolerance 3.0
set top_route_layer M6
set supply_layer M6

set failures 0
proc fail {text} {
    puts "check: FAIL $text"
    incr ::failures
}
proc pass {text} { puts "check: ok   $text" }

foreach name {KIT_TECH_LEF KIT_CELL_LEFS CHECK_DEF CHECK_SETUP} {
    if {![info exists ::env($name)]} { puts "check: FAIL $name is not set"; exit 1 }
}
if {![file exists $::env(CHECK_DEF)]} { puts "check: FAIL no DEF $::env(CHECK_DEF)"; exit 1 }

# Read the block's own settings: layers, scan enable port and routing range
source $::env(CHECK_SETUP)

foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS)] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [[[ord::get_db] getChip] getBlock]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: [$block getName] from $::env(CHECK_DEF)"

# Check utilization
# The target holds for the logic. Spare cells come on top of it.
set cell_area 0.0
set spare_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} { incr unplaced }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set text [format "utilization %.1f%% against %.0f%% +- %.0f, %.1f%% with the spare cells" $utilization \
    $utilization_target $utilization_tolerance [expr {100.0 * ($cell_area + $spare_area) / $core_area}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} { fail $text } else { pass $text }
if {$unplaced} { fail "$unplaced cells are not placed" } else { pass "every cell placed" }

# Find each port's edge, layer and centre across the edge
proc port_shape {port} {
    set pins [$port getBPins]
    if {[llength $pins] != 1} { return {} }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} { return {} }
    set box [lindex $boxes 0]
    set die $::die
    set edge none
    if {[$box xMin] == [$die xMin]} { set edge left }
    if {[$box xMax] == [$die xMax]} { set edge right }
    if {[$box yMin] == [$die yMin]} { set edge bottom }
    if {[$box yMax] == [$die yMax]} { set edge top }
    set across [expr {$edge in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    return [list $edge [[$box getTechLayer] getName] $across]
}

set bottom_ports {clk rst lane_id sample scan_en test_mode}
set partners {
    {^chain(\d)_in(\[\d+\])$}      {chain\1_out\2}
    {^wrap(\d)_out(\[\d+\])$}      {wrap\1_in\2}
    {^pair_in(\[\d+\])$}           {pair_out\1}
    {^pair_wrap_out(\[\d+\])$}     {pair_wrap_in\1}
    {^result_in(\[\d+\])$}         {result_out\1}
    {^cfg_(\w+)_out(\[\d+\])?$}    {cfg_\1_in\2}
    {^scan_in(\[\d+\])$}           {scan_out\1}
}

# Check supply pins and bottom pins
set shapes {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} { fail "supply pin $name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    set shape [port_shape $port]
    if {![llength $shape]} { fail "$name has no single pin shape"; continue }
    dict set shapes $name $shape
}
set bottom_faults 0
dict for {name shape} $shapes {
    regsub {\[\d+\]$} $name {} base
    if {$base ni $bottom_ports} continue
    lassign $shape edge layer
    if {$edge ne "bottom" || $layer ne $bottom_layer} {
        fail "$name is on the $edge edge on $layer, not the bottom edge on $bottom_layer"
        incr bottom_faults
    }
}
if {!$bottom_faults} { pass "bottom pins on the bottom edge on $bottom_layer" }

# Check that facing pins pair up on one track of one side-edge layer
set paired {}
set pair_faults 0
set pair_count 0
dict for {name shape} $shapes {
    foreach {pattern partner} $partners {
        if {![regexp $pattern $name]} continue
        set other [regsub $pattern $name $partner]
        lassign $shape edge layer across
        incr pair_count
        dict set paired $name 1
        dict set paired $other 1
        if {$edge ne "left" || $layer ni $edge_layers} {
            fail "$name is on the $edge edge on $layer"
            incr pair_faults
        }
        if {![dict exists $shapes $other]} {
            fail "$name has no partner $other"
            incr pair_faults
            continue
        }
        lassign [dict get $shapes $other] other_edge other_layer other_across
        if {$other_edge ne "right" || $other_layer ne $layer || $other_across != $across} {
            fail [format "%s (left, %s, y %.3f) and %s (%s, %s, y %.3f) are not on one track" \
                $name $layer [expr {double($across) / $units}] $other $other_edge $other_layer [expr {double($other_across) / $units}]]
            incr pair_faults
        }
    }
}
if {!$pair_faults} { pass "$pair_count facing pairs on one track each" }

# Only the last results slot and the hold ports may lack a partner, and each
# stays on its edge
set result_inputs [llength [lsearch -all -regexp [dict keys $shapes] {^result_in\[}]]
dict for {name shape} $shapes {
    regsub {\[\d+\]$} $name {} base
    if {$base in $bottom_ports || [dict exists $paired $name]} continue
    lassign $shape edge layer
    if {[regexp {^result_out\[(\d+)\]$} $name -> index] && $index >= $result_inputs && $edge eq "right" && $layer in $edge_layers} continue
    # Lane 8's hold ports leave towards the neighbour that they feed
    if {[regexp {^(hold\d|pair_hold)_out\[} $name] && $edge eq "left" && $layer in $edge_layers} continue
    if {[regexp {^result_hold_out\[} $name] && $edge eq "right" && $layer in $edge_layers} continue
    fail "$name is not a bottom pin and has no facing partner"
}

# Check the routing range, in the settings and in the layout
set top_setting [lindex [split $route_layers -] end]
if {$top_setting ne $top_route_layer} { fail "route_layers ends at $top_setting" } else { pass "routing set up to $top_route_layer" }
set top_level [[[[ord::get_db] getTech] findLayer $top_route_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
        }
    }
}
dict for {name shape} $shapes {
    if {[[[[ord::get_db] getTech] findLayer [lindex $shape 1]] getRoutingLevel] > $top_level} { incr high_shapes }
}
if {$high_shapes} { fail "$high_shapes shapes above $top_route_layer" } else { pass "no shape above $top_route_layer" }

# Check that every flop is a scan flop and lies on one chain from a scan
# input to the scan output of the same index, through buffers and inverters
set flops {}
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops [regexp {^SDFH} $master]
    } elseif {[regexp {^SDFH} $master]} {
        dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
        incr plain
    }
}
if {!$plain} { pass "[dict size $flops] flops, every one a scan flop, and $spare_flops spare flops off the chains" }

proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# Scan inputs and output ports that a net reaches, through repeaters
proc chain_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            if {[[$term getMTerm] getName] eq "SI"} { lappend found $inst }
        } elseif {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[chain_loads [$out getNet]] }
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[regexp {^scan_out} [$port getName]]} { lappend found [$port getName] }
    }
    return $found
}

set chain_faults 0
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
    set net [$port getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next [chain_loads $net]
        set flop [lsearch -inline -not -regexp $next {^scan_out}]
        set outputs [lsearch -all -inline -regexp $next {^scan_out}]
        if {[llength $outputs]} { set end [lindex $outputs 0]; break }
        if {[llength $next] != 1} { fail "scan_in\[$index\]: chain forks or stops after $length flops"; incr chain_faults; break }
        set name [$flop getName]
        if {[dict get $flops $name]} { fail "scan_in\[$index\]: $name is on two chains"; incr chain_faults; break }
        dict set flops $name 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$index\]"} { fail "scan_in\[$index\] ends at $end"; incr chain_faults }
    puts "check:      chain $index, $length flops"
}
set loose [llength [lmap {name seen} $flops { if {$seen} continue; set name }]]
if {$loose} { fail "$loose scan flops are on no chain" } elseif {!$chain_faults} { pass "every scan flop on a chain" }

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: passed"
exit 0
