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

# Hold repair options of the ECO. Pad only the ends that miss the margin,
# since the repair otherwise keeps slack in hand at every end near it (313
# delay cells in the tile for six ends that missed), and move no placed cell.
proc hook_eco_hold_options {} {
    return {-hold_missed_only -skip_cell_moves}
}
