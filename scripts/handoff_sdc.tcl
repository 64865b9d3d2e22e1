# Constraints of one mode as the timer holds them

proc setting {name {default -required}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "-required"} { error "handoff: $name is not set" }
    return $default
}

set block [setting HANDOFF_BLOCK]
set mode [setting HANDOFF_MODE]
set raw [setting HANDOFF_RAW_SDC]

# Read the kit, the tiles' views where the block holds them, and the final database
define_corners ss
foreach lib [concat [setting HANDOFF_LIBS] [setting MACRO_LIBS ""]] { read_liberty -corner ss $lib }
foreach lef [concat [setting KIT_TECH_LEF] [setting KIT_CELL_LEFS] [setting MACRO_LEFS ""]] { read_lef $lef }
read_db [setting HANDOFF_DB]

# Read the mode's constraints with ideal clocks, so that every port delay
# counts from the clock edge and names no register of the tree
read_sdc [setting HANDOFF_SDC]
file mkdir [file dirname $raw]
write_sdc -digits 1 $raw
puts "handoff: $block $mode constraints written out for the ports"
