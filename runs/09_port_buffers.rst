Port buffers on every tile pin
==============================

The full sign-off run of the tile on commit 86cf588 failed electrical on its
feedthrough buses, which had no port buffer:

.. code-block:: text

   fail port_buffers: 772 pins of the feedthrough buses (wrap, pair wrap,
   results and the chain slots of stages 2, 4 and 8) meet their boundary cell
   with no buffer between

A hard macro that is placed sixteen times needs a buffer at every switching
pin, so that its pin capacitance and drive are its own and its timing views
hold whatever its neighbour does. Run 08 had left them off because a buffer at
each pin cost the lane 8 to lane 0 legs 66 ps, against 52 ps of flat slack.
Figures below are from ``make lane_tile lamego_trig`` on the commit named, and
the tile's sign-off figures from ``signoff run signoff/lane_tile.toml --only
slack,electrical`` on that build.

Cause
-----

The worst legs paid at every boundary for a choice that only two tiles make.
Every slot of the wrap, pair-wrap and results buses left each tile through
the strap-selected AO22 of the lane 8 choice, about 49 ps of gate and wire at
SS per boundary, although only lane 8 (and a source lane on its last slot)
ever takes the local value. With two port buffers added, a boundary would have
carried the gate and both buffers.

Fix
---

Commit 295327c takes the choice off the pass-through slots. Every
pass-through slot is a plain wire through the tile. Lane 8's hold registers
leave by hold ports of their own (``hold1_out`` to ``hold8_out``,
``pair_hold_out``, ``result_hold_out``), and the last wrap slot of a hold port
carries the own value in a source lane through a 2:1 select that lies on no
pass-through path. The top joins lane 8's hold ports, or a source lane's last
hold slot, to the neighbour by wires alone. Behaviour and latency are
unchanged (every testbench run passes with 29 cycles). Commit c214905 then
buffers every tile port, the feedthroughs included, and places each hold pin
on the track after the pass-through pair whose neighbour input it feeds, on
the same layer. Every tile carries the 656 hold flops that only lane 8 clocks
(*Lamego-TRIG specification*, section Wrap buses).

Attempts that failed
--------------------

- The source lanes' own value first left by slot 1 of their chain outputs,
  which sit on the tile's right edge. The top then had to run it back across
  the whole tile to the left neighbour's right-edge wrap input, and global
  routing failed between lanes 14 and 15:

  .. code-block:: text

     [INFO GRT-1286] Routing has little room in the area from (677.7, 9.1)
     to (681.1, 137.9) um: 308 nets must cross its edge, and at these
     settings the router counts 308 tracks across it.
     [ERROR GRT-0116] Global routing finished with congestion.

  The own value now leaves on the left edge, in the last slot of the hold
  port.
- The hold pins first stood on M4 between the chain pins, while the wrap
  inputs they feed are on M6. Each of the 512 joins then needed a via stack
  in the 2.16 um channel between lanes 7 and 8, and detailed routing left 3
  shorts there (``hold8_out[209]`` to ``wrap8_in[209]`` and its neighbours, at
  x = 364.9 to 365.3 um), which extraction refused (RCX-0577). The hold pins
  now take the next track on the pair's own layer, and the top joins them by a
  one-track jog.
- A tighter skew bound for the tile's tree (40 to 20 ps), meant to pull the
  gated launch registers towards the mean, left their lag as it was (routed
  -9.6 ps against -10.1 ps) and was not kept. The lag is paid in the launch
  budget instead (run record 10).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (86cf588)
     - After (c214905)
   * - tile pins without a port buffer
     - 772
     - 0
   * - tile sign-off electrical
     - fail, port_buffers
     - pass
   * - tile sign-off setup at SS (own budgets)
     - -25.5
     - +1.6
   * - tile sign-off hold
     - -1.6 at SS
     - +0.5
   * - flat routed row, worst path across a tile boundary
     - +52.3
     - +65.2
   * - flat leg wrap slot 0 of stage 1, lane 8 to lane 0
     - +52.3
     - +84.6
   * - flat leg crossing pair, lane 8 to lane 0
     - +57.5
     - +65.2
   * - flat leg results, lane 0 to lane 8
     - +94.0
     - +84.8
   * - flat routed row, setup / hold
     - +7.2 / +1.9
     - +10.0 / +3.6

Only flat timing shows whole legs. The tile's own figures are against its
partition budgets, which run record 10 derives again for the buffered pins.
