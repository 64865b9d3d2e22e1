# Signal net with a gap in its wire

# Read the paths of the first routed net with two or more pins, in name
# order, as {layer type {point x y} {via VIA} ...}
set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap net [$block getNets] {
    expr {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 ? $net : [continue]} }]]
set net [lindex $nets 0]
set wire [$net getWire]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
set paths {}
while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
        $odb::dbWireDecoder_PATH { lappend paths [list [$decoder getLayer] [$decoder getWireType]] } \
        $odb::dbWireDecoder_POINT { lset paths end [concat [lindex $paths end] [list [concat point [$decoder getPoint]]]] } \
        $odb::dbWireDecoder_TECH_VIA { lset paths end [concat [lindex $paths end] [list [list via [$decoder getTechVia]]]] } \
        $odb::dbWireDecoder_RECT {} \
        default { error "route_check: test edit cannot copy wire op $op of [$net getName]" }
}
$decoder -delete

# Drop the longest straight segment and write the rest back. Patches are
# not copied, since the check does not follow them.
set longest -1
set length 0
for {set index 0} {$index < [llength $paths]} {incr index} {
    set points [lsearch -all -inline -index 0 [lrange [lindex $paths $index] 2 end] point]
    if {[llength $points] != 2} continue
    lassign $points a b
    set span [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
    if {$span > $length} {
        set longest $index
        set length $span
    }
}
if {$longest < 0} { error "route_check: test edit found no segment on [$net getName]" }
set encoder [odb::dbWireEncoder]
$encoder begin $wire
foreach path [lreplace $paths $longest $longest] {
    $encoder newPath [lindex $path 0] [lindex $path 1]
    foreach item [lrange $path 2 end] {
        if {[lindex $item 0] eq "point"} { $encoder addPoint [lindex $item 1] [lindex $item 2] } else { $encoder addTechVia [lindex $item 1] }
    }
}
$encoder end
$encoder -delete
puts "route_check: test edit cut [microns $length] um of [[lindex $paths $longest 0] getName] out of [$net getName]"
