# Clock buffer resized by the ECO

# Swap the first clock buffer by name to another drive strength, past its
# dont_touch mark
set buffers [lsort [lmap name [dict keys [dict get $clock_before cell]] {
    expr {[string match BUF* [[[$design findInst $name] getMaster] getName]] ? $name : [continue]} }]]
set inst [$design findInst [lindex $buffers 0]]
set master [[$inst getMaster] getName]
unset_dont_touch [get_cells [$inst getName]]
set size [expr {[string match BUFx8_* $master] ? "BUFx12f" : "BUFx8"}]
$inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_[lindex [split $master _] end]]
puts "eco: test edit swapped [$inst getName] from $master to [[$inst getMaster] getName]"
