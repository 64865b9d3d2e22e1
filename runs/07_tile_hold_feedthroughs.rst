Hold cells off the tile's feedthroughs
======================================

After the top's clock tree, flat timing of the row missed setup by 273.6 ps on
the stage 2 wrap leg from lane 8 to lane 0, which crosses tiles 7, 5, 3 and 1
through the same delay cell, ``hold13340`` (HB1xp67, 88 ps at SS on the top's
net).

Cause
-----

The cell was not on a capture register's branch. Hold repair had already
given each lateral input's capture register its own delay cell
(``wrap2_in[16]`` feeds the slot gate and ``hold13108`` to
``stage2.wrap.hold[0]`` alone). ``hold13340`` sat after the slot gate, alone
on the output's net, for the hold check of the tile's own launch to the
output, which the repair pads on the net of the failing end::

   Startpoint: gen_source[0].stage2.wrap.hold[0]$_DFF_P_
   Endpoint: wrap2_out[0] (output port clocked by clk)
     26.1  108.8 v gen_source[0].stage2.wrap.hold[0]$_DFF_P_/QN
      5.1  113.9 ^ _34406_/Y (INVx1_ASAP7_75t_SL)
      9.6  123.5 ^ gen_source[0].stage2.wrap.gen_pass[0].slot_gate.gen_bit[0].gate/Y (AO22x2_ASAP7_75t_SL)
     15.6  139.1 ^ hold13340/Y (HB1xp67_ASAP7_75t_L)
      9.5   slack (MET)  (hold, FF; -6.1 without the cell)

The feedthrough from ``wrap2_in[16]`` enters the same gate on its other
side, so it passed the cell too, although its own hold bound passes at any
delay. Fourteen such cells sat on ``wrap2_out[0:15]``.

Fix
---

After hold repair, the clock stage takes each cell that the repair added on
a path from a lateral input to an output, walks up its buffers to the gate
that joins the feedthrough, and puts the same cell on that gate's inputs
that come from registers alone (here the inverter to ``B1``), then
legalizes as before. The static selects and the lateral inputs are left
bare. ``flow/lib/clock.tcl`` calls a block's ``after_hold_repair`` where it
has one::

   flow: moved 14 hold cells off feedthroughs onto 14 register branches

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Flat after the top's tree, setup WNS / TNS at SS (ps)
     - -273.6 / -12,414.0
     - -55.4 / -1,238.8
   * - Stage 2 wrap, lane 8 to lane 0 (ps)
     - -273.6
     - -33.4
   * - Worst path across a tile boundary (ps)
     - -273.6
     - -52.4 (crossing pair, unchanged)
   * - Flat hold at FF, worst / across a boundary (ps)
     - 4.7 / 12.6
     - 4.6 / 12.8
   * - Top's clock stage with the tile views, setup WNS (ps)
     - -308.7
     - -73.0
   * - Tile routed, setup WNS / TNS at SS (ps)
     - -54.6 / -44,116
     - -53.7 / -44,080
   * - Tile routed, hold WNS / TNS at FF (ps), missing ends
     - -17.5 / -1,286.0, 203
     - -17.6 / -1,267.3, 202
   * - Tile routed, ``wrap2_in[16]`` to ``wrap2_out[0]`` bound (ps)
     - -24.9
     - +5.1
   * - Tile clock stage, hold cell area
     - 3.32%
     - 3.32%

The worst routed hold end is a chain 2 capture (``chain2_in[17]`` to
``stage2.remote_q[1]``), which the move does not touch; its reference
register's arrival moved by 0.2 ps. The named legs of the flat run are
unchanged to 0.2 ps. The tile and top checks, their ``-bad`` targets, the
flat and skew ``-bad`` targets pass, and the routed tile is proved equal to
the RTL (12 s).

What failed and what is open
----------------------------

The first run stopped at the script, which named a fanin query the router
does not have. Eight delay cells on the output stems of ``chain1_out``,
``chain4_out``, ``chain8_out`` and ``pair_out`` were left: lateral inputs
reach them, but the gate behind each has no input from registers alone, so
there was no branch to move them to. Whether they slow a leg was not
checked; none is on a named leg's worst path. The remaining leg misses (crossing pair -52.4 ps,
stage 1 wrap -37.0 ps) have no delay cells on their feedthroughs and are the
launch and capture shares of record 05. Sign-off and the shift mode were
not run on this layout.
