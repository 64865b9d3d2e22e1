Partition budgets for buffered pins
===================================

With a port buffer on every tile pin (run record 09), the tile's port budgets
no longer described its boundary: a feedthrough was budgeted as one 2:1 gate
and a launch as a register through the lane 8 choice. Three faults of the
partition model were also known from run 08. Figures are from ``make lane_tile
lamego_trig`` on the commit named, the tile's sign-off figures from ``signoff
run signoff/lane_tile.toml --only slack,electrical`` on that build, and the
flat figures from the top's flat timing of the routed row.

Partition model
---------------

- Every input was driven by a generic BUFx2 (LVT), while its real driver is
  the neighbour's output port buffer, a BUFx4f in SLVT. The SDC and the
  sign-off configuration now name that cell. Each output keeps 2 fF, which is
  the next tile's input port buffer (1.0 fF) behind 2.2 um of channel and its
  pin wire.
- The feedthrough bound counted from the mean arrival at the late derate,
  while each input delay counted from the reference register's late arrival.
  On the layout of 86cf588 these were 138.9 and 144.5 ps at SS, so every
  feedthrough lost 5.6 ps. The bound now takes the reference register's late
  arrival itself (``arrival_max_rise`` of the pin that ``at_mean_arrival``
  names).

Budgets
-------

On the routed tile of c214905 a feedthrough took 51 ps at SS (``wrap8_in[246]``
to ``wrap8_out[230]``, two port buffers and the wire across the tile). The
launches to the hold ports were the worst ends, at -10.1 ps in the flow:

.. code-block:: text

   162.2 ^ gen_source[1].stage4.mac.result[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   220.4 ^ gen_source[1].stage4.mac.result[15]$_DFF_P_/QN
   265.0 v _34420_/Y (AO21x1_ASAP7_75t_SL)        source select, last slot
   285.0 v output1752/Y (BUFx6f_ASAP7_75t_SL)     port buffer
   287.2 v hold8_out[255] (out)
   -10.1   slack (VIOLATED)

Their registers sit behind one or two clock gates, about 22 ps after the
tile's mean arrival. The budgets of the longest leg were set again from these
figures (*Lamego-TRIG specification*, section Lateral timing budget):

.. list-table::
   :header-rows: 1

   * - Share (ps)
     - Before
     - After
   * - launch, from the mean arrival to the output pin
     - 138
     - 158
   * - feedthrough tile, seven of them
     - 60
     - 55
   * - capture, from the input pin to setup
     - 115
     - 130
   * - skew between tiles
     - 17
     - 17
   * - sum
     - 690
     - 690

Hold repair and the pins
------------------------

The first build with these budgets failed sign-off electrical on four output
pins (``result_out[8]`` at 51.0 ps against the 50 ps limit). Hold repair had
put HB1xp67 delay cells between the output port buffers and their pins. A
slew margin of 20% in placement did not change it and was not kept. The nets
of the buffered ports are now dont_touch from the floorplan on (commit
cbc1071), so that repairs work behind the port buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - c214905
     - cbc1071 and 12d9e53
   * - tile routed in the flow, setup / hold at FF
     - -10.1 / +0.4
     - +0.1 / -0.7
   * - tile sign-off setup at SS, func
     - +1.6
     - +4.8
   * - tile sign-off hold
     - +0.5
     - -0.5 at FF, one scan input (``stage8.wrap.hold[5]/SI``)
   * - tile sign-off electrical
     - pass
     - pass
   * - flat routed row, setup between registers
     - +10.0 (every end)
     - +11.7
   * - flat routed row, worst path across a tile boundary
     - +65.2
     - +103.7
   * - flat leg crossing pair, lane 8 to lane 0
     - +65.2
     - +103.7
   * - flat leg wrap slot 0 of stage 1, lane 8 to lane 0
     - +84.6
     - +122.4
   * - flat leg results, lane 0 to lane 8
     - +84.8
     - +111.7

The flat legs of 12d9e53 also carry the top's 10 ps setup margin after its
tree, which that commit adds. The last hold end of the tile is closed on the
routed database (run record 11).
