Runs
====

Each row is one run of the flow at full size that decided something. Slack is
the worst setup slack at SS (0.63 V, 100 C) and the worst hold slack at FF,
with 5% OCV and the specification's uncertainty (21 ps setup, 8 ps hold), in
ps. Placed figures use placement parasitics and ideal clocks. DRC counts the
router's violations. Area is the cell area of the level in um2, with the tiles
counted as macros at the top. The record of each run says what was learned.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01
     - 525ec3c
     - lane_tile
     - synthesis
     - -63.1 (estimate)
     - 
     - 
     - 
     - 
     - 2,899
   * - 03 (first)
     - e96ee0a
     - lane_tile
     - placement
     - -50.2
     - -19,304
     - -48.3
     - 
     - 
     - 3,361
   * - 02 (before)
     - 810934b
     - row, flat
     - placement
     - -212.7
     - -12,598
     - not timed
     - 
     - 
     - 
   * - 02 (after)
     - 0de12a1
     - row, flat
     - placement
     - +1.4
     - 0
     - not timed
     - 
     - 
     - 
   * - 03
     - 0de12a1
     - lane_tile
     - placement
     - -19.2
     - -4,066
     - -20.4
     - 
     - 
     - 3,361
   * - 03
     - 0de12a1
     - lane_tile
     - detailed routing
     - -63.7
     - -40,733
     - -20.8
     - none left
     - 0
     - 3,479
   * - 04
     - 0de12a1
     - lamego_trig
     - placement
     - -48.3
     - -94
     - +13.6
     - 
     - 
     - 90,565
   * - 04 (tile views after the tree)
     - 03f0efb
     - lamego_trig
     - placement
     - -231.5
     - -4,668
     - +15.1
     - 
     - 
     - 90,566
   * - 05
     - 79f19c2
     - lane_tile
     - detailed routing, extracted
     - -54.6
     - -44,116
     - -17.5
     - none left
     - 0
     - 3,453
   * - 06
     - 6e57b27
     - lamego_trig
     - clock tree
     - -308.7 (tile views)
     - -25,294
     - +4.1
     - 
     - 
     - 90,671
   * - 06
     - 6e57b27
     - row, flat
     - clock tree
     - -273.6
     - -12,414
     - +4.7
     - 
     - 
     - 
   * - 07
     - 42dfc75
     - lane_tile
     - detailed routing, extracted
     - -53.7
     - -44,080
     - -17.6
     - none left
     - 0
     - 3,453
   * - 07
     - 42dfc75
     - lamego_trig
     - clock tree
     - -73.0 (tile views)
     - -3,292
     - +4.1
     - 
     - 
     - 90,676
   * - 07
     - 42dfc75
     - row, flat
     - clock tree
     - -55.4
     - -1,239
     - +4.6
     - 
     - 
     - 
   * - 08
     - 86cf588
     - lane_tile
     - detailed routing, extracted
     - -34.9
     - -4,459
     - +0.8
     - none left
     - 0
     - 3,404
   * - 08
     - 86cf588
     - lamego_trig
     - detailed routing, extracted
     - +3.2 (tile views)
     - 0
     - +3.5
     - none left
     - 0
     - 90,684
   * - 08
     - 86cf588
     - row, flat
     - detailed routing, extracted
     - +7.2
     - 0
     - +1.9
     - 
     - 
     - 
   * - 09 (failed)
     - 295327c, first wiring
     - lamego_trig
     - global routing
     - 
     - 
     - 
     - 308 nets between lanes 14 and 15
     - 
     - 
   * - 09 (failed)
     - 295327c, hold pins on M4
     - lamego_trig
     - detailed routing
     - 
     - 
     - 
     - none left
     - 3 shorts
     - 
   * - 09
     - c214905
     - lane_tile
     - detailed routing, extracted
     - -10.1
     - -103
     - +0.4
     - none left
     - 0
     - 3,425
   * - 09
     - c214905
     - row, flat
     - detailed routing, extracted
     - +10.0
     - 0
     - +3.6
     - 
     - 
     - 
   * - 10
     - cbc1071
     - lane_tile
     - detailed routing, extracted
     - +0.1
     - 0
     - -0.7
     - none left
     - 0
     - 3,473
   * - 10
     - 12d9e53
     - lamego_trig
     - detailed routing, extracted
     - +2.5 (tile views)
     - 0
     - +4.4
     - none left
     - 0
     - 90,674
   * - 10
     - 12d9e53
     - row, flat
     - detailed routing, extracted
     - +11.7 (between registers)
     - 0
     - -0.4
     - 
     - 
     - 
   * - 11
     - 7766fd2
     - lane_tile
     - hold ECO, extracted
     - +0.0
     - 0
     - -0.7 (sign-off +3.5)
     - none left
     - 0
     - 3,473
   * - 11
     - 7766fd2
     - lamego_trig
     - hold ECO, extracted
     - -5.8 (tile views)
     - -10.5
     - +3.7 (shift -14.9 to +3.7)
     - none left
     - 0
     - 90,677
   * - 11
     - 859b04a
     - lane_tile
     - hold ECO with padding, extracted
     - +0.1
     - 0
     - +0.6 (sign-off +3.5)
     - none left
     - 0
     - 3,474
   * - 12
     - c9e39b8
     - lamego_trig, lane_tile
     - RTL testbench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - 13
     - 24ca829 (figures of 4d564d0)
     - lamego_trig
     - RTL testbench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - 14
     - b46c870
     - row, flat
     - hold ECO, extracted, workload power at TT
     - +11.7 (between registers)
     - 0
     - +3.7
     - 
     - 
     - 
   * - 15
     - 9c5f157
     - lane_tile
     - release run, ECO, extracted
     - +0.1 (sign-off +4.8)
     - 0
     - +0.6 (sign-off +3.5)
     - none left
     - 0
     - 3,474
   * - 15
     - 9c5f157
     - lamego_trig
     - release run, ECO, extracted
     - +9.7 (sign-off +9.4)
     - 0
     - +3.7 (sign-off +3.7)
     - none left
     - 0
     - 90,678
   * - 15
     - 9c5f157
     - row, flat
     - release run, ECO, extracted
     - +11.7 (between registers)
     - 0
     - +3.7
     - 
     - 
     - 
   * - 16
     - e7b0c50
     - lane_tile
     - ECO, extracted, with spares
     - +0.7 (sign-off +8.0)
     - 0
     - +2.6 (sign-off +3.7)
     - none left
     - 0
     - 3,602
   * - 16
     - e7b0c50
     - lamego_trig
     - ECO, extracted, with spares
     - +5.2 (sign-off +6.6)
     - 0
     - +3.1 (sign-off +0.4)
     - none left
     - 0
     - 90,677
   * - 17 (trial)
     - before 6825f38
     - lamego_trig, revision 2
     - metal-only ECO, extracted
     - -43.0 on the patch
     - -44.1
     - +3.2
     - none left
     - 0
     - 90,670
   * - 17
     - e7b0c50
     - lamego_trig, revision 2
     - metal-only ECO, extracted
     - +5.0 (patch +54.8; sign-off +7.4)
     - 0
     - +3.1 (sign-off +0.3)
     - none left
     - 0
     - 90,677
   * - 17
     - fe0850c
     - row, flat, revision 2
     - metal-only ECO, extracted
     - +6.1 (between registers)
     - 0
     - +3.0
     -
     -
     -
   * - 19
     - fe0850c
     - lamego_trig, 1.1 layout re-timed
     - ECO, OpenROAD extraction
     - (hold study)
     - 
     - +0.44 on the scan path (flow), +0.40 sign-off
     - 
     - 
     - 
   * - 20
     - 8c58e91
     - lane_tile, idle gate
     - ECO, sign-off
     - +5.4 (sign-off)
     - 0
     - +2.6 (sign-off)
     - none left
     - 0
     - 3,501.9
   * - 21
     - 4efc059
     - lamego_trig, event FIFO ring
     - ECO, extracted
     - +12.2
     - 0
     - 
     - none left
     - 0
     - 11,900 cells
   * - 22
     - 86daebc
     - row, flat, timed at 667 ps
     - routed layouts of 711 ps
     - -51.4 (event_ready), -37.9 between registers
     - -111,000.7
     - +2.7
     - 
     - 
     - 
   * - 23
     - 4714c98
     - lane_tile_1500
     - ECO, extracted
     - -0.1
     - -0.1
     - +1.4
     - none left
     - 0
     - 3,648.5
   * - 23
     - 4714c98
     - lamego_trig_1500
     - ECO, extracted
     - -24.1
     - -199.6
     - +2.8
     - none left
     - 0
     - 90,679.5
   * - 24
     - d92a942
     - lane_tile_1500
     - ECO, extracted
     - +3.0
     - 0
     - +2.7
     - none left
     - 0
     - 3,631.8
   * - 24
     - d92a942
     - lamego_trig_1500
     - ECO, extracted
     - -16.1
     - -197.6
     - -12.1
     - none left
     - 0
     - 90,675.4
   * - 25
     - 74c864b
     - lamego_trig_1500
     - ECO, extracted
     - +10.3
     - 0
     - +2.7
     - none left
     - 0
     - 90,686.5
   * - 26
     - e555952
     - lamego_trig_1500
     - ECO, extracted
     - +10.4
     - 0
     - +1.4
     - none left
     - 0
     - 90,607.6
   * - 26
     - e555952
     - lamego_trig
     - ECO, extracted
     - +32.1
     - 0
     - +2.7
     - none left
     - 0
     - 90,618.3
   * - 28
     - e29b598
     - lane_tile, lamego_trig and row, both grades
     - final layouts, workload power at TT by unit
     - (power study)
     - 
     - 
     - 
     - 
     - 
   * - 29
     - 351b2f3
     - lane_tile
     - ECO after power recovery, extracted
     - +1.4
     - 0
     - +2.1
     - none left
     - 0
     - 3,554.3
   * - 29
     - 351b2f3
     - lamego_trig
     - ECO after power recovery, extracted
     - +9.7
     - 0
     - +2.2
     - none left
     - 0
     - 90,639.4
   * - 29
     - 351b2f3
     - lane_tile_1500
     - ECO after power recovery, extracted
     - -2.5 (sign-off +1.6)
     - -3.0
     - +0.7
     - none left
     - 0
     - 3,667.3
   * - 29
     - 351b2f3
     - lamego_trig_1500
     - ECO after power recovery, extracted
     - +12.8
     - 0
     - +1.3
     - none left
     - 0
     - 90,643.8
   * - 30
     - 3773e20
     - lane_tile, both grades
     - ECO stage, glitch power at TT by unit
     - (power study)
     - 
     - 
     - 
     - 
     - 
   * - 34
     - 494f8cd
     - lamego_trig, both grades
     - sign-off (SIGNOFF PASS), register port mark
     - +16.0 / +9.8
     - 0
     - +3.2 / +3.7
     - none left
     - 0
     - 1,514.1 / 1,533.5
   * - 35
     - f76f228
     - lamego_trig, both grades
     - sign-off (SIGNOFF PASS), strip band and tile pin target
     - +18.8 / +11.5
     - 0
     - +3.8 / +3.9
     - none left
     - 0
     - 1,513.0 / 1,525.7

Records
-------

- ``01_first_synthesis.rst``: cell counts against the estimates, and the
  choice of ``SOURCES``.
- ``02_flat_wrap_legs.rst``: flat timing of the lateral legs, and the boundary
  cell that fixed them.
- ``03_tile_layout.rst``: the tile from placement to detailed routing.
- ``04_top_placement.rst``: the top at placement, and the tile's timing views.
- ``05_tile_clock_closure.rst``: the tile after its clock tree and routing, on
  extracted wires, with an SLVT tree and clock gates.
- ``06_top_clock_tree.rst``: the top's clock trunk and tree, insertion and
  skew, and flat timing with propagated clocks.
- ``07_tile_hold_feedthroughs.rst``: hold delay cells moved off the tile's
  feedthroughs, and the flat legs after the top's tree.
- ``08_first_full_pass.rst``: both levels routed and streamed to GDS, the
  lateral budget on the measured tree, port buffers, and the first full
  sign-off runs.
- ``09_port_buffers.rst``: a port buffer on every tile pin, with the lane 8
  choice taken off the pass-through slots into hold ports.
- ``10_partition_budgets.rst``: the tile's partition model and lateral budgets
  for buffered pins.
- ``11_hold_eco.rst``: hold repair in both modes at both corners on the routed
  database of each level, with the clock tree kept.
- ``12_clock_gating_checks.rst``: the testbench's clock gating checks of
  source B, and the mutant figures after them.
- ``13_verification_items.rst``: the timestamp run with loaded cycle counters,
  trigger enable off while armed, and two listed weaknesses of the checks.
- ``14_clock_gating_power.rst``: power of the routed row under the workload
  with sequencing held off and on, the clock share, the clock edges that the
  gates remove, and what the gates of source B save.
- ``15_release.rst``: the release run of 1.0 from a clean checkout, with the
  sign-off verdicts and figures of both levels.
- ``16_spare_cells.rst``: spare cells in both levels, and the three faults
  that their first placement showed.
- ``17_metal_eco.rst``: register revision 2 as a metal-only ECO on the base
  top, its timing and its proofs.
- ``18_release.rst``: the release run of 1.1 from a clean checkout, with the
  locked files beside it, at the tile, the base top and the ECO top.
- ``28_power_measurement.rst``: the power of release 1.2 by unit of the tile
  and the top in both grades, at sign-off and under ``make power``, and the
  candidates of release 1.3 ranked by what they can remove.
- ``29_power_recovery.rst``: release 1.3's power against the bars, what each
  change gave build by build, the units of the tile and the top before and
  after, the recovery stage on release 1.2's layouts, and what gave nothing.
- ``30_glitch_power.rst``: the tile's glitch power in both grades, from lane
  8's ports replayed on the routed tile with and without its delays at TT, by
  unit, with the multipliers apart.
- ``31_release.rst``: the first release run of 1.3 from a clean checkout,
  with the locked files beside it, which failed the top's ``rtl`` check and
  stopped the 1.5 GHz grade before its sign-off.
- ``32_clock_views.rst``: the register file's packed registers, the causes of
  the clock views' moves from release 1.2, the five builds that fixed them,
  and what stays open.
- ``33_release.rst``: the release run of 1.3 at commit e2edf77 from a clean
  checkout, with the locked files beside it, at both levels of both grades.
- ``34_register_port_mark.rst``: the register port's mark of acknowledged
  requests over either reset, its test reset_linger among the sign-off runs,
  the tops of both grades built and signed off again, and what moved.
- ``35_strip_band.rst``: the cause of the 1.40625 GHz views' late ``clk``
  register in record 34's layout, the control region's strip band hung from
  the control branch and the tile pins aimed at one insertion, the builds
  that led there, and the sign-off, views and power of both grades.

Pictures
--------

The pictures of the final tops, ``img/lamego_trig_1406_route.png`` and
``img/lamego_trig_1500_route.png``, are of the build of record 35 (commit
f76f228). The other pictures are of release 1.3, copied from the project's
build of commit e2edf77, whose layouts the release run of record 33 rebuilds;
the build of record 35 gave the same files for the placed tops and for both
tiles, and the tiles' are the same files as those of commit 351b2f3. ``img/lane_tile_GRADE_place.png``
and ``img/lane_tile_GRADE_route.png`` are the placed and final tile of each
grade (1406 or 1500) at 416 x 1245 pixels, with the port buffers in red and the
pins of each layer marked beside the die, and ``img/lamego_trig_GRADE_place.png``
and ``img/lamego_trig_GRADE_route.png`` the placed and final top at 1600
pixels wide (``make layout-images`` and ``make GRADE=1500 layout-images``).
``img/lane_tile_edge.png`` is a strip of the 1.40625 GHz tile's right edge
with its port buffer rows and pins (``make lane_tile-edge-image``).
``img/lane_tile_spares.png``, ``img/lamego_trig_spares.png`` and
``img/lamego_trig_spares_control.png`` mark the spare cells of each level of
the 1.40625 GHz grade in green and their tie cells in yellow
(``make images``); the spares stand in the same places in both grades.

Sign-off excerpts
-----------------

``signoff/`` holds the closing lines of the sign-off command's runs, copied
from their logs by ``scripts/signoff_excerpt.py``. ``lane_tile.txt``,
``lamego_trig.txt``, ``lane_tile_1500.txt`` and ``lamego_trig_1500.txt`` are
from the release run of release 1.3 (record 33, commit e2edf77), and the
``record34_*.txt`` files from the sign-off of both grades in record 34 (commit
494f8cd), and the ``record35_*.txt`` files from that of record 35 (commit
f76f228). The
``*_function.txt`` files are from the CI run on a clean checkout of commit
494f8cd (42 minutes), and the ``*_early.txt`` and ``*_1500_design.txt``
files from the CI run on a clean checkout of commit 960ce29, whose flow,
tests and checks are those of e2edf77. ``lamego_trig_rev2.txt`` and
``lamego_trig_rev2_function.txt`` are those of release 1.1's metal-only ECO
(record 18), whose configuration no longer runs on main.
