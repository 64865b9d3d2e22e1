# Hand-off layout views

proc setting {name {default -required}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "-required"} { error "handoff: $name is not set" }
    return $default
}

set block [setting HANDOFF_BLOCK]
set name [setting HANDOFF_NAME $block]
set out [setting HANDOFF_OUT]
set database [setting HANDOFF_DB]
file mkdir $out

# Read the kit, the tiles' views where the block holds them, and the final database
define_corners ss
foreach lib [concat [setting HANDOFF_LIBS] [setting MACRO_LIBS ""]] { read_liberty -corner ss $lib }
foreach lef [concat [setting KIT_TECH_LEF] [setting KIT_CELL_LEFS] [setting MACRO_LEFS ""]] { read_lef $lef }
read_db $database
set design [[[ord::get_db] getChip] getBlock]
if {[$design getName] ne $block} { error "handoff: $database holds [$design getName], not $block" }
puts "handoff: $block from $database"

# Write the layout, the netlist and the abstract. The wires are extracted
# from this DEF afterwards, in OpenROAD as the flow does.
write_def $out/$name.def
write_verilog $out/$name.v
write_abstract_lef -bloat_occupied_layers $out/$name.lef

set die [$design getDieArea]
set units [$design getDefUnits]
set signals [lmap port [$design getBTerms] { expr {[$port getSigType] in {POWER GROUND} ? [continue] : $port} }]
puts [format "handoff: %s outline %.3f x %.3f um, %d signal ports, wrote %s.def, .v and .lef" $block \
    [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] [llength $signals] $name]
