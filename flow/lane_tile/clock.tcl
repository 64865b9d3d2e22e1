# Lane tile clock tree

# Estimate clock wires on M5, where the tree's trunks are routed, in place of
# the platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Build one tree from the clock pin at the bottom centre. Skew inside the tile
# is held to the 40 ps that the top's skew budget gives it, and the clock pin
# slew to 60 ps.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
