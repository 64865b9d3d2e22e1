# Spare check on bad edits

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]

read_kit
open_stage eco
set design [db_block]

# Break the routed tile as the edit names
set edit [setting SPARES_EDIT]
switch $edit {
    clock {
        # Put one spare flop straight on the clock port's net
        set term [[$design findInst spare_s05_flop] findITerm CLK]
        [$term getNet] setDoNotTouch 0
        $term disconnect
        set clock [$design findNet clk]
        $clock setDoNotTouch 0
        $term connect $clock
    }
    enable {
        # Drive the idle clock gate's enable from a spare set's tie net
        set gate [$design findInst idle_clock_gate]
        $gate setDoNotTouch 0
        set term [$gate findITerm ENA]
        [$term getNet] setDoNotTouch 0
        $term disconnect
        set low [$design findNet spare_s00_low]
        $low setDoNotTouch 0
        $term connect $low
    }
    scan {
        # Tie the idle clock gate's test enable low with its enable
        set gate [$design findInst idle_clock_gate]
        $gate setDoNotTouch 0
        set term [$gate findITerm SE]
        $term disconnect
        set off [$design findNet idle_clock_off]
        $off setDoNotTouch 0
        $term connect $off
    }
    default { error "spares: unknown edit $edit" }
}
puts "spares: edit $edit applied"

if {[catch check_spares message]} {
    puts "spares: check failed as it should: $message"
    exit 1
}
puts "spares: check passed on the edit $edit"
