# Spare cell picture

source [file join [file dirname [info script]] image_view.tcl]

# Mark the spare cells in green and their tie cells in yellow (highlight
# groups 0 and 1)
set spares [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : "spare_*"}]
set tie_cells [expr {[info exists ::env(SPARE_TIE_CELL)] ? $::env(SPARE_TIE_CELL) : "TIELO*"}]
set cells 0
set ties 0
set sets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spares $name]} continue
    dict lappend sets [regsub {_[^_]*$} $name {}] [$inst getBBox]
    if {[string match $tie_cells [[$inst getMaster] getName]]} {
        gui::highlight_inst $name 1
        incr ties
    } else {
        gui::highlight_inst $name 0
        incr cells
    }
}
if {$cells + $ties == 0} { error "image: no instance matches $spares" }
puts "image: $cells spare cells and $ties tie cells marked in [dict size $sets] sets ($spares)"

# Name each set above its cells where a row is too thin to show, as in a
# whole view of the top
if {[info exists ::env(SPARE_LABELS)] && $::env(SPARE_LABELS)} {
    dict for {group boxes} $sets {
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
        gui::add_label [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns $y1] \
            [regsub {^spare_} $group {}] "bottom center" white 9
    }
}

save_picture {green: spare cells, yellow: their tie cells}
