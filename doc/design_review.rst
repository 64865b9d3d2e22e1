=========================
Lamego-TRIG design review
=========================

The plan was reviewed before any design work, from the requirements and the
plan alone. Every finding is a concrete case that was worked through the plan
and shown to fail, and the plan was fixed before the specification was written.
The last column names the testbench run (``+test=NAME``) or the project check
that covers the finding. The results of the first two reviews follow their
tables. The plan of the 1.5 GHz grade was reviewed in the same way, and so
was the plan of the power recovery of release 1.3, whose table and results
close the document.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - The recursion loop registers had no reset. In four-state simulation
       ``y`` stayed unknown, and ``event_valid`` went unknown about 28 cycles
       after reset. A loop that powers up at ``y`` = 4 LSB with c32 = 3614
       stays there, while the model stays at 0. Samples taken before a reset
       in mid-traffic could still make an event.
     - serious
     - The input capture and loop registers reset to zero. The tile reset is
       held for 32 cycles after release, which flushes every pipeline
       register with zeros. The configuration resets with triggering off, and
       the timestamp starts at 0 with the first sample after the flush.
     - four-state reset check, reset_main, gate-level runs from random start
       states
   * - 2
     - The fraction left the range 0 to 63. With high = 0x0A00,
       ``f[n-1]`` = 0x09FF and ``f[n]`` = 0x0A00 the formula gave 64. A
       falling slope gave a negative numerator. A threshold written below an
       armed flat level, or low > high, gave den = 0.
     - serious
     - Separate rising and falling formulas with positive num and den, and
       the priority q = 0 for num <= 0, then 64 for num >= den. q = 64 is
       reported as sample n with fraction 0.
     - fraction
   * - 3
     - A triggers at lane 3 and B at lanes 1 and 10 in one cycle. The
       first-crossing select took B at lane 1, sequencing rejected it, and the
       valid B event at lane 10 was lost. A holdoff applied after the select
       lost an A trigger the same way.
     - serious
     - The holdoff and the A-then-B condition mask triggers per lane before
       the first-crossing select. At most one event is made per cycle.
     - select
   * - 4
     - With ``event_ready`` low for a few cycles an event left the port 31 to
       33 cycles after its sample, so a constant latency at the port failed.
     - serious
     - The latency is defined at the FIFO write, where ``event_trigger``
       pulses. With an empty FIFO ``event_valid`` rises in the same cycle.
     - backpressure
   * - 5
     - Switching source B on had no defined start. If a valid result needed
       both operands, B never became valid. If not, lane 15 read a gated,
       stale or unknown register of lane 7, and the unknown value spread
       through the wrap into every lane.
     - serious
     - The B enable is part of the setting and switches on one cycle
       boundary in every lane. Operands whose valid bit is clear read as
       zero. B flags are ignored until B is valid, and the sequencer waits
       for A again when sequencing is switched off.
     - sequence, workload
   * - 6
     - A write was executed in the main domain and ``rst_n`` asserted a cycle
       later. Depending on where ``reg_clk`` sampled the short
       acknowledgement, the write was repeated after the reset or
       ``reg_ack`` rose while the register file was in reset.
     - serious
     - The reset state of each domain crosses to the other. No
       acknowledgement is given while either domain is in reset, an open
       access is dropped, a request with no acknowledgement still held after
       both resets end is executed once, and one acknowledged before a reset
       is neither executed nor acknowledged again.
     - regcdc, reset_main, reset_reg, reset_linger
   * - 7
     - About 85 register-port flops fitted none of the eight chains, which
       all run on ``clk``, so full scan was not met.
     - serious
     - A ninth chain on ``reg_clk`` in the control region (``scan_in[8]``,
       ``scan_out[8]``).
     - scan shift through all nine chains, chain check
   * - 8
     - Wrap leg 2 of stage 8 ran from lane 8 to lane 0 through a 3:1 gate per
       boundary (78 ps at SS), an 8:1 slot select and a 2:1 gate, about
       -220 ps of slack at SS. The budget of 45 ps per boundary had hidden
       it. The results bus and the crossing-pair wrap were alike.
     - serious
     - At most one 2:1 gate per boundary with the local value selected
       ahead. Wrap slots rotate one place per tile, so sources inject into
       one slot and destinations read slot 0 with no select. SLVT boundary
       cells, and skew and OCV budgeted between tiles eight apart.
     - flat timing at SS with 5% OCV on the first top placement (wrap slot 0
       of stages 1 and 8, pair wrap, results from lane 0 through lane 8),
       SLVT share
   * - 9
     - The event registers sit about 640 um from the clock pin, so with the
       insertion delay their outputs would miss the 350 ps output delay.
     - not taken
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion delay is outside them. The port registers must be
       clocked within 30 ps of that mean, which the specification states.
     - port skew at every corner in sign-off, flat timing on the event and
       sample ports, insertion and skew check
   * - 10
     - The 8 x 12 gain product with rounding in one cycle had about -25 ps of
       slack at SS.
     - minor
     - Split at the carry-save point like the other products. The latency
       becomes 29 cycles.
     - tile timing at SS from capture to ``v0``, workload
       (``FIGURE latency_cycles`` 29)
   * - 11
     - The rule that lane k switches 16 - k cycles after lane 15 put lane 15
       one cycle after itself.
     - minor
     - Replaced by an apply that every lane takes on the same cycle boundary
       and that travels with the data.
     - midstream
   * - 12
     - Two restoring division steps in one cycle took about 780 ps.
     - minor
     - Non-restoring division, or radix 4 with three times the divisor formed
       in the differences cycle, at two quotient bits a cycle.
     - tile timing at SS through the interpolation


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 38 24

   * - #
     - Failing case
     - Resolution
     - Test or run
   * - S1
     - The reset of one domain asserted asynchronously into live logic of the
       other domain, which could catch a register in mid-access.
     - Fixed. Assertion as well as release is synchronized into the other
       domain, and the held address and data registers have no reset.
     - reset_main, reset_reg, regcdc, clock-domain crossing check
   * - S2
     - When the crossing was found in lane 0, the reported sample belonged to
       the previous cycle, so the latency was not constant for the reported
       sample.
     - Fixed. The latency counts from the firing sample, and bit 55 of
       ``event_data`` (before) tells whether the reported sample is the one
       before it.
     - workload, backpressure, fraction
   * - S3
     - It was open whether the A trigger of a sequence makes an event and
       starts a holdoff.
     - Settled. The A trigger only arms. The holdoff starts at each event and
       masks both sources for samples n + 1 to n + H - 1.
     - sequence, select
   * - S4
     - Source B restarted with the hysteresis state of its previous run, so
       it could fire without meeting its arm condition.
     - Fixed. The state of B is held at 0 while B is not valid, and both
       sources start at 0 after reset.
     - sequence
   * - S5
     - The outcome was open when a new event met a read of a full FIFO in the
       same cycle.
     - Settled. The output register is one of the 16 entries, and a write to
       a full FIFO is dropped even if an entry is read in the same cycle.
     - backpressure
   * - S6
     - Two interpolation rules gave different fractions for the same case.
     - Settled by the priority q = 0 if num <= 0, else 64 if num >= den, else
       the quotient.
     - fraction


Results so far
==============

Every testbench run passes on the RTL, in the sign-off command's bench check at
both levels. The layout figures come from the records in ``runs/``, the last
from the release run of record 15 (``make signoff SIGNOFF_FLAGS=--release`` on
a clean checkout of commit 9c5f157), where both levels are rebuilt and the
sign-off command was run in full on each.

Release 1.1 adds spare cells to both levels and register revision 2 as a
metal-only ECO. Its release run (record 18, commit fe0850c) passes the same
checks on the tile, the base top and the ECO top. These figures of the table
changed with it. Row 7: the scan shift check passes through all nine chains
with 2,356 of the top's 2,380 flops on chains, the 20 spare flops and the
four reset synchronizer flops off them. Row 8: flat timing of the ECO row
meets setup between registers by +6.1 ps and hold by +3.7 ps, and the worst
path across a tile boundary has +137.5 ps (``make handoff`` at fe0850c).
Row 9: the port registers lie within 12.6 ps of their mean at SS and 9.4 ps
at FF, and the insertion delay is 519.3 ps with 62.5 ps of skew at SS
(``make lamego_trig`` at fe0850c, base layout).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - #
     - Result
   * - 1
     - The four-state reset check passes on the RTL, on the RTL with the
       synthesized tile and on the synthesized top: no control output is
       unknown from cycle 0 on. ``reset_main`` passes, and the sign-off gate
       simulation of the synthesized and routed netlists passes from three
       random start states and from all ones at both levels. Note that the
       four-state check still passes when the recursion loop registers lose
       their reset, because the flush with the configuration at its defaults
       (all coefficients 0) clears the loop. It was run at commit 4d564d0 on
       a copy of the RTL without the reset of ``sum_q``, ``carry_q`` and
       ``result`` in ``tile_recursion`` and passed, with 3,391 cycles checked
       and no unknown output. No test shows that the loop reset is needed,
       and this stays a known weakness of the check.
   * - 2, S6
     - ``fraction`` passes, including the case num = den < 0.
   * - 3, S3
     - ``select`` and ``sequence`` pass.
   * - 4, S5
     - ``backpressure`` passes, with the latency checked at ``event_trigger``
       on every event.
   * - 5, S4
     - ``sequence`` passes.
   * - 6, S1
     - ``regcdc``, ``reset_main``, ``reset_reg`` and ``reset_linger`` pass. The sign-off
       crossing check passes at the top with every crossing listed: the
       request, acknowledge and reset-state synchronizers, the held command
       and read data, and the two reset pins. The reset assertion into the
       main domain and the scan data are listed under the scheme that is
       taken on its reason alone, so their structure is not verified.
   * - 7
     - The scan shift check passes on the routed top through all nine
       chains (2,356 of the top's 2,360 flops and all 47,952 tile flops on
       chains). Only the four reset synchronizer flops are off the chains.
       The shift runs in two-state simulation.
   * - 8
     - Every tile pin has a port buffer, and a slot that passes through a
       tile meets no gate, since lane 8 and the source lanes reach their
       neighbour through hold ports (records 09 and 10). Flat timing of the
       routed row at SS and FF with extracted wires and propagated clocks
       meets setup between registers (+11.7 ps) and hold (+3.7 ps). The
       worst path across a tile boundary has +104.2 ps (the crossing pair,
       lane 8 to lane 0), wrap slot 0 of stage 1 from lane 8 to lane 0
       +120.8 ps, the stage 8 wrap leg +123.8 ps and the results from
       lane 0 +113.3 ps. The tile passes its own port budgets at sign-off
       (record 15).
   * - 9
     - After routing, the port registers lie within 22.0 ps of their mean
       arrival at SS and 20.0 ps at FF, inside the 30 ps of the
       specification, and the insertion delay is 533.4 ps with 53.4 ps of
       skew at SS. The sign-off clocks check, port skew included, passes at
       both levels (record 15).
   * - 10
     - The gain stage is not among the worst paths of the routed tile, which
       end at the lateral ports. ``FIGURE latency_cycles`` is 29.
   * - 11
     - ``midstream`` passes.
   * - 12
     - The interpolator's worst path inside the routed tile has +13.7 ps at
       SS, after its cells were swapped to SLVT (record 08).


Review of the 1.5 GHz grade
===========================

The plan of the 1.5 GHz grade (667 ps, release 1.2) was reviewed from the
requirements and the state of release 1.1 by tracing limits, errors, mode
changes and budgets. Rows 13 to 17 are its findings. Rows G1 to G5 are the
grade's own risks, found while the grade was measured and closed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 38 24

   * - #
     - Failing case
     - Resolution
     - Test or run
   * - 13
     - Folding register revision 2 into the sources leaves CI running the
       targets that apply the revision's patch, which then finds it applied
       and stops. Hand-off and power read the ECO build, and moving the
       pending list breaks every rule and check that reads it.
     - Fixed in one commit: the revision is in the sources, the patch
       targets are out of CI and sign-off, hand-off and power read the base
       top, and every reader of the pending list reads ``tb/pending``.
       ``eco/README.rst`` says which ECO targets no longer run on main.
     - CI on a clean checkout with an empty HOME
   * - 14
     - A target that the 1.5 GHz grade misses stays pending, but the release
       bars allow nothing open, so the release run fails for both grades.
     - Fixed. ``make signoff`` runs each grade on its own and drops the
       release bars for a grade with rows in ``tb/pending``. Rows of the
       1.5 GHz grade start with its configuration names.
     - Release run record with each grade's verdict
   * - 15
     - The clock gating checker finds gates by instance name and gives each
       gated group fixed cycles, so a retimed design fails a checker that a
       lock would make unchangeable.
     - Settled. The lock holds only what checks function at the ports. The
       gating checker and the timestamp bench stay the project's and follow
       an RTL change in the same commit.
     - ``make checks`` with the gating checks on every RTL change
   * - 16
     - ``event_ready`` into the FIFO level passes at 711 ps by 7.4 ps, so it
       misses by about 37 ps at 667 ps. Flat timing counts the port's budget
       from the row's mean arrival and misses already at 711 ps.
     - Fixed. The logic from the port is cut to one late select, the
       registers it reaches are clocked ahead of the mean, and the tree
       brings the control region to the tiles' mean arrival.
     - Sign-off and flat slack of the path at both grades, ``backpressure``
   * - 17
     - Release 1.1's commit carries the revision 1 testbench and
       ``signoff/pending``, so beside the new lock its lock check fails.
     - The README says that 1.1 is rebuilt from its commit beside the lock
       of that release.
     - None beyond the README
   * - G1
     - At 667 ps the tile's interpolator, multiply-add and recursion loop
       miss by 20 to 38 ps on the layouts of the 1.40625 GHz grade.
     - Synthesis and repair aim at the grade's period. No RTL change.
     - Records 22 and 23, tile sign-off at 667 ps
   * - G2
     - The tile's lateral budget (158 + 7 x 55 + 130 + 17 ps) is longer
       than 667 ps less the uncertainty.
     - Split again for 667 ps: 150 + 7 x 51 + 122 + 17 = 646 ps.
     - Tile sign-off against its budgets, flat timing across boundaries
   * - G3
     - The flow read hold on the top's scan path ``tile_rst[12]`` to
       ``tile_rst[13]`` 9.5 ps better than sign-off, so its repair left too
       little.
     - Fixed. The routed and ECO stages extract with the same tool and
       rules as sign-off.
     - Record 19, top hold at sign-off in both grades
   * - G4
     - Sign-off power rose 8.6 mW from 1.0 to 1.1 for spares of under 2% of
       area.
     - The tile's spare flops sit behind a clock gate held off, and the
       tile's tree margin that upsized 1,650 buffers went back to 0.
     - Record 20, power at sign-off in both grades
   * - G5
     - Under sign-off's extraction the sixteen tile clock pins spread over
       6.7 ps at 711 ps and 12.1 ps at 667 ps, against 5 ps in the lateral
       budget.
     - Fixed. The trunk and tile tree route at three times the spacing.
     - Flat insertion and skew check of both grades
   * - G6
     - The locked testbench runs the register port clock at seven main clock
       periods, 4.98 ns at 711 ps but 4.669 ns at 667 ps, so the 1.5 GHz
       grade's bench check failed against 5 ns and its power and IR drop
       could not be judged.
     - The 1.5 GHz grade times the register port clock at 4.669 ns, faster
       than the specification's 200 MHz, which covers it.
     - Sign-off bench, power and IR drop of the 1.5 GHz top

Results of the 1.5 GHz review
-----------------------------

The figures are from the project's build of commit e555952 and, for the
1.5 GHz top, of commit e3b9461 (``make lane_tile lamego_trig`` and ``make
GRADE=1500 lane_tile lamego_trig``, then ``make checks`` and the sign-off
command on each level). The release run of record 27 rebuilt the same
layouts at commit e29b598 and gives SIGNOFF PASS with the release bars at
both levels of both grades: setup +36.2 ps and +25.4 ps and hold +2.8 ps and
+2.4 ps at the tops of the 1.40625 GHz and 1.5 GHz grades.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - #
     - Result
   * - 13
     - The first commit of the release (86daebc) passed the lock, design and
       bench checks and ``make ci-checks ci-equiv ci-spares`` in the
       project's build. CI on a clean checkout ran on the release commit
       (record 27), not on that commit alone.
   * - 14
     - ``make signoff`` runs the grades side by side, each with the release
       bars unless ``tb/pending`` lists a row of the sign-off command for it.
       The 1.5 GHz grade has one row of the project's own (the tile's setup
       after the clock tree), which the sign-off command does not read, so
       both grades ran with the release bars (record 27).
   * - 15
     - The event FIFO's rework moved no gated register group and renamed no
       gate, so the gating checker, its probe and the timestamp bench are
       unchanged and pass in ``sh tb/run_bench.sh`` and ``make checks``.
   * - 16
     - ``event_ready`` has +22.8 ps of setup at SS in the top's own timing
       after the ECO at 667 ps (+32.1 ps at 711 ps, against +7.4 ps in
       release 1.1), and the whole routed row, ``event_ready`` included, has
       +18.9 ps in flat timing at 667 ps (+15.4 ps at 711 ps). The row's
       mean clock arrival lies 7.3 ps (1.5 GHz) and 6.0 ps (1.40625 GHz)
       after the top's own at SS.
       ``backpressure`` passes. Sign-off slack: record 27.
   * - 17
     - The README says so in its opening section.
   * - G1
     - The tile of the 1.5 GHz grade passes sign-off at 667 ps with +1.1 ps
       of setup and +4.6 ps of hold, 24.7% SLVT.
   * - G2
     - Flat timing at 667 ps meets every path across a tile boundary, the
       worst with +63.5 ps.
   * - G3
     - The flow's hold on the scan path matches sign-off's within 0.04 ps on
       the layout of release 1.1 (record 19). Sign-off hold of the tops:
       record 27.
   * - G4
     - The tile draws 9.69 mW at sign-off at 711 ps against 10.42 mW in
       release 1.1, and 11.10 mW at 667 ps.
   * - G5
     - The tile clock pins lie within 2.3 ps (1.40625 GHz) and 2.8 ps
       (1.5 GHz) at SS, and within 2.0 and 2.5 ps at FF.
   * - G6
     - The 1.5 GHz top's bench, power and IR drop checks pass with the
       register port clock at 4.669 ns (record 27).


Review of the power recovery
============================

The plan of the power recovery (release 1.3) was reviewed from the
requirements and the state of release 1.2 by tracing limits, errors, mode
changes and budgets. Rows 18 to 22 are its findings. Rows P1 to P9 are the
release's own risks, found while it was measured and closed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 38 24

   * - #
     - Failing case
     - Resolution
     - Test or run
   * - 18
     - The top's sign-off power is its own cells plus sixteen times the
       tile's, so a tile at exactly 92% of 1.2 misses the top's bar, and bars
       rounded up let a figure above 92% pass.
     - Every bar is 0.92 times release 1.2's unrounded figure, written by
       ``scripts/power_bars.py`` and rounded down. The top's own cells came
       down with the register file's gates and the recovery stage.
     - ``make power-bars`` and ``power-bars-bad`` in both grades, and the
       table of bars and figures in record 29
   * - 19
     - The tile's sign-off power is that of lane 8, whose hold registers
       alone run, so a saving in lane 8 counts sixteen times at sign-off and
       once under ``make power``.
     - ``make power`` ranks the candidates (record 28, lane 8 apart from the
       other fifteen), and each build's top figure is predicted as the top's
       own cells plus sixteen times the tile.
     - Records 28 and 29: per-lane breakdown, and the prediction against the
       release run's top figure
   * - 20
     - A new clock gate's enable adds mutant sites whose faults change only
       power, and survivors can take the tile or the top under the mutant
       bar.
     - Function checks at both levels before any layout on the gating
       change, which is adopted only with every bar held. No design change
       was made to remove a mutant.
     - ``--only design,bench,coverage,mutants`` at both levels on the gating
       commit (77c696c), and the release run (record 31)
   * - 21
     - A cheaper top tree moves the ``clk`` views by about 40 ps, which the
       chip's tree, balanced on 1.2, would then miss.
     - The ``clk`` and ``reg_clk`` insertion of the views (earliest, latest
       and the port registers' mean, at SS and FF) stays within 10 ps of
       1.2's in each grade. The tile's capture registers, the top's
       register port tree and the control region's trees are built to hold
       them (records 29 and 32).
     - ``make release-views`` against 1.2's figures in
       ``tests/cases/release_1.2``, and ``release-views-bad``
   * - 22
     - Sizing after routing at a low slack threshold reopens the 1.5 GHz
       tile's port paths and ``event_ready``.
     - The recovery stage keeps 17 ps (16 ps plus the measured lead of the
       flow over sign-off), swaps Vt only, leaves every port path of the
       1.5 GHz tile and top alone and checks its result in a second session.
     - Sign-off setup and hold of both grades after the stage in record 29,
       ``make lane_tile-recover-bad``
   * - P1
     - Register swaps in the recovery stage load the clock tree's leaves and
       move the mean arrival that the port budgets count from, which the
       stage's own check of each cell cannot see.
     - The tile's registers keep their Vt, and the stage takes back swaps
       on paths that end under the block's floors.
     - The stage's check in both grades (record 29)
   * - P2
     - The flat skew check printed the tile pins' spread without judging it,
       and the builds of this release read up to 5.3 ps at SS; a later build
       read 5.9 ps.
     - The check fails on a spread over 5 ps unless ``tb/pending`` lists it.
       The trunk runs apart from the tile tree, which removed the left half's
       3 to 4 ps lag, and the last branches' repeaters stand a row below the
       tree, where one had pushed the buffer of tiles 8 to 11 a row up.
     - ``make lamego_trig-skew`` and ``lamego_trig-skew-bad``; record 32
   * - P3
     - The port buffers that repair put on BUFx6f SLVT drew more than the
       register clock gates saved in some units.
     - Port buffers start on LVT at 1.40625 GHz and are sized to need at the
       clock tree stage.
     - Record 29, build 3 and 4
   * - P4
     - The top's sign-off power at 1.40625 GHz meets its bar by a small
       margin, since the tile at sign-off is lane 8's.
     - Listed, with the figure of the release run.
     - Record 31
   * - P5
     - The register port clock's mean arrival on the routed wires lies 7 to
       15 ps under the estimate that the tree stage balances on, and with
       the pin on a long wire the views read up to 30 ps below flat timing.
     - The tree hangs from a buffer beside the pin, the last delay buffer or
       that buffer is trimmed by its size, and the target lies where the
       views' earliest and latest registers and the flat mean all fall
       within 10 ps of 1.2's.
     - ``make release-views`` in both grades; record 32
   * - P7
     - The register clock gates load each element of the register file's
       staged arrays on a gated clock of its own, and the sign-off command's
       RTL reader then takes the arrays for memories with several write
       clocks. The gating commit ran only the function checks.
     - The staged settings are packed registers of each source (5b4614c).
     - ``signoff run --only rtl`` and the function checks at both levels on
       that commit; the release run's ``rtl`` check (record 33)
   * - P8
     - The control region's trees spread its registers further than 1.2's:
       strip sinks in a band, synchronizer stages apart, gates of different
       depth, so the views' earliest and latest registers moved.
     - Each cause fixed in the top's tree stage (record 32): a band for the
       strip, synchronizer stages together, a sized buffer ahead of each
       early gate.
     - ``make release-views`` in both grades, builds 1 to 5 of record 32
   * - P9
     - Register swaps in the recovery stage move the mean arrival that the
       port budgets count from, so a hold path from an input port can fall
       with no changed cell on it to take back.
     - Such a miss takes back every register swap of the stage.
     - The stage's check in both grades (record 32)
   * - P6
     - The hold ECO once stopped a 1.5 GHz tile build on a clock net that
       the router had moved while it routed swapped cells and hold cells.
     - The ECO's clock network check stops the stage, as it should. It was
       not seen again in the builds of this release.
     - ``make lane_tile-eco-bad``

Results of the power recovery review
------------------------------------

The figures are from the release run of record 33 at commit e2edf77 and
from the project's build of the same commit, except where a row names
another run.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - #
     - Result
   * - 18
     - ``make power-bars`` in both grades meets every bar: ``make power`` 102.83
       and 219.85 mW against 109.88 and 220.39 mW at 1.40625 GHz, 114.19 and
       242.02 mW against 126.78 and 250.14 mW at 1.5 GHz, and the top's
       sign-off power 146.67 mW against 146.85 mW and 160.21 mW against
       167.98 mW. The top's own cells came down from 4.57 to 3.67 mW and from
       4.92 to 4.01 mW. ``make power-bars-bad`` fails on its two raised
       figures in both grades.
   * - 19
     - Record 29 gives each build's figures. The release's top figure,
       3.67 + 16 x 8.937 = 146.67 mW at 1.40625 GHz and 4.01 + 16 x 9.763
       = 160.21 mW at 1.5 GHz, is what the top's sign-off reads.
   * - 20
     - The function checks of the gating commit passed at both levels, and
       so did those of the register file's packed registers (5b4614c). In
       the release the tile and the top catch 29 of 30 mutants and 16 of 20
       in control in both grades; at the top the check now proves mutants 23
       and 104 equivalent, which it could not try while its RTL reader
       stopped. No design change was made for a mutant.
   * - 21
     - All twelve figures of the views lie within 10 ps of 1.2's at
       1.40625 GHz, and eleven at 1.5 GHz, whose latest ``clk`` register at
       SS, a tile register, is +13.7 ps and listed in ``tb/pending``. Record
       32 gives the five builds from eight figures out to one.
       ``make release-views-bad`` fails on its late copy.
   * - 22
     - The stage kept 17 ps, swapped no register of the tile and left every
       port path of the 1.5 GHz tile and top alone. Sign-off after it: the
       tiles +6.0 and +1.6 ps of setup and +3.1 and +2.4 ps of hold (1.2:
       +4.8 and +1.1, +2.7 and +4.6), the tops +17.1 and +13.3 ps and +3.7 and
       +3.1 ps (1.2: +36.2 and +25.4, +2.8 and +2.4). ``event_ready`` into the
       FIFO level has +13.3 ps at 1.5 GHz at sign-off (+24.0 ps in 1.2) and
       +22.1 ps at 1.40625 GHz by ``make lamego_trig-event-ready``.
   * - P1
     - The tile's stage swapped 183 port buffers and 1,031 gates at
       1.40625 GHz and 560 gates at 1.5 GHz, and its check passed in both
       grades with every changed cell at 17 ps or more (record 29).
   * - P2
     - The tile clock pins spread over 2.4, 2.5, 5.3 and 4.8 ps at SS in the
       1.40625 GHz builds of record 29 before the trunk ran apart, and
       3.3 ps after it; at 1.5 GHz over 2.2, 3.2 and 2.3 ps. Record 32's
       builds read 5.9 ps once at 1.40625 GHz, from a repeater that pushed a
       tree buffer a row up, and 2.4 ps (2.2 at FF) with the repeaters a row
       below; 3.0 ps (2.7 at FF) at 1.5 GHz. ``make lamego_trig-skew-bad``
       fails on the spread.
   * - P3
     - Record 29: starting the port buffers on LVT gave 3.6 mW of the row
       with sequencing on and 0.20 mW of the tile at sign-off.
   * - P4
     - 146.67 mW against the bar of 146.85 mW at sign-off, and 219.85 mW
       against 220.39 mW under ``make power`` with sequencing on.
   * - P5
     - The register port's mean lies at 105.0 and 67.3 ps at SS and FF at
       1.40625 GHz (1.2: 114.0 and 72.8) and 78.0 and 51.3 ps at 1.5 GHz
       (84.7 and 54.2), and the views' earliest and latest registers within
       6.4 ps of 1.2's.
   * - P7
     - ``signoff run --only rtl`` passes on 5b4614c, and the release run's
       ``rtl`` check passes at both tops.
   * - P8
     - Record 32: the strip band, the synchronizer stages and the sized gate
       buffers took the control region's registers from 503.8 to 575.5 ps
       (the build of 5b4614c) to 528.2 to 552.7 ps at SS on the tree stage's
       estimate at 1.40625 GHz, and the flat ``clk`` skew from 68.5 ps
       (351b2f3) to 44.7 ps.
   * - P9
     - The 1.40625 GHz top's stage took back its 38 register swaps for the
       shift-mode hold from ``scan_in``, and its check then passed; the
       1.5 GHz top's stage needed none.
   * - P6
     - The ECO's clock network check stopped no build of records 32 and 33.
