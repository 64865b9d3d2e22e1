# Netlist of a placed DEF for the scan check

foreach name {KIT_TECH_LEF KIT_CELL_LEFS SCAN_DEF SCAN_NETLIST} {
    if {![info exists ::env($name)]} { puts "scan: FAIL $name is not set"; exit 1 }
}
if {![file exists $::env(SCAN_DEF)]} { puts "scan: FAIL no DEF $::env(SCAN_DEF)"; exit 1 }

set lefs [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS)]
if {[info exists ::env(MACRO_LEFS)]} { lappend lefs {*}$::env(MACRO_LEFS) }
foreach lef $lefs { read_lef $lef }
read_def $::env(SCAN_DEF)
set block [[[ord::get_db] getChip] getBlock]

# Rename a net that has a port's name but is not the port's net. The netlist
# writer gives both the port's name, which shorts the net to the port.
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        set new "unported_[regsub -all {\W} $name _]"
        $net rename $new
        puts "scan: net $name is not the net of port $name, written as $new"
    }
}

write_verilog $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST) from $::env(SCAN_DEF)"
