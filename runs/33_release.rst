Release 1.3, second release run
===============================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit e2edf77 in a folder beside the locked files, with an
empty build folder and the Makefile's default of four sign-off jobs for each
run. It ran both grades side by side. Each grade rebuilt both levels, ran the
project's checks (``make checks checks-bad ci-equiv ci-spares`` and the
routed checks of both levels) and then the sign-off command with the release
bars, the tile first and then the top. The two grades' outlines, pins and
pin order were then compared (``make grade-pins grade-pins-bad``). The run
took 149 minutes on 15 cores.

``tb/pending`` lists four rows, all the project's own figures: the 1.5 GHz
grade's latest ``clk`` register in the views and the 1.5 GHz tile's setup at
placement, after its clock tree and in its hold ECO's own timing. None is of
the form NAME:CHECK that the sign-off command reads, so both grades ran with
the release bars.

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
     - +6.0 ps
     - +3.1 ps
     - 8.94 mW
     - 0.62%
   * - ``signoff/lamego_trig.toml`` (711 ps)
     - PASS, 30 checks
     - +17.1 ps
     - +3.7 ps
     - 146.67 mW
     - 0.34%
   * - ``signoff/lane_tile_1500.toml`` (667 ps)
     - PASS, 28 checks
     - +1.6 ps
     - +2.4 ps
     - 9.76 mW
     - 0.48%
   * - ``signoff/lamego_trig_1500.toml`` (667 ps)
     - PASS, 30 checks
     - +13.3 ps
     - +3.1 ps
     - 160.21 mW
     - 0.36%

Every run passed the lock check against the locked files beside the
checkout and the record check against ``signoff.csv``, whose figures it
reproduces. Each top's levels check read the tile run of its grade. The
tops' worst setup paths at SS are ``u_control.u_event.data_cycle[0]`` to
``data_cycle[42]`` at 1.40625 GHz and ``event_ready`` into
``u_control.u_fifo.level[2]`` at 1.5 GHz; their worst hold paths at FF end
on scan inputs, of the event word at 1.40625 GHz and of a FIFO slot at
1.5 GHz. Both tops
catch 29 of 30 mutants and 16 of 20 in control, with mutants 23 and 104
proved equivalent and 96 set aside (the testbench guide's section Surviving
mutants). ``make grade-pins grade-pins-bad`` passed: the two grades' tiles
and tops have the same outlines, pins and pin order.

The excerpts are in ``signoff/lane_tile.txt``, ``signoff/lamego_trig.txt``,
``signoff/lane_tile_1500.txt`` and ``signoff/lamego_trig_1500.txt``, cut
from the run's logs by ``scripts/signoff_excerpt.py``.

The layouts of the release run are the same files as those of the project's
build: the DEF, netlist and GDS of each level of each grade have equal
checksums, and the tiles' equal those of commit 351b2f3. So the pictures in
``img/``, ``make power``, ``make power-glitch``, ``make handoff`` and ``make
release-views`` of that build (records 30 and 32, the integration guide and
the README) are of the released layouts.

The CI run, ``.ci/run`` with an empty HOME on a clean checkout of commit
960ce29 beside the locked files, passed in 41 minutes, beside the recorded
sign-off runs of e2edf77's figures. Commit e2edf77 adds to 960ce29 only the
recorded figures, pictures, the testbench guide's survivors and record 32,
none of which ``make ci`` reads. Its excerpts are the ``*_function.txt``,
``*_early.txt`` and ``*_1500_design.txt`` files in ``signoff/``.

Not run: corners other than SS, TT and FF, IR drop with the chip's bumps, and
the flat timing of four copies on the chip.
