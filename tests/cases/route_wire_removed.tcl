# Signal net without its wire

# Take the wire off the first routed net with two or more pins, in name order
set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap net [$block getNets] {
    expr {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 ? $net : [continue]} }]]
set net [lindex $nets 0]
odb::dbWire_destroy [$net getWire]
puts "route_check: test edit took the wire off [$net getName]"
