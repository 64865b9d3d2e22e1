# SLVT cells of the worst path swapped to LVT

# Swap every SLVT cell off the clock network on the worst setup path of the
# functional mode at SS to its LVT twin
set_mode func
set path [lindex [find_timing_paths -path_delay max -scene ss -group_path_count 1 -endpoint_path_count 1] 0]
set swapped {}
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin is_clock]} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_SL $master] || [get_full_name $cell] in $swapped} continue
    replace_cell $cell [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    lappend swapped [get_full_name $cell]
}
puts "recover: test edit swapped [llength $swapped] cells of the worst path to LVT: [join $swapped {, }]"
