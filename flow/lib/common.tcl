# Flow library

set flow_lib [file dirname [file normalize [info script]]]

proc setting {name {default -required}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "-required"} { error "flow: $name is not set" }
    return $default
}

set block [setting BLOCK]
set block_dir [setting BLOCK_DIR]
set build_dir [setting BUILD]
set stage [setting STAGE]
set stage_dir [file join $build_dir $stage]
set report_dir [file join $stage_dir reports]
file mkdir $report_dir

puts "flow: $block, stage $stage"

# Read the kit and hard macros at the slow and fast corners
proc read_kit {} {
    define_corners ss ff
    foreach corner {ss ff} {
        set upper [string toupper $corner]
        foreach lib [concat [setting KIT_LIBS_$upper] [setting MACRO_LIBS_$upper ""]] {
            read_liberty -corner $corner $lib
        }
    }
    foreach lef [concat [setting KIT_TECH_LEF] [setting KIT_CELL_LEFS] [setting MACRO_LEFS ""]] {
        read_lef $lef
    }
    set_dont_use [setting KIT_DONT_USE]
    if {[setting KIT_HOLD_CELLS ""] ne ""} { unset_dont_use [setting KIT_HOLD_CELLS] }
}

# Open the netlist of synthesis, or the database of an earlier stage
proc open_netlist {netlist} {
    read_verilog $netlist
    link_design $::block
}

proc open_stage {name} {
    read_db [file join $::build_dir $name $::block.odb]
}

# Read the constraints that synthesis used
proc read_constraints {} {
    read_sdc [file join $::build_dir synth $::block.sdc]
}

# Read the platform's wire estimates
proc read_wire_rc {} {
    source [file join [setting PLATFORM_DIR] setRC.tcl]
}

# Save the database, DEF, netlist and constraints of this stage
proc save_stage {} {
    set base [file join $::stage_dir $::block]
    write_db $base.odb
    write_def $base.def
    write_verilog $base.v
    file copy -force [file join $::build_dir synth $::block.sdc] $base.sdc
    puts "flow: saved $base.odb"
}

# Run the tools' own settings for a step, where the hook file has them
proc hook {name} {
    if {[info commands hook_$name] ne ""} { hook_$name }
}
if {[setting PNR_HOOKS ""] ne ""} { source [setting PNR_HOOKS] }

source [file join $flow_lib scan.tcl]
source [file join $flow_lib pins.tcl]
source [file join $flow_lib reports.tcl]
source [file join $block_dir setup.tcl]
