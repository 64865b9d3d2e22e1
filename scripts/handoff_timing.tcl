# Hand-off timing view of one mode and corner

proc setting {name {default -required}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "-required"} { error "handoff: $name is not set" }
    return $default
}

set block [setting HANDOFF_BLOCK]
set view [setting HANDOFF_NAME $block]
set out [setting HANDOFF_OUT]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set spef $out/$view.spef
if {![file exists $spef]} { error "handoff: missing input $spef" }

# Read one corner only. With several loaded, every view takes the slow
# corner's clock to output, which hides hold misses at the next level.
define_corners $corner
foreach lib [concat [setting HANDOFF_LIBS] [setting MACRO_LIBS ""]] { read_liberty -corner $corner $lib }
foreach lef [concat [setting KIT_TECH_LEF] [setting KIT_CELL_LEFS] [setting MACRO_LEFS ""]] { read_lef $lef }
read_db [setting HANDOFF_DB]

# Time the mode's constraints on the built tree, without the driving cells,
# which the model would otherwise count into every arc
source [file join [file dirname [file normalize [info script]]] .. flow lib idle_clock.tcl]
cut_idle_clock
read_sdc [setting HANDOFF_SDC]
source [file join [setting PLATFORM_DIR] setRC.tcl]
read_spef $spef

# Name the library by grade and keep the cell's name, so that either grade
# drops into the same instances
set name ${view}_${mode}_$corner
write_timing_model -library_name $name -cell_name $block $out/$name.lib
puts "handoff: wrote $name.lib"
