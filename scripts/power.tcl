# Power of the routed row

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "power: $name is not set" }
    return $::env($name)
}

set out [setting POWER_DIR]
file mkdir $out
set failures {}
proc fail {message} {
    puts "power: FAIL $message"
    lappend ::failures $message
}

# Read the cells at the corner of the power check, the tile's netlist for
# all sixteen copies and the top's netlist
set corner [setting POWER_CORNER]
define_corners $corner
foreach lib [setting POWER_LIBS] { read_liberty $lib }
read_verilog [setting POWER_TILE_NETLIST]
read_verilog [setting POWER_TOP_NETLIST]
link_design lamego_trig

# Read the functional constraints with the clocks propagated through the
# top's tree and every tile's own
set ::clock_tree_built 1
read_sdc [setting POWER_SDC]
set_propagated_clock [all_clocks]

# Annotate the top's nets and each tile copy's nets
read_spef [setting POWER_TOP_SPEF]
set tiles [get_cells -hierarchical -filter "ref_name == lane_tile"]
if {[llength $tiles] != 16} { error "power: found [llength $tiles] tiles" }
foreach tile $tiles {
    read_spef -path [get_full_name $tile] [setting POWER_TILE_SPEF]
}
puts "power: [llength [get_cells -hierarchical *]] instances, 16 tiles read as netlists, corner $corner"

# Return the pins of the clock nets below a list of clock gates, through
# buffers, inverters and further gates, down to the register clock pins
proc gated_clock_pins {gates} {
    set pins {}
    set queue [get_pins -of_objects $gates -filter "direction == output"]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        lappend pins $driver
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            lappend pins $load
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|HB|CKINV)} $master] || ([regexp {^ICG} $master] && [get_property $load name] eq "CLK")} {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return [lsort -unique $pins]
}

# Find the clock gates, those of source B by their names from synthesis
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set source_b_gates [lmap gate $gates {
    expr {[regexp {source(\[1\]|_b)\.} [get_full_name $gate]] ? $gate : [continue]} }]
set gated_pins [gated_clock_pins $gates]
set source_b_gated_pins [gated_clock_pins $source_b_gates]
puts "power: [llength $gates] clock gates, [llength $source_b_gates] of them of source B, \
[llength $gated_pins] pins below them, [llength $source_b_gated_pins] below those of source B"
if {![llength $source_b_gates]} { fail "no clock gate of source B found" }

# Sort the registers on the main clock by the gates above them
set clock_period [get_property [get_clocks clk] period]
set clock_pins [all_registers -clock_pins -clock clk]
foreach pin $source_b_gated_pins { set below_b([get_full_name $pin]) 1 }
set source_b_pins [lmap pin $clock_pins { expr {[info exists below_b([get_full_name $pin])] ? $pin : [continue]} }]
puts "power: [llength $clock_pins] registers on clk, [llength $source_b_pins] of them below the gates of source B"
if {![llength $source_b_pins]} { fail "no register below the gates of source B" }

# Return the share of clock edges that the registers of a list miss, in
# percent, from the activity of their clock pins against that of clk
proc gated_share {pins} {
    set clock_density [expr {2.0 / ($::clock_period * 1e-12)}]
    set missed 0.0
    set unread {}
    foreach pin $pins {
        lassign [get_property $pin activity] density duty origin
        if {$origin ni {saif clock}} {
            lappend unread "[get_full_name $pin] ($origin)"
            continue
        }
        set missed [expr {$missed + 1.0 - $density / $clock_density}]
    }
    if {[llength $unread]} { fail "[llength $unread] register clock pins have no activity read, such as [lindex $unread 0]" }
    return [expr {100.0 * $missed / max(1, [llength $pins])}]
}

# Return the rows of a power report by group, each as internal, switching,
# leakage and total power in mW
proc power_groups {file} {
    set channel [open $file]
    set groups {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%$} $line -> group internal switching leakage total]} {
            dict set groups $group [lmap value [list $internal $switching $leakage $total] {expr {1e3 * $value}}]
        }
    }
    close $channel
    foreach group {Sequential Combinational Clock Total} {
        if {![dict exists $groups $group]} { error "power: $file has no row $group" }
    }
    return $groups
}

# Return the bench's clock period in ps, from the dump's length and the
# toggles of the clock net in the scope. The timer takes the constraints'
# clock over the dump on the ungated clock pins, so it cannot tell.
proc saif_clock_period {file scope net} {
    set channel [open $file]
    set path {}
    set duration 0
    set toggles 0
    while {[gets $channel line] >= 0} {
        set text [string trim $line]
        if {[regexp {^\(DURATION\s+(\d+)} $text -> duration]} continue
        if {[regexp {^\(INSTANCE\s+(\S+)} $text -> name]} {
            lappend path $name
        } elseif {[regexp {^\((NET|PORT)\M} $text]} {
            lappend path ""
        } elseif {$text eq ")"} {
            set path [lrange $path 0 end-1]
        } elseif {[regexp {^\((\S+)\s.*\(TC\s+(\d+)\)} $text -> name count]} {
            if {[join [concat [lsearch -all -inline -not -exact $path ""] $name] /] eq "$scope/$net"} {
                set toggles $count
                break
            }
        }
    }
    close $channel
    return [expr {$toggles ? 2.0 * $duration / $toggles : 0.0}]
}

# Write the power of every leaf instance of both levels in W, in the
# columns of the sign-off power table
proc write_instance_power {file} {
    set corner [sta::cmd_corner]
    set channel [open $file w]
    puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set count 0
    foreach instance [sta::network_leaf_instances] {
        puts $channel [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] \
            {*}[sta::instance_power $instance $corner]] \t]
        incr count
    }
    close $channel
    return $count
}

# Write the activity that the power was computed with, in toggles a second
# and duty, of every port and pin, with where the timer took it from
proc write_pin_activity {file} {
    set channel [open $file w]
    puts $channel "pin\tdensity\tduty\torigin"
    set count 0
    foreach object [concat [get_ports *] [get_pins -hierarchical *]] {
        lassign [get_property $object activity] density duty origin
        puts $channel [join [list [string map {\\ {}} [get_full_name $object]] $density $duty $origin] \t]
        incr count
    }
    close $channel
    return $count
}

set figures {}
foreach {run activity} [setting POWER_RUNS] {
    if {[catch {read_saif -scope [setting POWER_SCOPE] $activity} message]} {
        fail "$run: $message"
        continue
    }

    # Insist on the activity of 95% of the pins, clock pins included
    sta::with_output_to_variable annotation { report_activity_annotation }
    set counts {}
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} { dict set counts $source $count }
    }
    set total_pins [tcl::mathop::+ {*}[dict values $counts]]
    set read_pins [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
    set annotated [expr {$total_pins ? 100.0 * $read_pins / $total_pins : 0.0}]
    puts [format "power: %s, activity of %d of %d pins read (%.1f%%)" $run $read_pins $total_pins $annotated]
    if {$annotated < 95.0} { fail [format "%s: only %.1f%% of the pins have activity from %s" $run $annotated $activity] }

    # Insist on a bench clock of the constraints' period
    set bench_period [saif_clock_period $activity [setting POWER_SCOPE] clk]
    if {$bench_period == 0} {
        fail "$run: $activity has no toggles of clk in [setting POWER_SCOPE]"
        continue
    } elseif {abs($bench_period - $clock_period) > 0.005 * $clock_period} {
        fail [format "%s: the bench clocked clk at %.1f ps, the constraints at %g ps" $run $bench_period $clock_period]
        continue
    }
    puts [format "power: %s, clk at %.1f ps in the bench and %g ps in the constraints" $run $bench_period $clock_period]

    # Report the groups and the instances of highest power
    report_power -digits 4 > $out/${run}_power.rpt
    report_power -highest_power_instances 20 > $out/${run}_instances.rpt

    # Keep each instance's power and each pin's activity for the breakdown
    # by unit, before the gates are opened below
    set instances [write_instance_power $out/${run}_instances.tsv]
    set pins [write_pin_activity $out/${run}_activity.tsv]
    puts "power: $run, $instances instances in ${run}_instances.tsv, $pins ports and pins in ${run}_activity.tsv"
    set groups [power_groups $out/${run}_power.rpt]
    set gated_edges [gated_share $clock_pins]
    set gated_edges_b [gated_share $source_b_pins]

    # Open the gates of source B, then every gate, with the data activity as
    # simulated. Every clock net below them then toggles twice a cycle.
    set_power_activity -pins $source_b_gated_pins -activity 2 -duty 0.5 -clock clk
    report_power -digits 4 > $out/${run}_open_b.rpt
    set open_b [lindex [dict get [power_groups $out/${run}_open_b.rpt] Total] 3]
    set_power_activity -pins $gated_pins -activity 2 -duty 0.5 -clock clk
    report_power -digits 4 > $out/${run}_open.rpt
    set open [lindex [dict get [power_groups $out/${run}_open.rpt] Total] 3]
    unset_power_activity -pins $gated_pins

    lassign [dict get $groups Total] internal switching leakage total
    set clock [lindex [dict get $groups Clock] 3]
    set row [dict create \
        total_mw $total \
        internal_mw $internal \
        switching_mw $switching \
        leakage_mw $leakage \
        sequential_mw [lindex [dict get $groups Sequential] 3] \
        combinational_mw [lindex [dict get $groups Combinational] 3] \
        clock_mw $clock \
        clock_pct [expr {100.0 * $clock / $total}] \
        gated_edges_pct $gated_edges \
        gated_edges_b_pct $gated_edges_b \
        open_b_mw $open_b \
        gating_b_saves_mw [expr {$open_b - $total}] \
        open_mw $open \
        gating_efficiency_pct [expr {100.0 * (1.0 - $total / $open)}]]
    dict set figures $run $row
    puts "power: $run, [join [lmap {key value} $row {format {%s %.3f} $key $value}] {, }]"
}

# Compare each run with the first
if {![dict size $figures]} {
    puts "power: no run measured, [llength $failures] failures"
    exit 1
}
set runs [dict keys $figures]
set first [lindex $runs 0]
set table [open $out/figures.tsv w]
puts $table [join [concat figure $runs] \t]
foreach key [dict keys [dict get $figures $first]] {
    puts $table [join [concat $key [lmap run $runs {format %.3f [dict get $figures $run $key]}]] \t]
}
close $table
foreach run [lrange $runs 1 end] {
    set base [dict get $figures $first total_mw]
    set other [dict get $figures $run total_mw]
    puts [format "power: %s against %s, total %+.3f mW (%+.1f%%), clock %+.3f mW" $run $first \
        [expr {$other - $base}] [expr {100.0 * ($other - $base) / $base}] \
        [expr {[dict get $figures $run clock_mw] - [dict get $figures $first clock_mw]}]]
}

if {[llength $failures]} {
    puts "power: [llength $failures] failures"
    exit 1
}
puts "power: passed"
