# Top level constraints with a cut wrap leg

source constraints/lamego_trig/func.sdc

# Cut the stage 1 wrap where it leaves the lane 8 tile, so that the leg to
# lane 0 has no path left
foreach tile $row_tiles {
    if {[tile_lane $tile] == 8} {
        set_false_path -through [get_pins -of_objects $tile -filter "name =~ hold1_out*"]
    }
}
