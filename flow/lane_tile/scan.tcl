# Lane tile scan chains

# Cut the flops by height into one group per chain, and snake each group from
# its scan input on the left edge to its scan output on the right edge
set flops [lsort -integer -index 1 [lmap inst [scan_flops] { list $inst [lindex [inst_centre $inst] 1] }]]
set inputs [port_bits scan_in]
set outputs [port_bits scan_out]
set chains [llength $inputs]
set count [llength $flops]
if {$count < $chains} { error "scan: $count flops for $chains chains" }
for {set chain 0} {$chain < $chains} {incr chain} {
    set group [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set group [lmap entry $group { lindex $entry 0 }]
    stitch_chain [lindex $inputs $chain] [lindex $outputs $chain] [snake_order $group $chain_stripes]
}
