Release run
===========

The release run rebuilds both levels from a clean checkout of commit 9c5f157
with an empty build folder, runs the project's checks and the equivalence of
both levels' last netlists with the RTL, and runs the sign-off command in full
on the tile and then the top with the release bars:

.. code-block:: text

   git clone ... && ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

It ran from 17:46 to 18:46 on 15 cores. The checkout had no locked files
beside it, so the lock check reads N/A in that run; ``signoff run
signoff/NAME.toml --only lock`` on 9c5f157 in the project gives LOCK PASS at
both levels. The closing lines of both sign-off runs are in ``signoff/``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lane_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lamego_trig: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup slack at SS, sign-off
     - +4.8 ps
     - +9.4 ps
   * - hold slack, sign-off (worst corner)
     - +3.5 ps at FF
     - +3.7 ps at FF (shift mode)
   * - static IR drop, VDD / VSS
     - 0.51% / 0.40%
     - 0.31% / 0.25%
   * - power at TT under the workload
     - 9.88 mW
     - 162.7 mW, each tile counted at 9.88 mW
   * - DRC violations
     - 0
     - 0
   * - port skew of clk at SS in the functional mode, sign-off (at most 35.6 ps)
     - 13.6 ps
     - 25.4 ps
   * - cells, routed with the ECO
     - 25,915
     - 12,711
   * - die area
     - 5,565.8 um2 (goal at most 5,800)
     - 105,302 um2 (goal at most 110,000)
   * - mutants, all modules / control logic
     - 28 of 30 / 15 of 20
     - 28 of 30 / 17 of 20
   * - coverage, lines / branches
     - 100% / 98.4% (tile bench)
     - 100% / 99.5% (217 of 218)

The flow of the same run gives, for the routed row read flat with every tile:
setup +11.7 ps between registers and hold +3.7 ps at FF, the worst path across
a tile boundary +104.2 ps, the named legs from +104.2 ps (crossing pair, lane 8
to lane 0) to +188.2 ps, insertion delay 533.4 ps and skew 53.4 ps at SS
(363.3 and 45.7 ps at FF), the tile clock pins within 2.5 ps of each other and
the port registers within 22.0 ps of their mean at SS (20.0 ps at FF). The
SLVT share is 23.1% of the row's instances and 23.6% of the tile's, and hold
buffers take 2.84% of the row's cell area and 2.82% of the tile's.

What was not run
----------------

- The sign-off command's IR check feeds each rail over all of its M7 pin
  shapes, with ideal supplies, and not from the chip's bumps.
- Power is taken at TT only, with activity from a run without cell delays.
- Timing is signed off at SS, TT and FF with one set of RC rules, which the
  kit gives, for both the slow and the fast corner.
- The clock gating checks and the timestamp run of ``tb/run_bench.sh`` are not
  part of the sign-off command's bench, which may not reach inside the design;
  they run in CI through the bench script.
- Mirrored placements of the top and the flat timing of four copies on the
  chip were not run.
