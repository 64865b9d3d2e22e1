# Lane tile floorplan

# Size die and core from whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [to_microns [$site getHeight]]
set site_width [to_microns [$site getWidth]]
lassign $core_margin bottom top left right
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$left + $core_width + $right}]
set die_height [expr {$bottom + $core_height + $top}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
source [file join [setting PLATFORM_DIR] openRoad make_tracks.tcl]
puts [format "floorplan: die %.3f x %.3f um, %d rows of %d sites" $die_width $die_height $rows $sites]

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Build the grid: rails on M1 and M2, upright straps on M5, and level straps
# on M6, which are the supply pins that the top's M7 straps land on
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}] -snap_to_grid
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}] -snap_to_grid -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

source [file join $block_dir pins.tcl]

# Put a buffer on every switching port, the feedthrough buses included, so
# that the tile's pin capacitance and drive are its own whatever its
# neighbour does
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Keep each buffered port's net to its pin and port buffer alone, so that
# later repairs put their cells behind the port buffer and a weak hold delay
# cell never drives a pin. The scan ports stay free for the stitching.
set port_nets {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[string match scan_* [get_name $port]]} continue
    set net [get_nets -of_objects $port]
    set loads [get_pins -of_objects $net]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
        lappend port_nets $net
    }
}
set_dont_touch $port_nets
puts "floorplan: [llength $port_nets] port nets kept to their port buffers"

# Place the spare sets on an even grid over the core, so that every register
# has a whole set near it
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_dx [ord::dbu_to_microns [$core dx]]
set core_dy [ord::dbu_to_microns [$core dy]]
set centres {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend centres [list [expr {$core_x0 + $core_dx * ($column + 0.5) / $spare_columns}] \
            [expr {$core_y0 + $core_dy * ($row + 0.5) / $spare_rows}]]
    }
}
place_spare_sets $centres clk
