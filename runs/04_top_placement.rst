Top level at placement
======================

The top was placed at full size with the sixteen tiles as hard macros, timed by
the tile's views from its placed database (one corner a session, from the
tile's constraints without the driving cell).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 747.1 x 140.9 um (5.3:1)
   * - Tile and pitch
     - 42.77 x 130.14 um at a pitch of 44.93 um
   * - Channels
     - 2.16 um, all equal, no cell in any (placed check)
   * - Strip under the tiles
     - 6.48 um tall
   * - Control region
     - 20.7 x 136.6 um at the right end, 47% filled
   * - Top's own cells
     - 12,012 placed (7,225 synthesized), 1,332 um2 outside the tiles
   * - Setup WNS at SS
     - -48.3 ps (TNS -94 ps)
   * - Hold WNS at FF
     - +13.6 ps

All of the negative slack lies on one kind of path, the results bus from the
lane 8 tile to the control region::

   tile[8].u_tile/clk (lane_tile)
   309.7  tile[8].u_tile/result_out[4] (lane_tile)
    55.7  tile[9].u_tile/result_out[22] (lane_tile)
   ...
   -48.3   slack (VIOLATED)

The tile's view gives 310 ps from its clock pin to ``result_out``. The same
leg in flat timing, with the tile's netlist in place of the view, has +198 ps
of slack (record on the flat wrap legs). The view is written before the tile's
clock tree, so the gated clocks of the lane 8 result registers reach their
flops through an unbuffered net, which the view counts into the arc. The top's
own logic meets timing.

Views from the tile's clock tree stage were tried in place of the placed ones.
The top's worst slack then read -231.5 ps, because those views count the
tile's insertion delay into every arc while the top's clock is still ideal, and
their feedthrough arcs showed slews of 124 ps. The placed views stay until the
top has its own clock tree, and flat timing stands for the boundary paths at
this stage.
