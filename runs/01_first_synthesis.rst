First synthesis and the sizing parameter
========================================

Both levels were synthesized at full size at the slow corner (SS, 0.63 V,
100 C) against 711 ps, with LVT and SLVT cells and the registers kept under
their RTL names.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Synthesized cells
     - Registers
     - Cell area (um2)
     - SLVT share
   * - ``lane_tile``
     - 19,000
     - 20,672 (first run), 20,032 (after the boundary cells)
     - 2,997
     - 2,899, then 2,847
     - 14.9%, then 17.3%
   * - ``lamego_trig`` (own logic)
     - 25,000
     - 7,225
     - 2,376
     - 1,141 without the tiles
     - 3.4%

The tile lies 5% over its estimate and the top's own logic at less than a
third of its estimate. Most of the tile's cells are in the twelve multiply-adds
(about 900 cells each), and 656 of its registers are the lane 8 wrap and result
registers, which only tile 8 clocks. The control region is small because the
plan's estimate counted the lateral transport there, which lives in the tiles.

``SOURCES`` stays at 2, the value nearest the estimates. At 1 the tile
synthesizes to 9,732 cells, far below the 19,000 of the plan.

Synthesis reports -220 ps at the tile in its own estimate, all of it in the
interpolator's radix-4 step. Placement repair brings that path to about -2 ps
(record on the tile's placement), so no RTL change followed from it.
