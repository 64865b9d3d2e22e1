# Lane tile clock tree

# Estimate clock wires on M5, where the tree's trunks are routed, in place of
# the platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Give every clock gate the flavour of the tree's buffers. The RVT gate that
# the RTL's wrapper instantiates lags the tree at SS and leads it at FF, so
# gated registers would skew against the rest in opposite directions at the
# two corners, which costs the port paths at both.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    replace_cell $gate $clock_gate_cell
}

# Build one tree from the clock pin at the bottom centre. Skew inside the tile
# is held to the 40 ps that the top's skew budget gives it, and the clock pin
# slew to 60 ps.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
