# Layout picture

source [file join [file dirname [info script]] image_view.tcl]

# Mark the port buffers in red (highlight group 4)
set port_buffers [expr {[info exists ::env(PORT_BUFFER_PATTERN)] ? $::env(PORT_BUFFER_PATTERN) : "input* output*"}]
set count 0
foreach inst [$block getInsts] {
    foreach pattern $port_buffers {
        if {[string match $pattern [$inst getName]]} {
            gui::highlight_inst [$inst getName] 4
            incr count
            break
        }
    }
}
if {$count == 0} { error "image: no instance matches $port_buffers" }
puts "image: $count port buffers marked ($port_buffers)"

# Colour the pin layers as the legend names them
foreach {layer colour} {M4 #a0e000 M5 #ff3080 M6 #00c8ff} {
    gui::set_display_controls Layers/$layer color $colour
}

save_picture {red: port buffers, pins: M4 green, M5 pink, M6 cyan}
