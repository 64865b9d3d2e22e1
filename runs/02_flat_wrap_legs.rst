Flat timing of the wrap legs
============================

The first flat timing across the placed row (sixteen tile netlists with their
placement parasitics inside the placed top, SS, 5% OCV, 21 ps uncertainty,
ideal clocks) failed on every wrap leg that ends in lane 0.

::

   flat: worst path across a tile boundary -212.7 ps, from tile[8].u_tile/gen_source[1].stage1.wrap.hold[11]/QN
         to tile[0].u_tile/gen_source[1].stage1.remote_q[11]/D
   flat: leg wrap1_lane15_to_lane8 slack -109.6 ps
   flat: leg wrap8_lane8_to_lane0 slack -30.6 ps
   flat: leg pair_lane8_to_lane0 slack -206.3 ps

Cause
-----

Every boundary of the stage 1 wrap cost about 99 ps instead of the budgeted
60 ps. The path report shows four gates in each tile::

   INVx4   15.7   tile[13].u_tile/rebuffer1835/Y
   OA21x2  29.2   tile[13].u_tile/_36423_/Y
   OAI22x1 11.4   tile[13].u_tile/_36424_/Y
   AO21x1  21.1   tile[13].u_tile/_36425_/Y
   BUFx3   21.7   tile[13].u_tile/rebuffer1641/Y

The last slot of each wrap bus chose between the incoming slot, the tile's own
value and the lane 8 register in one expression. Synthesis merged the static
selects from ``lane_id`` into the data path and built three logic levels at
every boundary. The stage 8 wrap, whose other slots had a plain 2:1 choice,
missed by only 31 ps for the same reason on its last slot.

Fix
---

Every slot of the wrap, crossing-pair and results buses now leaves its tile
through one SLVT AND-OR cell behind the wrapper ``lamego_boundary_mux``, and
the choice between the own value and the lane 8 register is made on the local
side, at the start of the leg. The plan asks for exactly this: one 2:1 gate a
boundary, in SLVT.

.. list-table::
   :header-rows: 1

   * - Flat leg (SS, placed)
     - Before (ps)
     - After (ps)
   * - Worst path across a boundary
     - -212.7
     - +24.0
   * - Wrap 1, lane 15 to lane 8
     - -109.6
     - +99.2
   * - Wrap 1, lane 8 to lane 0
     - -212.7
     - +24.0
   * - Wrap 8, lane 8 to lane 0
     - -30.6
     - +98.9
   * - Crossing pair, lane 8 to lane 0
     - -206.3
     - +27.6
   * - Results, lane 0 to lane 8
     - +130.7
     - +133.0
   * - Results, lane 8 to the control region
     - +196.4
     - +197.8
   * - Whole row, worst setup slack
     - -212.7
     - +1.4

The clocks were ideal in both runs, so skew between tiles is not in these
figures. The plan's budget of 56 ps of skew and OCV between tiles eight apart
must come out of the +24 ps of the worst leg once the top has its clock tree,
so that leg will need the repair of the clock tree stage.
