Release 1.3
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 351b2f3 in a folder beside the locked files, with an empty
build folder and the Makefile's default of four sign-off jobs for each run.
It ran both grades side by side. Each grade rebuilt both levels, ran the
project's checks (``make checks checks-bad ci-equiv ci-spares`` and the
routed checks of both levels) and then the sign-off command with the release
bars, the tile first and then the top. The two grades' outlines, pins and pin
order would then have been compared (``make grade-pins grade-pins-bad``), which the stop of the 1.5 GHz grade left out. The 1.40625 GHz grade took 112 minutes on 15 cores, while a CI run
on another clean checkout of the same commit shared the machine for its
first 36 minutes.

The 1.5 GHz grade stopped in ``make checks``, before its sign-off: the
project's stage slack check (``checks-slack``) failed on the 1.5 GHz tile's
setup at placement (-0.4 ps on its port paths, on placement parasitics) and
in the hold ECO's own timing (-2.5 ps), which ``tb/pending`` did not list::

   slack: FAIL setup: worst slack -0.4 ps, and tb/pending has no row lane_tile_1500_place_setup_wns_ps
   slack: FAIL setup: worst slack -2.5 ps, and tb/pending has no row lane_tile_1500_eco_setup_wns_ps

The check had run on the project's build before the release run, and its
last lines, which are the top's and passed, were read in place of the
tile's. Commit d0a5940 lists both figures, and ``make GRADE=1500
checks-slack`` passes with them. The grade's release run at that commit was
not made, so the 1.5 GHz grade of release 1.3 is not signed off. Its layouts
are the same files in the release run and the project's build, and on them
the tile gives SIGNOFF PASS in full (27 checks, record written) and the top
passes its bench, size, routing, constrained, exceptions, slack, power and
placement checks (``signoff run --record`` at 351b2f3, excerpts in
``signoff/lane_tile_1500.txt`` and ``signoff/lamego_trig_1500.txt``). Its
DRC, LVS, IR drop, gate-level, equivalence and mutant checks at the top were
not run for release 1.3.

``tb/pending`` lists nine rows, all the project's own figures: eight of the
clock views against release 1.2 and the 1.5 GHz tile's setup after its clock
tree. None is of the form NAME:CHECK that the sign-off command reads, so
both grades ran with the release bars.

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
     - FAIL: 29 checks pass, rtl stops
     - +11.7 ps
     - +2.6 ps
     - 146.69 mW
     - 0.34%
   * - ``signoff/lane_tile_1500.toml`` (667 ps)
     - not run: the grade stopped in ``make checks``
     -
     -
     -
     -
   * - ``signoff/lamego_trig_1500.toml`` (667 ps)
     - not run
     -
     -
     -
     - 

The top of the 1.40625 GHz grade fails one check, ``rtl``, which stops
before it compares anything::

   ERROR rtl          0 of 1 items passed, 192 s
   SIGNOFF FAIL lamego_trig (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults

Its RTL reader leaves four memories unmapped, ``mode_staged``,
``low_staged``, ``high_staged`` and ``coef_staged`` of the register file
(``Not mapping memory ... write clock 2 is incompatible with other clocks``
in Yosys's ``memory_map``), since each element of these unpacked arrays
loads on a gated clock of its own since this release's register clock gates,
and then fails on the ``$mem_v2`` cells that no Liberty file holds. The
function checks of the gating commit had not run this check, and the tops'
recorded runs before the release run left it out. Packed arrays would read
as registers; the change is not made in this release, and ``tb/pending``
lists ``lamego_trig:rtl`` and ``lamego_trig_1500:rtl`` from commit d0a5940
on, so that ``make signoff`` runs both grades without the release bars.

Both runs of the 1.40625 GHz grade passed the lock check against the locked
files beside the checkout and the record check against ``signoff.csv``,
whose figures they reproduce. The top's levels check read the tile run of its
grade. The excerpts are in ``signoff/lane_tile.txt`` and
``signoff/lamego_trig.txt``, cut from the run's log by
``scripts/signoff_excerpt.py``.

The layouts of the release run are the same files as those of the project's
build: the DEF and netlist of each level of each grade have equal checksums,
the 1.5 GHz grade's included, which the run built before it stopped.
So the pictures in ``img/``, ``make power``, ``make power-glitch``, ``make
handoff`` and ``make release-views`` of that build (records 29 and 30, the
integration guide and the README) are of the released layouts.

The CI run, ``.ci/run`` with an empty HOME on a clean checkout of 351b2f3
beside the locked files, passed in 36 minutes beside the release run. Its
excerpts are the ``*_function.txt``, ``*_early.txt`` and
``*_1500_design.txt`` files in ``signoff/``.

Not run: corners other than SS, TT and FF, IR drop with the chip's bumps, and
the flat timing of four copies on the chip.
