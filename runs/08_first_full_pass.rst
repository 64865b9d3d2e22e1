First full pass of both levels
==============================

Both levels now run from the RTL through detailed routing to GDS, and the
sign-off command was run in full on each. This record covers the changes
that took the routed row from failing flat timing to meeting it across every
tile boundary, and what the sign-off runs left open. Figures are from
``make lane_tile lamego_trig`` on commit 86cf588 unless a row names another
build (scratch builds under ``build/m*``, each from the tree of its day).

Lateral budget
--------------

The tile's port budgets had taken 56 ps of skew between the launching and
capturing tiles: 20 ps between tile clock pins and 36 ps of OCV on the whole
unshared tree of two tiles eight apart. Each tile's own timing, however,
counts its ports from the mean clock arrival at its registers, so it already
pays its registers' offsets from that mean and the OCV of its own tree. Flat
timing after the top's tree showed the clock's real share of a lane 8 to
lane 0 leg at about 35 ps, of which the tiles' own checks cover about 25 ps.
The budget now keeps only the top's share: 5 ps of tile pin spread (1.9 ps
measured at SS) and 12 ps of OCV on the top's branches below the split in
the middle of the row. Launch rose from 115 to 138 ps, capture from 99 to
115 ps, and the earliest input from -10 to +16 ps. The skew check's plan
for the tile pins followed, to 5 ps.

.. list-table::
   :header-rows: 1

   * - Tile, routed (ps)
     - Before (42dfc75)
     - After (build ``m2``)
   * - setup WNS at SS
     - -53.7
     - -31.3
   * - hold WNS at FF
     - -17.6
     - +0.3

The hold buffers that the old input minimum had put on lateral captures
(73 ps at SS on the crossing-pair capture in lane 0) went with it, which was
most of the flat miss of record 07.

Tile views from the routed tile
-------------------------------

The top's stages before its clock tree used views of the placed tile, whose
clock to output through unbuffered gated clocks read 356 ps. With the
routed tile ready in three minutes, every stage of the top now reads one set
of views, written from the routed tile with its clock tree and extracted
wires, a corner a session. The top's placement went from -161.1 ps to
+40.6 ps.

Port buffers
------------

Sign-off's electrical check wants a buffer between every switching port and
its logic. With a buffer at every pin of the tile, the lane 8 to lane 0 legs
lost 66 ps in flat timing (worst boundary path -63.9 ps, build ``m4``): each
feedthrough passed two more cells at each of eight boundaries. The tile now
buffers every pin but those of the feedthrough buses (wrap, pair wrap,
results and the chain slots of stages 2, 4 and 8), and the 772 pins left are
in ``signoff/pending``.

Top level
---------

``test_mode`` runs to all sixteen tiles along the row, and repair skipped it
because the constraints hold it by case analysis: sign-off read 1.6 ns of
slew at tile 15. The top's placement now lifts the case analysis of
``scan_en`` and ``test_mode`` for its design repair and sets it again after.
The shift mode's constraints gained the crossings' bounds and drop the
resets' hold, after sign-off read -361 ps of hold between the two tester
clocks.

The FIFO's output slot, which launches ``event_data``, sat behind a clock
gate 30 ps before the mean of the port registers, and the plain event
registers 43 ps after it. The clock stage now delays that gate by four
buffers, until its port registers lie within 10 ps of the plain ones. The
before figures are from a build of the same tree without the delay.

.. list-table::
   :header-rows: 1

   * - Port registers from their mean (ps)
     - Before
     - After
   * - SS
     - 43.0
     - 21.9
   * - FF
     - 38.0
     - 19.7

SLVT on short paths
-------------------

With the above, flat timing of the routed row passed every path across a
tile boundary (+44.6 ps) but missed by -4.0 ps on one interpolator path inside
every tile, ``second_divisor`` to ``third_remainder``, which the tile's own
routing also left at -4.0 ps. Its first cell after the launching flop was a
hold delay cell (HB1xp67, 42 ps), which setup repair had taken as a buffer,
since the flow frees the delay cells for hold repair; the rest of the path
was LVT. The delay cells are now barred from setup repair and freed only for
hold repair, and after setup repair the tile swaps the cells of every path
still under 10 ps of slack for their SLVT twins, which have the same
footprint (541 cells). The interpolator path went to +13.7 ps, and the tile's
timing view no longer asks the top for a clock period over 711 ps.

The tile's own port budgets came out worse in the same run (-34.9 ps against
-23.5 ps routed): the lane 8 wrap registers that launch to the wrap outputs
sit behind their clock gate, about 25 ps after the tile's mean arrival.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - tile routed, setup / hold (ps)
     - -34.9 / +0.8, 24,646 cells, 62.0% utilization, 0 router violations
   * - top routed, setup / hold (ps)
     - +3.2 / +3.5, 13,077 cells, 0 router violations
   * - flat routed row, setup / hold (ps)
     - +7.2 / +1.9; worst path across a tile boundary +52.3 ps
   * - flat legs, lane 8 to lane 0 (ps)
     - wrap 1 +52.3, wrap 8 +90.2, crossing pair +57.5
   * - flat legs, results from lane 0 to lane 8 and on to the control region (ps)
     - +94.0, +276.3
   * - insertion and skew at SS (ps)
     - 532.7 and 62.8 (FF: 364.7 and 51.9)
   * - tile clock pins, port registers (ps)
     - 1.9 spread, 21.9 from the mean at SS (1.6 and 19.7 at FF)
   * - SLVT share, hold buffers
     - 20.3% of the row's instances, 2.18% of its cell area (CI run of 3e7d275)

The worst paths across a tile boundary (``build/flat_route/boundary.rpt``
and ``boundary_hold.rpt``), slack in ps::

   setup at SS
   52.3  tile[8]/gen_source[0].stage1.wrap.hold[11]  ->  tile[0]/gen_source[0].stage1.remote_q[11]
   54.1  tile[8]/gen_source[0].stage1.wrap.hold[15]  ->  tile[0]/gen_source[0].stage1.remote_q[15]
   57.3  tile[8]/gen_source[0].stage1.wrap.hold[12]  ->  tile[0]/gen_source[0].stage1.remote_q[12]
   hold at FF
   14.6  tile[15]/gen_source[0].interpolator.fraction[6]  ->  u_control.u_results.source[0].captured[0][8]
   15.0  tile[15]/gen_source[0].interpolator.fraction[0]  ->  u_control.u_results.source[0].captured[0][2]

Sign-off
--------

Both levels were run in full with ``--record`` (``runs/signoff/``, and the
figures in ``runs/signoff.csv``).

The tile's run is OPEN: 24 checks pass, DRC (36 of its 70 windows, 0
violations beside the kit's stock markers), LVS, routing, power, IR drop
(0.49%), clocks, gate simulation, equivalence, crossings and mutants among
them. Slack is open on its own port budgets (output setup -14.5 ps and setup
-25.5 ps at SS, hold -1.6 ps at SS on four lateral captures), and electrical
on the 772 feedthrough pins without a port buffer.

The top's run is OPEN: 27 checks pass, among them DRC (225 of 1,125 windows,
0 violations), LVS with the tile traced to its pins, clocks (port skew
28.6 ps against 35.6 ps), electrical, crossings, IR drop (0.38%) and
slack in the functional mode (setup +8.5 ps at SS, hold +2.2 ps at FF, timed
through the tile's views). Slack is open on one hold end in the shift mode
(-6.0 ps at FF, ``scan_in[0]`` into tile 0), and levels is open because the
tile's run is. A delay cell behind every scan input fixed that end in a trial
build, but moved the top's tree so that flat hold inside the tiles fell to
-2.5 ps, so it was not kept.

The two bench runs added afterwards for surviving mutants (commit 1452183)
were not part of these two runs; the sign-off function run with them passes
bench, coverage and mutants (27 of 30, 17 of 20).

What is open
------------

The partition budgets are not met inside the tile, although the flat legs
they stand for pass with 52 ps or more. The partition model charges a BUFx2
driving cell at every boundary, and the lane 8 launch registers sit behind
their clock gate after the tile's mean arrival. The feedthrough bound counts from the
mean arrival, while the input delay counts from the reference register's late
arrival, about 5 ps later, so the flow's check is that much harder than the
flat one. No ECO was run on the routed tile for the last setup and hold ends.
