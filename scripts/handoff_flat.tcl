# Flat timing of the hand-off netlists

source [file join [file dirname [info script]] flat_timing.tcl]

# Report the period that the constraints gave the main clock
puts [format "handoff: clock clk period %g ps" [get_property [get_clocks clk] period]]

# Report the worst hold paths of the whole row, beside those across tile boundaries
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -digits 1 > [file join $out hold.rpt]
puts "handoff: flat timing reports in $out"
