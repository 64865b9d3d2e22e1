Release 1.3: the register file's staged registers and the clock views
=====================================================================

The release run of record 31 left two things of release 1.3 open besides the
1.5 GHz grade's stop: the ``rtl`` check of the top, and eight figures of the
top's clock views more than 10 ps from release 1.2's. This record gives the
fix of the first, the causes of the second found on the project's builds,
the builds that tried each fix, and what stays open. Every build here is a
top build of both grades from the clock tree stage on, followed by ``make
release-views`` (hand-off views and the flat skew check); the tile layouts
are those of record 29 and rebuild byte for byte.

The register file's staged registers
------------------------------------

The register clock gates load each source's staged filter settings on a
gated clock of its own. As unpacked arrays across the sources
(``coef_staged[SOURCES][7]`` and the rest), each array read in the sign-off
command's RTL reader as one memory with several write clocks, which it cannot
map. Commit 5b4614c declares them inside the per-source generate block as
packed registers of that source (``logic [6:0][11:0] coef_staged`` and
16-bit and 2-bit vectors), with the same loads, reset and read-back.

- ``signoff run signoff/lamego_trig.toml --only rtl`` on the build of that
  commit: 6 of 7 items pass, and the seventh fails only because
  ``tb/pending`` still listed ``lamego_trig:rtl``, which the commit removes.
- Function checks at both levels on the new RTL, each in its own folder
  (``--only design,bench,coverage,mutants``): the tile passes its bench (15
  of 15), coverage, and mutants, 29 of 30 and 16 of 20 in control; the top
  passes its bench (16 of 16), coverage, and mutants, 29 of 30 and 16 of 20
  in control. The survivors of the top's draw, which changed with the RTL,
  are read in the testbench guide's section Surviving mutants.

How the views were read
-----------------------

The views' earliest and latest ``clk`` figures are the minimum and maximum
clock tree paths of the top's functional timing view at SS at 40 ps at the
pin, which OpenSTA writes without the on-chip variation derates. They were
matched register by register with OpenSTA on each build's hand-off layout
(the views' SDC, its SPEF and the tile's hand-off view): the earliest figure
equals the earliest register's early arrival over 0.95, and at 1.5 GHz both
figures are tile registers, the tile pin's arrival plus the tile view's own
minimum or maximum clock tree path. Grouped by the hand-built buffer above
them, the top's registers showed each cause below.

Causes and fixes
----------------

1. The lowest of the four plain bands of the control region also held the
   sinks that stand in the strip under the last tiles (the reset strip's
   registers and a spare flop, 6 and 14 sinks). The builder's tree of that
   band then ran along the strip, and its 150-odd registers came 35 to
   40 ps after the other three bands' at SS, the latest registers of the
   views. Fix: sinks in the strip get a band of their own.
2. The placer put two of the register port synchronizer's first stages in
   the strip, next to the main clock's logic that drives them, 100 um from
   their second stages. As the register port's farthest sinks they came 13
   to 18 ps after every other register port register. Fix: each
   synchronizer's first stage is put beside its second stage before the
   tree; the crossing's wire carries the distance under its bound.
3. All 23 clock gates of the control region take the clock from one buffer,
   and the builder's trees below them differ: the register file's small
   gates put their registers up to 34 ps before the gated mean, and the
   command registers were the earliest registers of the views at 1.40625
   GHz. Fix: a gate whose registers come more than 8 ps before the gated
   mean gets a buffer ahead of its clock pin, sized to bring them nearest to
   the mean. A whole BUFx4 had moved a gate by 20 to 33 ps, past the mean.
4. With no delay buffer, the register port pin drove the long wire to a
   buffer at the registers' centre. Flat timing drives the pin with the
   chip's cell, the views with a 40 ps ramp, and at 1.5 GHz the views then
   read 30 ps below flat timing. Fix: the register port's tree hangs from a
   buffer beside the pin, sized to the target when no delay buffer is added,
   and the target at the estimate lies where the views' earliest and latest
   registers and the flat mean are all within 10 ps of release 1.2's
   (119.5 ps, 86.8 ps at 1.5 GHz).
5. The repeaters of the tile tree's two last branches fall halfway between
   the middle and the quarters, where the tree buffers for tiles 4 to 7 and
   8 to 11 stand. In one build the legalizer pushed the latter a row up; its
   wires then jogged between M6 tracks, and tiles 8 to 11 came 4.5 ps after
   the rest, a spread of 5.9 ps at SS, which the skew check failed. Fix: the
   repeaters stand a row below the tree, so no tree buffer moves.

The power recovery stage also failed one of these builds in its own check:
its 38 register swaps moved the mean register arrival, from which the port
budgets count, and the shift-mode hold from ``scan_in`` into tile 0, already
negative before the hold ECO, fell 0.5 ps at FF with no changed cell on the
path, so the stage had nothing to take back. The stage now takes back every
register swap when a hold path from an input port misses its floor (commit
960ce29); the 1.40625 GHz top then keeps its registers' Vt.

Builds
------

Each row is a build of both grades on the RTL of 5b4614c. The figures are
``make release-views`` moves from release 1.2 at SS (FF where it is the only
one out), listing only those over 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Build
     - 1.40625 GHz
     - 1.5 GHz
   * - Release run of record 31 (351b2f3)
     - latest ``clk`` +14.3 (FF +13.8), latest ``reg_clk`` +11.8
     - earliest ``clk`` -17.5, latest ``clk`` +17.2 (FF +11.3), latest
       ``reg_clk`` +27.0 (FF +18.1)
   * - 1: strip band (cause 1)
     - earliest ``clk`` -15.6, latest ``reg_clk`` +17.3 (FF +15.1); latest
       ``clk`` +1.0
     - earliest ``clk`` -10.0, latest ``clk`` +15.6, earliest ``reg_clk``
       -15.4 (FF -10.4), latest ``reg_clk`` FF +10.7
   * - 2: and causes 2 and 3 with whole buffers, and the registers that
       ``event_ready`` reaches moved up only within 15 ps of the mean
     - earliest ``reg_clk`` +12.3, latest ``reg_clk`` +13.5
     - latest ``clk`` +15.8, earliest ``reg_clk`` +16.2, latest ``reg_clk``
       +15.1
   * - 3: gate buffers sized (cause 3), register port target moved
     - none: all twelve within 10 ps
     - latest ``clk`` +13.7; earliest ``reg_clk`` -21.3 (FF -13.8) and
       latest -23.6 (FF -15.2), with no delay buffer at the pin
   * - 4: register port tree from a buffer at the pin (cause 4)
     - skew check failed: tile pins over 5.9 ps (cause 5); views not run
     - latest ``clk`` +14.0; all else within
   * - 5: repeaters a row below (cause 5), recovery take-back (960ce29)
     - none: all twelve within 10 ps
     - latest ``clk`` +13.7; all else within

The sign-off power of build 2's tops was 146.70 and 160.23 mW (``signoff
run --only power``), against bars of 146.85 and 167.98 mW.

Build 5 is the release's. Its views:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure at SS (FF)
     - 1.2, 1.40625 GHz
     - 1.3, 1.40625 GHz
     - 1.2, 1.5 GHz
     - 1.3, 1.5 GHz
   * - ``clk`` earliest
     - 409.49 (276.86)
     - 418.66 (282.25)
     - 412.69 (282.95)
     - 417.85 (288.09)
   * - ``clk`` latest
     - 475.23 (330.68)
     - 476.26 (325.78)
     - 466.78 (327.84)
     - 480.46 (329.59)
   * - ``clk`` port registers' mean
     - 479.70 (324.10)
     - 474.10 (320.70)
     - 484.20 (329.20)
     - 481.10 (328.10)
   * - ``reg_clk`` earliest
     - 97.26 (64.44)
     - 99.07 (64.85)
     - 68.96 (46.87)
     - 71.75 (48.16)
   * - ``reg_clk`` latest
     - 107.97 (72.38)
     - 114.37 (77.22)
     - 76.65 (52.33)
     - 81.03 (55.73)
   * - ``reg_clk`` port registers' mean
     - 114.00 (72.80)
     - 105.00 (67.30)
     - 84.70 (54.20)
     - 78.00 (51.30)

The flat skew check of build 5 gives the tile clock pins a spread of 2.4 ps
at SS and 2.2 ps at FF at 1.40625 GHz, and 3.0 and 2.7 ps at 1.5 GHz. The
``clk`` skew to every flop fell from 68.5 to 44.7 ps at SS at 1.40625 GHz and
from 67.0 to 43.0 ps at 1.5 GHz, with insertion of 507.5 and 509.6 ps.

What stays open
---------------

At 1.5 GHz the views' latest ``clk`` register is +13.7 ps from release 1.2's,
listed in ``tb/pending`` as ``lamego_trig_1500_views_clk_latest_ss_ps``.
Both the earliest and the latest register of that grade's views are inside
the tile: the 1.5 GHz tile's own view puts its registers 109.7 to 159.0 ps
after its clock pin, the top's tile pins lie at about 309 to 322 ps without
derates, and every register of the top's own lies between (421.7 to
462.3 ps). Within 10 ps would need the tile pins 3.7 to 6.9 ps earlier, with
the control region and the port registers' mean, which are balanced to
them; no stage of the top's tree aims at an absolute insertion of the tile
pins, and this was not tried.

The registers that ``event_ready`` reaches are no longer moved up the tree
in either grade, since no buffer above them lies within 15 ps before the
mean. They are clocked 9 to 12 ps after the mean on the estimate, and
``make lamego_trig-event-ready`` gives ``event_ready`` into the FIFO level
+22.1 ps at 1.40625 GHz and +11.8 ps at 1.5 GHz on build 5.
