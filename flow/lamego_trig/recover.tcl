# Top level power recovery

# Setup kept through every pin of a changed cell, derived in the tile's
# settings: at the top of either grade the flow leads sign-off by at most
# 0.1 ps of setup at SS and 0.1 ps of hold at FF on every endpoint within
# 60 ps, which the tile's 17 ps cover.
# The paths to the register file's read data keep their 120 ps reserve.
set recover_keep_ps 17

# Downsizing is off, as in the tile
set recover_downsize 0

# At 1.5 GHz every path to and from a port stays as it is. The port
# budgets count from the registers' mean clock arrival, which the swapped
# registers' clock pins move, and a first run left two changed cells on port
# paths 37.6 ps under the kept setup once its check read the budgets again.
# event_ready meets setup into the FIFO level by 22.8 ps at the ECO stage.
# For the same reason its registers keep their Vt: a run swapped 68 of them,
# and its check, which reads the budgets again, found the shift-mode hold
# from scan_in[0] 0.05 ps or more under its floor at both corners, a move
# that the stage's own session, which read the budgets before the swaps,
# cannot see.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "1500"} {
    set recover_port_paths *
    set recover_registers 0
}
