# Router hooks by stage

# Before setup repair at placement: price the period well above area, since
# the tile has room to spare, and close every end that can meet
proc hook_place_repair {} {
    set_opt_config -area_per_period 10 -close_reachable 1
}

# Before repair on the clock tree, as at placement
proc hook_clock_repair {} {
    set_opt_config -area_per_period 10 -close_reachable 1
}
