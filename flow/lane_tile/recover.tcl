# Lane tile power recovery

# Setup kept through every pin of a changed cell, at SS in both modes: the
# 16 ps that the clock tree stage leaves at 1.5 GHz, plus the flow's largest
# lead over sign-off at both corners, rounded up to a whole ps. Timed afresh
# on release 1.2's ECO databases (commit e29b598) against the endpoint slack
# of its release sign-off (record 27), the flow reads at most 0.2 ps more
# setup at SS and 0.3 ps more hold at FF than sign-off at 1.40625 GHz, and
# 0.1 and 0.2 ps at 1.5 GHz, on every endpoint within 60 ps of both modes:
# 16 + 0.2 + 0.3 = 16.5 ps, kept as 17 ps in both grades. The ECO stage's
# own reports read the port paths up to 20 ps worse than sign-off (0.3
# against 4.8 ps), because they time a second read of the constraints,
# whose reference register is chosen over the scenes of both modes, so the
# stage and its check time their database in a session of their own.
set recover_keep_ps 17

# Downsizing is off. On release 1.2's tile it changed 1,813 cells for 0.004
# mW at sign-off, 0.040 mW more in the smaller cells against 0.044 mW less in
# the cells that drive them, and routing their 3,974 nets again moved two
# clock nets and left 119 changed cells under the kept setup.
set recover_downsize 0

# Registers keep their Vt. Each register's clock pin loads its leaf of the
# tree, and with 99 registers swapped the mean arrival that the port budgets
# count from moved so far that the check's second reading of the
# constraints found 28 changed cells up to 13.6 ps under their 17 ps.
set recover_registers 0

# At 1.5 GHz the tile meets its port budgets at sign-off by 1.1 ps, so every
# path to or from a port stays as the clock tree stage left it. That keeps
# the SLVT port buffers of the floorplan, whose drive the neighbour's input
# budget assumes, and the launch and capture cells of the lateral legs.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "1500"} {
    set recover_port_paths *
}
