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

# Keep the hold delay cells out of setup repair, which would otherwise take
# them as buffers, or give them back for hold repair
proc hold_cells {use} {
    if {[setting KIT_HOLD_CELLS ""] eq ""} return
    if {$use} { unset_dont_use [setting KIT_HOLD_CELLS] } else { set_dont_use [setting KIT_HOLD_CELLS] }
}

# Swap the LVT cells of the paths still under the margin at SS for their SLVT
# twins, which have the same footprint, a few rounds at most, and return the
# number swapped. With endpoints given, only the paths to them. On routed
# wires, which a swap in place keeps, the estimate is left out.
proc swap_to_slvt {margin rounds {ends {}} {estimate 1}} {
    set swapped 0
    set to [expr {[llength $ends] ? [list -to $ends -endpoint_path_count 20] : [list -endpoint_path_count 1]}]
    for {set round 0} {$round < $rounds} {incr round} {
        set cells [dict create]
        foreach path [find_timing_paths -path_delay max -scene ss -group_path_count 2000 {*}$to \
                -slack_max $margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {![string match *_ASAP7_75t_L $master]} continue
                dict set cells [get_full_name $cell] [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
            }
        }
        if {![dict size $cells]} break
        dict for {name master} $cells {
            if {[llength [get_lib_cells -quiet */$master]]} {
                replace_cell [get_cells $name] $master
                incr swapped
            }
        }
        if {$estimate} { estimate_parasitics -placement }
    }
    return $swapped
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
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { cut_idle_clock }
    read_sdc [file join $::build_dir synth $::block.sdc]
}

# Read the platform's wire estimates
proc read_wire_rc {} {
    source [file join [setting PLATFORM_DIR] setRC.tcl]
}

# Extract the wires of the stage's saved DEF in OpenROAD, as sign-off does.
# The router's own extraction spreads the coupling of a long wire along it,
# where sign-off's lumps it at the ends of few segments, so the router read
# less delay on the top's long clock wires and missed hold that sign-off saw.
proc extract_wires {spef} {
    set ::env(EXTRACT_DEF) [file join $::stage_dir $::block.def]
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef
    exec openroad -no_splash -threads 4 -exit [file join $::flow_lib extract.tcl] >@ stdout 2>@ stderr
    if {![file exists $spef]} { error "flow: extraction wrote no $spef" }
}

# Save the database, DEF, netlist and constraints of this stage
proc save_stage {} {
    check_spares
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

source [file join $flow_lib idle_clock.tcl]
source [file join $flow_lib scan.tcl]
source [file join $flow_lib spares.tcl]
source [file join $flow_lib pins.tcl]
source [file join $flow_lib reports.tcl]
source [file join $block_dir setup.tcl]
