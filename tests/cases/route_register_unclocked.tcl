# Register without its clock

# Take the clock pin of the first register in name order off its net
set pin [lindex [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [all_registers -edge_triggered -clock_pins]] 0]
[sta::sta_to_db_pin $pin] disconnect
puts "route_check: test edit took [get_full_name $pin] off its clock net"
