First run of the 1.5 GHz grade
==============================

The first attempt at 667 ps changed nothing but the period: synthesis,
placement, the tree, routing and the ECO of both levels ran with the
settings of the 1.40625 GHz grade, and the tile's lateral budget was split
for 667 ps as the tile's constraints derive it (launch 150 ps, 51 ps for each
feedthrough tile, capture 122 ps). It ran as ``make GRADE=1500 lane_tile
lamego_trig`` at commit 4714c98.

.. list-table:: Stage figures at 667 ps, setup at SS and hold at FF, ps
   :header-rows: 1

   * - Stage
     - Tile setup
     - Tile hold
     - Top setup
     - Top hold
   * - Floorplan
     - -1.4
     - +6.5
     - -143.6
     - +7.9
   * - Placement
     - +0.3
     - +3.9
     - +42.5
     - +13.7
   * - Clock tree
     - -7.3
     - +0.9
     - -33.0
     - +5.0
   * - Routing
     - -3.9
     - -0.3
     - -24.1
     - +2.8
   * - ECO
     - -0.1
     - +1.4
     - -24.1
     - +2.8

The tile's internal classes, which missed by 20 to 38 ps when the
1.40625 GHz layout was timed at 667 ps, all closed once synthesis and
repair aimed at 667 ps. The tile took 24.0% SLVT (22.8% at 711 ps), 26,769
cells and 66.5% utilization when routed. Its last misses are port paths
against their budgets, each within 0.1 ps of zero, such as
``gen_source[1].stage8.wrap.hold[31]`` to ``hold8_out[159]``. They lost 7 ps
between placement and the tree, where the tree's repair had a margin of
6 ps, and the ECO's swaps to SLVT did not win it back.

At the top every failing path starts at ``event_ready``: it reaches the FIFO
slots' clock gates at -24.1 ps (``u_fifo.slot[6].body.u_clock_gate``) and
the FIFO level at -15.9 ps. Placement, with ideal clocks, showed none of it.
The top's control, including the data cycle counter that missed at 711 ps
settings, closed.

Flat timing of the routed row at 667 ps gives +6.8 ps between registers and
+94.5 ps on the worst path across a tile boundary, with hold +4.5 ps at FF.
The worst path of the row is ``event_ready`` at -36.8 ps.

What followed: the tile's tree repairs with a margin of 12 ps and swaps
paths under 16 ps to SLVT in the 1.5 GHz grade, and the logic from
``event_ready`` to the FIFO level and its gates is restructured (records 21
and 24).
