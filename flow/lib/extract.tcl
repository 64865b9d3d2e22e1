# Routed wire extraction

proc setting {name {default -required}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "-required"} { error "extract: $name is not set" }
    return $default
}

set def [setting EXTRACT_DEF]
set spef [setting EXTRACT_SPEF]
set platform [setting PLATFORM_DIR]

# Read the layout
foreach lef [concat [setting KIT_TECH_LEF] [setting KIT_CELL_LEFS] [setting MACRO_LEFS ""]] { read_lef $lef }
read_def $def
puts "extract: [[ord::get_db_block] getName] from $def"

# Give the cut layers the platform's via resistance. The technology LEF has
# none, and set_layer_rc -via reaches only the estimates, so the extraction
# would otherwise take every via as a short.
set rc_file [open [file join $platform setRC.tcl]]
set rc_text [read $rc_file]
close $rc_file
set cuts 0
foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} { error "extract: setRC.tcl names $layer, which the technology lacks" }
    $cut setResistance [expr {$kohms * 1000.0}]
    incr cuts
}
if {!$cuts} { error "extract: setRC.tcl gives no via resistance" }
puts "extract: via resistance of $cuts cut layers from setRC.tcl"

# Extract with the platform's rules, first model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $spef
puts "extract: wrote $spef"
