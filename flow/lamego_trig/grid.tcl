# Top level power grid

# Return the lower edges of a tile's supply straps on a layer, in microns
proc strap_levels {master net layer} {
    set levels {}
    foreach pin [[$master findMTerm $net] getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            if {[$box getDX] < [$master getWidth] / 2} continue
            lappend levels [to_microns [$box yMin]]
        }
    }
    if {[llength $levels] < 2} { error "grid: $master has fewer than two $net straps on $layer" }
    return [lsort -real -unique $levels]
}

# Continue the tiles' M6 straps at the same levels through the strip, the row
# end and the control region, so that every M7 strap lands on M6 at one period
set power [strap_levels $master VDD M6]
set ground [strap_levels $master VSS M6]
set m6_pitch [expr {[lindex $power 1] - [lindex $power 0]}]
set m6_width 0.288
# Strap offsets count from the core's edge to the strap's centre
set first_power [expr {fmod($tile_y + [lindex $power 0] + $m6_width / 2 - $core_y, $m6_pitch)}]
set first_ground [expr {fmod($tile_y + [lindex $ground 0] + $m6_width / 2 - $core_y, $m6_pitch)}]
if {$first_power < $first_ground} {
    set m6_lead POWER
    set m6_offset $first_power
    set m6_spacing [expr {$first_ground - $first_power - $m6_width}]
} else {
    set m6_lead GROUND
    set m6_offset $first_ground
    set m6_spacing [expr {$first_power - $first_ground - $m6_width}]
}

# Space the M7 straps evenly, a whole number of pairs to each tile pitch, so
# that every tile sees the same straps
set m7_pitch [expr {$tile_pitch / $m7_straps_per_tile}]
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
set m7_offset [expr {$tile_x0 + $m7_pitch / 4 - $core_x}]
puts [format "grid: M6 straps every %.3f um from %.3f um, M7 straps every %.3f um" $m6_pitch $m6_offset $m7_pitch]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid of the top's own rows: rails on M1 and M2, upright straps on
# M5 and level straps on M6, and the M7 straps over the whole die, which are
# the top's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [expr {$m5_pitch / 2}] -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset \
    -starts_with $m6_lead
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts on a wider pitch than the via rule gives, which the
# kit's deck finds too close
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $via_cut_pitch

# Drop the M7 straps onto the tiles' M6 supply pins. The halo of half a
# channel on either side keeps the top's M5 and M6 straps out of the channels.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo [list $halo 0 $halo 0]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $via_cut_pitch

pdngen
