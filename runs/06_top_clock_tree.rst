Top level clock tree
====================

The top's tree is built by hand from placed buffers (``flow/lamego_trig/clock.tcl``).
A trunk runs in the strip from the corner pin to the middle of the row, and
one root there drives three branches:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Structure
   * - Tiles
     - 16 tile clock pins
     - equal binary tree under the strip, a buffer halfway between each pair
       of branches, repeaters every 120 um at most
   * - Control region
     - 1,031 registers, and 17 clock gates with 1,240 registers behind
       them
     - repeaters along the strip, then one buffer for the clock gates and
       four for bands of registers up the region, each band's local tree
       made by the tree builder
   * - Row
     - 13 tile reset registers under tiles 0 to 12
     - one local tree made by the tree builder

Each branch is balanced against the others by delay buffers at its start,
until the mean arrivals of its registers lie within half a buffer's delay.
The tiles' registers are taken as their pin's arrival plus the mid value of
the clock tree paths in the tile's slow view, which is written from the
routed tile with its clocks propagated (119 to 167 ps at SS, 80 to 109 ps at
FF). The trunk and branch nets are kept on M6 and M7, which the tiles leave
to the top.

Results
-------

Figures are from flat timing of the top's netlist after the tree with the
routed tile's netlist in all sixteen copies, on placement estimates, late
arrival with 5% derate (``make lamego_trig-skew``)::

   skew: clk, 50236 registers (47952 in tiles), insertion 573.3 ps at u_control.u_fifo.slot[15].stored[57]$_DFF_P_/CLK
   skew: clk, skew 62.8 ps, earliest 510.5 ps at u_control.u_event.wait_lane[1][10]$_DFF_P_/CLK
   skew: tile clock pins from 398.8 to 400.2 ps, spread 1.4 ps (plan 20 ps)
   skew: clk, 199 port registers, mean 534.2 ps, furthest 28.1 ps from it (plan 30 ps)

The check fails when one tile's clock pin is made 150 ps late
(``make lamego_trig-skew-bad``), on skew (188.6 ps) and on insertion
(699.2 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree, SS
     - Final, SS
     - Final, FF
     - Limit
   * - Insertion delay (ps)
     - 871.4
     - 573.3
     - 386.8
     - 650
   * - Skew over all registers (ps)
     - 27.8
     - 62.8
     - 45.0
     - 120
   * - Tile clock pin spread (ps)
     - 3.0
     - 1.4
     - 1.3
     - 20
   * - Port registers from their mean (ps)
     - not measured
     - 28.1
     - 28.7
     - 30
   * - ``reg_clk`` insertion and skew (ps)
     - 84.2, 1.7
     - 84.2, 1.7
     - 50.8, 2.5
     - 650, 120

Cause and fix
-------------

The first tree put every wire on the estimate of M2 to M7, and its control
region's registers came 350 ps after the region's own buffer, nine buffers
deep::

   clock_control_branch_12937/Y (BUFx16f_ASAP7_75t_SL)   64.0  313.0
   ...
   clkbuf_leaf_22_clock_control2792/Y (BUFx8_ASAP7_75t_SL) 56.4  849.5
   u_control.u_reset.u_reset_sync.stages[1]$_DFF_PN0_/CLK        852.8

Three causes were found. The thirteen tile reset registers stand under their
tiles, up to 640 um from the control region, and a band of the region's tree
that held them needed 2,238 um of wire and 290 ps. The gated registers
behind the FIFO's clock gates wait for the gate and its own tree (85 to
145 ps), and the builder delayed the clock gates' inputs and every other
register to match them. And the trunk's 90 um stages cost 52 ps each on the
estimate of M2 to M7. Clocking the reset registers from a row branch of
their own, giving the clock gates their own early buffer and the rest four
bands, and keeping the trunk and branches on M6 and M7 brought the control
registers from about 850 to 871 ps to 511 to 573 ps. The row branch then
needed six delay buffers, and the tile and control branches one each.

Timing after the tree
---------------------

With the tile's tree views, the top meets hold at FF (+4.1 ps, hold buffers
0.06% of cell area), and its own paths miss setup at SS by 0.2 ps, from
``event_ready`` to ``u_control.u_fifo.level[3]``. The worst setup slack of
the stage (-308.7 ps) lies on tile-to-tile legs through the views'
feedthrough arcs, which overstate them (record on the top at placement).
The abutted nets between tiles are kept from repair, since a buffer has no
place in a channel.

Flat timing after the tree (``make lamego_trig-clock-flat``) gives the legs
below. The clock's share is the launch's late arrival less the capture's
early arrival and the common path's credit, against the plan's 56 ps of skew
and OCV between tiles eight apart.

.. list-table::
   :header-rows: 1

   * - Leg
     - Slack (ps)
     - Clock's share (ps)
   * - Wrap 1, lane 15 to lane 8
     - +37.3
     - 34.8
   * - Wrap 1, lane 8 to lane 0
     - -37.0
     - 35.1
   * - Wrap 8, lane 15 to lane 8
     - +68.8
     - 28.7
   * - Wrap 8, lane 8 to lane 0
     - +2.5
     - 44.0
   * - Crossing pair, lane 15 to lane 8
     - +48.4
     - 31.6
   * - Crossing pair, lane 8 to lane 0
     - -52.4
     - 34.6
   * - Results, lane 0 to lane 8
     - +19.0
     - 34.3
   * - Results, lane 8 to the control region
     - +199.0
     - 83.0

At FF, flat hold is met everywhere: 4.7 ps at worst, 12.6 ps on the worst
path across a tile boundary (tile 15 to the control region), and 170 ps or
more on every named leg.

The clock stays within its budget on every tile leg. The misses come from
inside the tiles: the tile's own hold repair put delay cells on
feedthroughs, such as ``hold13340`` (HB1xp67, 88 ps at SS) in tiles 1, 3, 5
and 7 on the worst path across a boundary (stage 2 wrap, lane 8 to lane 0,
-273.6 ps). They are for the tile's clock stage to remove.

At four threads the clock stage takes about a minute, flat timing 37 s and
the check at both corners 70 s. ``make lamego_trig`` runs them with the tree
views, and a run of the top from the placed stage on, the three ``-bad``
targets included, took 3 min 9 s once the tile was routed. From an empty
build folder, ``make lamego_trig`` took 6 min 46 s, the tile's flow
included, and gave the same figures.

Open and unchecked
------------------

- The M6 and M7 layers are asked of the router by a net routing rule on the
  trunk and branch nets. The database keeps it (a new session on the saved
  stage gives the same arrivals), but the DEF does not show it, and no
  routing has been run on the top yet. On the estimate of M2 to M7 the path
  from the corner to the control region was 150 ps longer, which would take
  the insertion over 650 ps.
- All figures rest on placement estimates of the top and of the tile, whose
  views carry the estimate of its routed database. Nothing is extracted.
- Flat timing covers setup at SS and hold at FF. The typical corner is not
  checked, and setup at FF and hold at SS are not reported apart.
- The check fails on insertion and skew only. The plan's tile pin spread
  and port register window are reported, and the port registers are within
  2 ps of their 30 ps limit at both corners.
- 9,840 tile registers behind the wrap clock gates that the straps hold off
  get no clock edge and are left out of the skew.
- The tile's tree changed during this work, and the figures are for a tile
  whose tree gives 119 to 167 ps at SS. A later tile tree moves the balance,
  which the stage redoes from the views.
