# SLVT share of instances

set limit_pct 35.0

foreach name {KIT_TECH_LEF KIT_CELL_LEFS CHECK_DEF} {
    if {![info exists ::env($name)]} { puts "vt: FAIL $name is not set"; exit 1 }
}
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
set macro_defs [expr {[info exists ::env(MACRO_DEFS)] ? $::env(MACRO_DEFS) : ""}]
foreach file [concat $::env(CHECK_DEF) $macro_lefs $macro_defs] {
    if {![file exists $file]} { puts "vt: FAIL missing input $file"; exit 1 }
}

# Count the cells of a block by threshold flavour. Fillers are left out and
# tap cells counted, as the stage summaries do. A cell whose name gives no
# flavour stops the check.
proc count_cells {block} {
    set counts [dict create cells 0 slvt 0 macros {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] eq "CORE_SPACER"} continue
        if {[$master isBlock]} {
            dict lappend counts macros [list [$inst getName] $name]
            continue
        }
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            puts "vt: FAIL cannot tell the threshold of $name ([$inst getName])"
            exit 1
        }
        dict incr counts cells
        if {$flavour eq "SL"} { dict incr counts slvt }
    }
    return $counts
}

proc share {slvt cells} { expr {$cells ? 100.0 * $slvt / $cells : 0.0} }

# Read the kit and the checked DEF
set lefs [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS)]
foreach lef [concat $lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set top [[[ord::get_db] getChip] getBlock]
set total [count_cells $top]
set cells [dict get $total cells]
set slvt [dict get $total slvt]
puts [format "vt: %s own cells: %d, %d SLVT (%.1f%%)" [$top getName] $cells $slvt [share $slvt $cells]]

# Count each hard macro by the DEF of its own block, read into a database of
# its own, once for every instance
set block_counts {}
foreach def $macro_defs {
    set db [odb::dbDatabase_create]
    foreach lef $lefs { odb::read_lef $db $lef }
    set block [[odb::read_def [$db getTech] $def] getBlock]
    set counts [count_cells $block]
    if {[llength [dict get $counts macros]]} {
        puts "vt: FAIL $def holds hard macros of its own, which this check does not follow"
        exit 1
    }
    dict set block_counts [$block getName] $counts
    puts [format "vt: %s from %s: %d cells, %d SLVT (%.1f%%)" [$block getName] $def \
        [dict get $counts cells] [dict get $counts slvt] [share [dict get $counts slvt] [dict get $counts cells]]]
}
set copies [dict create]
foreach macro [dict get $total macros] {
    lassign $macro inst master
    if {![dict exists $block_counts $master]} {
        puts "vt: FAIL $inst is a $master, and no DEF of $master is given"
        exit 1
    }
    incr cells [dict get $block_counts $master cells]
    incr slvt [dict get $block_counts $master slvt]
    dict incr copies $master
}
dict for {master count} $copies { puts "vt: $count instances of $master counted cell by cell" }

# Judge the share
if {$cells == 0} { puts "vt: FAIL no cells in $::env(CHECK_DEF)"; exit 1 }
set pct [share $slvt $cells]
puts [format "vt: %s in all: %d cells, %d SLVT, %.1f%% against at most %.0f%%" [$top getName] $cells $slvt $pct $limit_pct]
if {$pct > $limit_pct} {
    puts "vt: FAIL the SLVT share is over the limit"
    exit 1
}
puts "vt: PASS"
