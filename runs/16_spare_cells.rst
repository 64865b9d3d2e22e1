Spare cells in both levels
==========================

Release 1.0 had no spare cells, so any fix after tape-out would have needed
every mask again. Both levels now carry spare sets in their base layers
(*Lamego-TRIG specification*, section ECO readiness): 36 sets in the tile and
20 at the top, each an INVx2, BUFx2, NAND2x1, NOR2x1, AND3x1, AOI22x1,
OAI22x1, XOR2x1, AO22x1 and SDFHx1 with a TIELOx1 that holds their inputs
low. ``flow/lib/spares.tcl`` places them at the floorplan, fixed, and every
saved stage checks them.

Figures are from ``make lane_tile lamego_trig rev2`` and the checks named
below at commit e7b0c50 unless a line says otherwise. Stage figures come from
each stage's ``reports/summary.txt``.

Three faults on the way
-----------------------

With the sets in place, the tile's routed setup fell from +0.1 ps to -2.5 ps
on ten hold port paths, such as ``gen_source[0].output_select.filtered[7]`` to
``pair_hold_out[7]``. The launch register was clocked 24 ps after the
reference register of the port budget, and the repair after the clock tree
had reached only +0.6 ps with a margin of 0. A setup margin of 6 ps there
(``clock_setup_margin`` in ``flow/lane_tile/setup.tcl``) gives +0.7 ps at the
hold ECO.

The routed layout check then failed on the tile with ``There are 36
unclocked register/latch pins``, the spare flops' clock pins. The library
marks CLK as a clock pin, and the placement script had connected signal pins
only. The clock pin now joins the main clock net before the tree is built,
and every stage fails on a spare flop without a clock.

The flat insertion and skew check showed the sixteen tile clock pins 6.4 ps
apart at SS, against 2.5 ps in release 1.0 and 5 ps in the lateral timing
budget. The strip's sets stood in the channels between tiles, where the tile
clock tree puts its buffers halfway between two tile pins, and the legalizer
had pushed five of those buffers into the next row. The sets now stand under
the middle of every second tile, and the pins are 1.8 ps apart (1.3 ps at
FF).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 1.0
     - Tile, base 1.1
     - Top, 1.0
     - Top, base 1.1
   * - spare sets, area
     - none
     - 36, 50.4 um2 (1.41%)
     - none
     - 20, 28.0 um2 (1.78%)
   * - register to spare, worst (limit)
     -
     - 13.6 um (15 um)
     -
     - 47.3 um (50 um)
   * - cells routed
     - 25,915
     - 26,085
     - 12,711
     - 13,049
   * - utilization at placement, without and with spares
     -
     - 60.8% and 61.7%
     -
     -
   * - setup at SS after the hold ECO (flow)
     - +0.1 ps
     - +0.7 ps
     - +9.7 ps
     - +5.2 ps
   * - hold at FF after the hold ECO (flow)
     - +0.6 ps
     - +2.6 ps
     - +3.7 ps
     - +3.1 ps
   * - tile clock pins, spread at SS
     -
     -
     - 2.5 ps
     - 1.8 ps

The checks: ``make spares-lane_tile spares-lamego_trig`` measures the
largest distance from any register to the nearest spare of each kind and
fails over 15 um in the tile and 50 um at the top. ``make spares-bad`` shows
it failing on the tile with every spare removed and with the lower half's
spares removed (76.1 um). The routed layout checks of both levels pass, and
the scan check reports the 36 spare flops of the tile off its chains.

The top's setup fell from +9.7 ps to +5.2 ps, on ``event_ready`` into the
FIFO level, because the control region's placement changed around the
spares. The top also keeps 120 ps of setup at the register file's read data
for the ECO of record 17, which swapped 125 cells to SLVT at the clock tree.

Sign-off of this base layout is in record 18.
