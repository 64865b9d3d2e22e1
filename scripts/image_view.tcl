# Layout view for pictures

# Highlights are drawn only by the viewer's window, so stop without it
if {![gui::enabled]} { error "image: run with -gui, which the highlights need" }

# Read the kit's views, the macros' abstracts and a stage's DEF
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $macro_lefs] { read_lef $lef }
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Hide the supplies, the wires, the taps and the layers inside the cells
foreach net {Power Ground} { gui::set_display_controls Nets/$net visible false }
foreach shape {Routing/Segments Routing/Vias} { gui::set_display_controls "Shape Types/$shape" visible false }
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getRoutingLevel] < 4} {
        gui::set_display_controls Layers/[$layer getName] visible false
    }
}

# Fill the cells in one dark grey through their threshold implants, so that
# marked cells stand out. The fill shows only where a row spans several
# pixels, and wider views draw plain outlines.
foreach implant {LVTN LVTP RVTN RVTP SLVTN SLVTP} {
    gui::set_display_controls Layers/Implant/$implant color #303030
}

# Save the given area in microns, or the die with a margin for the pin
# markers, at a resolution in microns per pixel or a width in pixels, with a
# band above it for the legend. The margin is a whole number of pixels at
# one and two sites a pixel, so that cell edges stay on pixel edges.
proc save_picture {legend} {
    if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
        lassign $::env(IMAGE_AREA) x0 y0 x1 y1
    } else {
        set die [$::block getDieArea]
        set margin 1.08
        set x0 [expr {[ord::dbu_to_microns [$die xMin]] - $margin}]
        set y0 [expr {[ord::dbu_to_microns [$die yMin]] - $margin}]
        set x1 [expr {[ord::dbu_to_microns [$die xMax]] + $margin}]
        set y1 [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]
    }
    if {[info exists ::env(IMAGE_RESOLUTION)] && $::env(IMAGE_RESOLUTION) ne ""} {
        set resolution $::env(IMAGE_RESOLUTION)
    } else {
        set resolution [expr {($x1 - $x0) / $::env(IMAGE_WIDTH)}]
    }

    # Write the legend in a band of 20 pixels
    set band [expr {20 * $resolution}]
    gui::add_label [expr {$x0 + 4 * $resolution}] [expr {$y1 + $band / 2}] $legend "left center" white 10
    set area [list $x0 $y0 $x1 [expr {$y1 + $band}]]

    file delete -force $::env(IMAGE_FILE)
    save_image -area $area -resolution $resolution $::env(IMAGE_FILE)
    if {![file exists $::env(IMAGE_FILE)]} { error "image: no picture written to $::env(IMAGE_FILE)" }
    puts [format "image: wrote %s of area %.3f %.3f %.3f %.3f at %.4f um a pixel" $::env(IMAGE_FILE) {*}$area $resolution]
}
