# Top level settings

# Floorplan
set site_name asap7sc7p5t
set tile_master lane_tile
set lanes 16
# Tile origins step on 1.728 um in x (sites of 0.054 and the upright
# pitches 0.036, 0.048 and 0.064) and 8.64 um in y (rows of 0.27 and the
# level pitches 0.048 and 0.064), so the tiles' tracks and rows are the top's
set grid_x 1.728
set grid_y 8.64
set die_margin_x 1.728
set die_margin_y 2.16
set strip_height 6.0
set strip_density 20
set left_region_width 5.0
set channel_min 2.0
set control_utilization 0.50
# Width of the control region, frozen with the outline at 1,317 um2 of the
# top's cells at 50%. The event FIFO of release 1.2 has fewer cells, and the
# outline, pins and pin order stay those of release 1.1.
set control_region_width 20.736
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Spare cells: 20 sets of 1.40 um2 (1.8% of the cell area), twelve on a grid
# of two columns and six rows over the control region and eight in the strip
set spare_control_columns 2
set spare_control_rows 6
set spare_sets [expr {$spare_control_columns * $spare_control_rows + $lanes / 2}]

# Setup kept in hand at the register file's read data, where changes of
# the register map land as metal-only ECOs: room for a spare gate in front
# of each D pin and for the loads that the patch adds to the address
set eco_reserve_cells {u_control.u_registers.read_data*}
set eco_reserve_ps 120

# Grid
set grid_top_layer M7
set m7_straps_per_tile 3
set m7_width 0.544
set m5_pitch 2.16
set via_cut_pitch 0.08

# Pins
set bottom_layer M5
set side_layer M4
set top_layer M5
set pin_clearance 0.1
set event_span 0.5

# Register port clock: the mean arrival at its port registers at SS on the
# estimated wires. The chip's tree was balanced to release 1.2's figures,
# which put the port registers' mean at 114.0 ps in flat timing (84.7 ps at
# 1.5 GHz) and the views' earliest and latest registers at 97.3 and 108.0 ps
# (69.0 and 76.7 ps). With the banded tree by hand, the views read 9.5 ps
# (3.6 ps at 1.5 GHz) below the flat mean at the earliest register and
# 2.5 ps (2.9 ps) above it at the latest, so all three lie within 10 ps of
# release 1.2's for a flat mean of 104.0 to 115.5 ps (74.7 to 82.6 ps). Aim
# at the middle, 110.0 ps (78.6 ps), plus 9.5 ps (8.2 ps), which the routed
# wires read less than the estimate in these builds.
set register_clock_insertion 119.5
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "1500"} {
    set register_clock_insertion 86.8
}

# Main clock: the mean arrival at the sixteen tile pins at SS on the
# estimated wires, at which the clock stage aims by the sizes of the two
# delay buffers at the root. Every clk register moves with the pins; this
# figure puts the views of both grades nearest release 1.2's.
set tile_pin_insertion 393.0

# Placement
set route_layers M2-M7
set place_density 0.55
set scan_enable_port scan_en
# The reset synchronizers have an asynchronous clear and stay unscanned
set scan_unscanned {*u_reset_sync.*}
set chain_stripes 4
set place_repair_timing 1
set place_setup_margin 0

# Routing
# Fill each flavour's rows with its own fillers and decaps, as in the tile
set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Hold ECO
set eco_hold_margin 2
set eco_setup_margin 0
# Setup repair on the routed wires aims 3 ps above zero, since sign-off's
# own extraction and reference registers move the slack by a few ps
set eco_setup_target 3
# Cells for the ends that the hold repair leaves, each with the setup room
# in both modes that it needs at SS with its new wire: a delay cell where
# setup has 40 ps, else the smallest buffer where it has 30 ps. A buffer
# padded at 20 ps of room took an event_ready path from +10.4 to -0.6 ps.
set eco_pad_cells {HB1xp67_ASAP7_75t_L 40 BUFx2_ASAP7_75t_L 30}
