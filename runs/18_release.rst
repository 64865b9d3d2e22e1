Release 1.1
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit fe0850c in a folder beside the locked limits, with an
empty build folder and the Makefile's default of four sign-off jobs for each
run. It rebuilt both levels, the base top and the ECO of register revision 2,
ran the project's checks (``make checks checks-bad ci-equiv ci-rev2`` and the
routed checks of all three layouts) and then the sign-off command with the
release bars: the tile first, then the base top and the ECO top side by side.
The run took 92 minutes on 15 cores: 16 minutes to build and check, 21 for the
tile and 55 for the two tops side by side.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop
   * - ``signoff/lane_tile.toml``
     - PASS, 28 checks
     - +8.0 ps
     - +3.7 ps
     - 10.42 mW
     - 0.47%
   * - ``signoff/lamego_trig.toml`` (base)
     - PASS, 30 checks
     - +6.6 ps
     - +0.4 ps
     - 171.3 mW
     - 0.33%
   * - ``signoff/lamego_trig_rev2.toml`` (ECO)
     - PASS, 31 checks
     - +7.4 ps
     - +0.3 ps
     - 171.3 mW
     - 0.33%

The lock check compared the locked limits beside the checkout and passed at
every configuration. The ECO's frozen check found no cell added, removed,
resized or moved, and 63 nets rerouted. Its levels check read the tile's run
of the same release run. The excerpts are in ``signoff/lane_tile.txt``,
``signoff/lamego_trig.txt`` and ``signoff/lamego_trig_rev2.txt``.

The layouts of the release run are the same files as those of the project's
build of commit e7b0c50: the DEF of each level and of the ECO, the ECO's
netlist, the base top's SPEF and the three GDS files have equal checksums. So
the pictures in ``img/``, ``make power`` and ``make handoff`` of that build
(records 14 and 17) are of the released layouts.

The same three configurations had passed on the build of commit e7b0c50 in the
project (the tile and the base top at 27 and 29 checks, the ECO top at every
check but frozen), with ``--record``, which wrote ``signoff.csv``. That run's
frozen check counted the 60 new V1 vias on the spares' M1 pins as changes of
M1, so the ECO's configuration no longer holds M1 frozen (commit f42ea69). The
layer by layer GDS comparison of ``make eco-gds-layers`` holds the M1 mask
instead, and finds it unchanged.

Margins
-------

The thinnest margin is hold at the top, +0.3 ps at FF in both modes, on the
scan path from ``u_control.u_reset.tile_rst[12]`` to ``tile_rst[13]`` in the
strip. The flow's own timing of the same layout gives +3.1 ps there. Release
1.0 had +3.7 ps of hold at the top. Setup at the top is bound by
``event_ready`` into the FIFO level (+7.4 ps on the ECO top), as in release
1.0 (+9.4 ps).

Flat timing of the routed ECO row, from ``make handoff`` at commit fe0850c,
meets setup between registers by +6.1 ps and hold by +3.7 ps, with the worst
path across a tile boundary at +137.5 ps. Its input budget of ``event_ready``
counts from the mean clock arrival of every register of the row, the tiles'
included, which lies about 40 ps after the mean of the top's own registers
that sign-off and the views count from. The path into the FIFO level then
misses by 16.9 ps there. The flat check judges paths between registers alone,
so this figure is listed and not judged.

What was not run
----------------

- Corners other than SS, TT and FF, IR drop from the chip's bumps, mirrored
  placements of the top and the flat timing of four copies.
- The integration guide's figures were not measured again on release 1.1.
- No tile ECO was made.
