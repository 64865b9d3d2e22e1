Release 1.2
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit e29b598 in a folder beside the locked files, with an empty
build folder and the Makefile's default of four sign-off jobs for each run.
It ran both grades side by side. Each grade rebuilt both levels, ran the
project's checks (``make checks checks-bad ci-equiv ci-spares`` and the
routed checks of both levels) and then the sign-off command with the release
bars, the tile first and then the top. The two grades' outlines, pins and pin
order were then compared (``make grade-pins grade-pins-bad``). The run took
101 minutes on 15 cores, while a CI run on another clean checkout of the
same commit shared the machine for its first 30 minutes.

``tb/pending`` lists one row, the project's own figure
``lane_tile_1500_clock_setup_wns_ps`` (the 1.5 GHz tile's setup after its
clock tree, on placement parasitics). The sign-off command reads only rows of
the form NAME:CHECK, so both grades ran with the release bars.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop
   * - ``signoff/lane_tile.toml`` (711 ps)
     - PASS, 28 checks
     - +4.8 ps
     - +2.7 ps
     - 9.69 mW
     - 0.45%
   * - ``signoff/lamego_trig.toml`` (711 ps)
     - PASS, 30 checks
     - +36.2 ps
     - +2.8 ps
     - 159.6 mW
     - 0.38%
   * - ``signoff/lane_tile_1500.toml`` (667 ps)
     - PASS, 28 checks
     - +1.1 ps
     - +4.6 ps
     - 11.10 mW
     - 0.38%
   * - ``signoff/lamego_trig_1500.toml`` (667 ps)
     - PASS, 30 checks
     - +25.4 ps
     - +2.4 ps
     - 182.6 mW
     - 0.37%

Every run passed the lock check against the locked files beside the
checkout and the record check against ``signoff.csv``. Each top's levels
check read the tile run of its own grade; the 1.5 GHz top names that run
under its ``[[macro]]``. The excerpts are in ``signoff/lane_tile.txt``,
``signoff/lamego_trig.txt``, ``signoff/lane_tile_1500.txt`` and
``signoff/lamego_trig_1500.txt``.

The layouts of the release run are the same files as those of the project's
build: the DEF, netlist and GDS of each level of each grade have equal
checksums, and the SPEF files differ only in their date line. So the
pictures in ``img/``, ``make power`` and ``make handoff`` of that build
(records 14 and 26 and the integration guide) are of the released layouts.

The CI run, ``.ci/run`` with an empty HOME on a clean checkout of e29b598
beside the locked files, passed in 30 minutes. Its excerpts are the
``*_function.txt``, ``*_early.txt`` and ``*_1500_design.txt`` files in
``signoff/``.

Not run: corners other than SS, TT and FF, IR drop with the chip's bumps, and
the flat timing of four copies on the chip.
