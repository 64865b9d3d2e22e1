# Top level floorplan

proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# Find the tiles in lane order
source [file join $block_dir tiles.tcl]
set design [db_block]
set tiles [lane_order]
set master [[lindex $tiles 0] getMaster]
set tile_width [to_microns [$master getWidth]]
set tile_height [to_microns [$master getHeight]]

# Size the row of tiles: the narrowest channel on the grid
set tile_pitch [snap_up [expr {$tile_width + $channel_min}] $grid_x]
set channel [expr {$tile_pitch - $tile_width}]
set halo [expr {$channel / 2}]

# Size the regions around the row: the strip under the tiles, the row end at
# the left, and the control region at the right, which holds the top's cells
# at the set utilization over the full core height
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [to_microns [$site getHeight]]
set core_x $die_margin_x
set core_y $die_margin_y
set tile_y [snap_up [expr {$core_y + $strip_height}] $grid_y]
set tile_x0 [snap_up [expr {$core_x + $left_region_width}] $grid_x]
set row_end [expr {$tile_x0 + ($lanes - 1) * $tile_pitch + $tile_width}]
set control_x [expr {$row_end + $halo}]
set core_top [snap_up [expr {$tile_y + $tile_height}] $row_height]
set core_height [expr {$core_top - $core_y}]
set cell_area 0.0
foreach inst [$design getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock]} {
        set cell_area [expr {$cell_area + [to_microns [$cell getWidth]] * [to_microns [$cell getHeight]]}]
    }
}
# The control region's width is frozen with the outline. Its cells must
# still fit at the planned utilization.
set control_width $control_region_width
if {$cell_area / ($control_width * $core_height) > $control_utilization} {
    error [format "floorplan: %.1f um2 of cells over %.0f%% of the %.3f um control region" \
        $cell_area [expr {100 * $control_utilization}] $control_width]
}
set core_right [expr {$control_x + $control_width}]
set die_width [expr {$core_right + $die_margin_x}]
set die_height [expr {$core_top + $die_margin_y}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top]
source [file join [setting PLATFORM_DIR] openRoad make_tracks.tcl]
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
    $die_width $die_height $tile_width $tile_height $tile_pitch $channel]
puts [format "floorplan: strip %.3f um, left region %.3f um, control region %.3f x %.3f um for %.1f um2 of cells" \
    [expr {$tile_y - $core_y}] [expr {$tile_x0 - $halo - $core_x}] $control_width $core_height $cell_area]

# Place the tiles in one row, lane 0 at the left, all in the same orientation
set x $tile_x0
foreach tile $tiles {
    place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0 -exact
    $tile setPlacementStatus FIRM
    set x [expr {$x + $tile_pitch}]
}

# Block the channels, and the half channel before the control region, for
# standard cells
for {set lane 0} {$lane < $lanes} {incr lane} {
    set left [expr {$tile_x0 + $lane * $tile_pitch + $tile_width}]
    set right [expr {$lane < $lanes - 1 ? $left + $channel : $control_x}]
    odb::dbBlockage_create $design [to_dbu $left] [to_dbu $tile_y] [to_dbu $right] [to_dbu $core_top]
}

# Keep the strip under the tiles for the port buffers, straps and trunks: a
# partial blockage stops the placer from spreading control logic into it
set strip [odb::dbBlockage_create $design [to_dbu $core_x] [to_dbu $core_y] [to_dbu $row_end] [to_dbu $tile_y]]
$strip setMaxDensity $strip_density

# Cut the rows half a channel around each tile, so that no row is left in a
# channel or over a tile, and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $row_height

source [file join $block_dir grid.tcl]
source [file join $block_dir pins.tcl]

# Give every tied pin a tie cell of its own beside it: synthesis shares one
# tie cell of each kind across the whole row
foreach cell [lsort -unique [lmap inst [$design getInsts] {
        set name [[$inst getMaster] getName]
        expr {[regexp {^TIE(HI|LO)} $name] ? $name : [continue]} }]] {
    set output [lindex [lmap term [[[ord::get_db] findMaster $cell] getMTerms] {
        expr {[$term getIoType] eq "OUTPUT" ? [$term getName] : [continue]} }] 0]
    repair_tie_fanout $cell/$output
}

# Buffer each input at its pin, so that the samples' buffers stand in the
# strip under their own tiles
buffer_ports -inputs

# Place the spare sets: a grid over the control region, where most of the
# top's registers stand, and one set under the middle of every second tile in
# the strip, for the registers along the row. The channels are kept free for
# the buffers of the tile clock tree, which stand halfway between tile pins:
# sets there pushed them off their places and spread the tile clock pins.
set centres {}
for {set row 0} {$row < $spare_control_rows} {incr row} {
    for {set column 0} {$column < $spare_control_columns} {incr column} {
        lappend centres [list [expr {$control_x + $control_width * ($column + 0.5) / $spare_control_columns}] \
            [expr {$core_y + $core_height * ($row + 0.5) / $spare_control_rows}]]
    }
}
for {set pair 0} {$pair < $lanes / 2} {incr pair} {
    lappend centres [list [expr {$tile_x0 + 2 * $pair * $tile_pitch + $tile_width / 2}] [expr {($core_y + $tile_y) / 2}]]
}
place_spare_sets $centres clk
