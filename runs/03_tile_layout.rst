Lane tile from placement to detailed routing
============================================

The tile was built at full size on a floorplan of 42.768 x 130.14 um (480 rows
of 784 sites), sized from the first synthesis for 62% utilization after
placement. Pins of the lateral buses sit on M4 and M6 on the left and right
edges, each net's two pins on one track. All eight scan chains are stitched by
location after global placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - SLVT
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - Floorplan
     - 21,233
     - 56.5%
     - 16.3%
     - -95.8
     - -456
     - -20.5
   * - Placement
     - 23,954
     - 61.3%
     - 22.3%
     - -19.2
     - -4,066
     - -20.4 (not repaired yet)
   * - Clock tree
     - 25,383
     - 63.4%
     - 19.7%
     - -66.9
     - -71,008
     - -26.4
   * - Detailed routing
     - 25,383
     - 63.4%
     - 19.7%
     - -63.7
     - -40,733
     - -20.8

The router finished with no violation. The clock tree has 31 ps of skew, and
hold repair added cells of 3.7% of the cell area.

Placement
---------

The first placement missed by 50 ps, from a stage 4 result through the lane 8
choice to ``wrap4_out``. The port budgets were then rebalanced to 115 ps for a
launch, 60 ps a feedthrough and 99 ps for a capture, and the wrap slots got
their boundary cell (record on the flat wrap legs). The worst placed paths now
run from a register to a wrap output::

   Startpoint: gen_source[1].stage4.mac.result[0]
   Endpoint: wrap8_out[240] (output port clocked by clk)
   -19.2   slack (VIOLATED)

They pass an inverter, the AO21 that chooses the local value, the boundary
cell and a buffer, about 135 ps against 115. Registering the local value in
the RTL would remove the AO21. Placement meets the target of this stage
(worst slack at least -36 ps, 5% of the period).

Clock tree and routing
----------------------

After the tree, the launch paths to the wrap outputs miss by about 64 ps and
the capture paths from ``chain4_in`` and ``wrap4_in`` miss hold by about
21 ps::

   Startpoint: gen_source[1].stage8.wrap.hold[120]
   Endpoint: wrap8_out[248] (output port clocked by clk)
   -63.7   slack (VIOLATED)

   Startpoint: chain4_in[48] (input port clocked by clk)
   Endpoint: gen_source[0].stage4.remote_q[0]
   -20.8   slack (VIOLATED)  (hold, FF)

The port budgets count from the mean clock arrival of the tile's registers.
After the tree, an input's reference register and the capturing register share
no credit for reconvergence, which costs about 30 ps at each end. At the
inputs, setup then needs the path under about 60 ps at SS while hold needs it
over about 37 ps at FF. Both are open. Two fixes are candidates: clocking the boundary
registers from the first level of the tree, so that their arrival is the mean
arrival, and registering the local value of each wrap slot.
