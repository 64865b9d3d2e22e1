# Lane tile settings

# Outline, in rows of 0.27 um and sites of 0.054 um. The height stays at 480
# rows (129.6 um), which keeps the die near 5:1 with the strip below the
# tiles. The width follows the placed cell area at 62%: 3,408 um2 after
# repair / 0.62 / 129.6 um = 42.4 um, or 785 sites, taken as 784 so that the
# width stays a multiple of 0.432 um (8 sites, 9 M5 tracks).
set site_name asap7sc7p5t
set rows 480
set sites 784
set core_margin {0.27 0.27 0.216 0.216}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set route_layers M2-M6

# Spare cells: 36 sets of 1.40 um2 (1.5% of the cell area) on a grid of
# three columns 14.1 um apart and twelve rows 10.8 um apart
set spare_columns 3
set spare_rows 12
set spare_sets [expr {$spare_columns * $spare_rows}]
# The spare flops stand behind one clock gate with its enable tied low, so
# that they draw no clock power until an ECO uses them
set spare_clock_gate_cell ICGx2_ASAP7_75t_SL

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
set place_repair_timing 1
set place_setup_margin 0

# Clock tree. The port budgets count from one register's clock arrival, so
# every port path pays OCV on the whole insertion delay of two registers. The
# tree and its clock gates are SLVT to keep that delay short: 141 ps on
# average at SS, against 207 ps in LVT with RVT gates.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_cell ICGx2_ASAP7_75t_SL
set clock_max_skew 40
set clock_max_slew 60
set clock_setup_margin 0
set clock_hold_margin 4
# Paths under 10 ps of slack after setup repair take SLVT cells, which
# leaves room for the routed wires
set vt_swap_margin 10
# Port buffers start on LVT, and the clock tree stage swaps those on paths
# under its margin to SLVT. The 1.5 GHz grade starts them on SLVT for its
# lateral legs. Under make power the SLVT port buffers of the first builds
# of this release drew 28.7 of the row's 223.5 mW with sequencing on, and
# LVT twins would have drawn 6.5 mW less.
set port_buffer_cell BUFx4f_ASAP7_75t_L

# Port buffers: the smallest size that keeps 20 ps of setup through the
# buffer and its driver at SS, which leaves the routed wires and the power
# recovery stage's 17 ps their room. The 1.5 GHz grade keeps the sizes that
# repair gives its port paths.
set port_buffer_cells {BUFx2 BUFx3 BUFx4f BUFx6f}
set port_buffer_margin 20

# Sample capture registers: 24 ps ahead of the tile's mean arrival at SS on
# the estimated wires puts the top's port registers' mean where release
# 1.2's views have it. Builds of this release gave that mean 16.6 ps later
# at SS (10.1 ps at FF) with these registers 1.7 ps ahead, and 10.8 ps
# earlier (5.6 ps at FF) with them 38 ps ahead. A leaf buffer takes about
# 35 ps, so a register moves up one within the window, and a buffer of the
# size that lands nearest the offset then drives each register moved.
set capture_clock_offset -24.0
set capture_clock_window 40.0
set capture_clock_buffers {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Routing
# Fill each flavour's rows with its own fillers and decaps, since the
# flavours sit on different implants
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
# Swap the LVT cells still left on paths under that target to SLVT in
# place, registers and hold delay cells among them: with the register clock
# gates of release 1.3 the 1.5 GHz tile's wrap inputs ended the routing at
# -6 ps, each through an LVT register and an LVT delay cell
set eco_swap_rounds 2
# Cells for the ends that the hold repair leaves, each with the setup room
# in both modes that it needs at SS with its new wire: a delay cell where
# setup has 40 ps, else the smallest buffer where it has 20 ps
set eco_pad_cells {HB1xp67_ASAP7_75t_L 40 BUFx2_ASAP7_75t_L 20}

# 1.5 GHz grade. At 667 ps the port paths lost 7 ps from placement to the
# built tree and ended the ECO at -0.1 ps with the margins above, so the tree
# stage repairs with more room and swaps more of the near paths to SLVT.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "1500"} {
    set clock_setup_margin 12
    set vt_swap_margin 16
    unset port_buffer_margin
    set port_buffer_cell BUFx4f_ASAP7_75t_SL
}
