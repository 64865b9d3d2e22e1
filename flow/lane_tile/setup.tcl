# Lane tile settings

# Outline, in rows and sites of the kit's core site
set site_name asap7sc7p5t
set rows 480
set sites 664
set core_margin {0.27 0.27 0.216 0.216}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set route_layers M2-M6

# Grid
set strap_pitch 5.376

# Pins
set edge_layers {M4 M6}
set bottom_layer M5
set bottom_pin_step 0.48
set scan_enable_port scan_en

# Placement
set place_density 0.70
set chain_stripes 5
