# Hold buffer area

set limit_pct 7.0

# Hold repair names every buffer or delay cell that it inserts hold<N>, and
# no other step of the flow uses that name. Counting by name also counts
# hold buffers that later repairs resized.
set hold_name {^hold[0-9]+$}
set hold_master {^(BUF|HB)}

foreach name {KIT_TECH_LEF KIT_CELL_LEFS CHECK_DEF} {
    if {![info exists ::env($name)]} { puts "hold: FAIL $name is not set"; exit 1 }
}
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
set macro_defs [expr {[info exists ::env(MACRO_DEFS)] ? $::env(MACRO_DEFS) : ""}]
foreach file [concat $::env(CHECK_DEF) $macro_lefs $macro_defs] {
    if {![file exists $file]} { puts "hold: FAIL missing input $file"; exit 1 }
}

# Sum the cell area and the hold buffer area of a block, in um2, fillers
# left out and tap cells counted, as the stage summaries do
proc measure {block} {
    set units [expr {double([$block getDefUnits])}]
    set result [dict create area 0.0 hold_area 0.0 hold_cells 0 masters {} macros {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        if {[$master isBlock]} {
            dict lappend result macros [list [$inst getName] [$master getName]]
            continue
        }
        set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
        dict set result area [expr {[dict get $result area] + $area}]
        if {[regexp $::hold_name [$inst getName]]} {
            if {![regexp $::hold_master [$master getName]]} {
                puts "hold: FAIL [$inst getName] is a [$master getName], not a buffer or delay cell"
                exit 1
            }
            dict set result hold_area [expr {[dict get $result hold_area] + $area}]
            dict incr result hold_cells
            dict update result masters masters { dict incr masters [$master getName] }
        }
    }
    return $result
}

proc report {name result} {
    puts [format "hold: %s: %d hold buffers, %.1f um2 of %.1f um2 cell area" $name \
        [dict get $result hold_cells] [dict get $result hold_area] [dict get $result area]]
    dict for {master count} [dict get $result masters] { puts "hold:   $count $master" }
}

# Read the kit and the checked DEF
set lefs [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS)]
foreach lef [concat $lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set top [[[ord::get_db] getChip] getBlock]
set total [measure $top]
report "[$top getName] own cells" $total
set area [dict get $total area]
set hold_area [dict get $total hold_area]
set hold_cells [dict get $total hold_cells]

# Measure each hard macro by the DEF of its own block, once for every instance
set blocks {}
foreach def $macro_defs {
    set db [odb::dbDatabase_create]
    foreach lef $lefs { odb::read_lef $db $lef }
    set block [[odb::read_def [$db getTech] $def] getBlock]
    set result [measure $block]
    if {[llength [dict get $result macros]]} {
        puts "hold: FAIL $def holds hard macros of its own, which this check does not follow"
        exit 1
    }
    dict set blocks [$block getName] $result
    report "[$block getName] from $def" $result
}
foreach macro [dict get $total macros] {
    lassign $macro inst master
    if {![dict exists $blocks $master]} {
        puts "hold: FAIL $inst is a $master, and no DEF of $master is given"
        exit 1
    }
    set area [expr {$area + [dict get $blocks $master area]}]
    set hold_area [expr {$hold_area + [dict get $blocks $master hold_area]}]
    incr hold_cells [dict get $blocks $master hold_cells]
}

# Judge the share. A DEF without hold buffers is taken to come from before
# hold repair, so it cannot be judged.
if {$hold_cells == 0} {
    puts "hold: FAIL no hold buffers in $::env(CHECK_DEF); give the DEF of a stage after hold repair"
    exit 1
}
set pct [expr {100.0 * $hold_area / $area}]
puts [format "hold: %s in all: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 cell area against under %.0f%%" \
    [$top getName] $hold_cells $hold_area $pct $area $limit_pct]
if {$pct >= $limit_pct} {
    puts "hold: FAIL the hold buffer area is over the limit"
    exit 1
}
puts "hold: PASS"
