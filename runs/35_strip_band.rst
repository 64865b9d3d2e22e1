Clock views of the register port mark's layout: the strip band
===============================================================

Fault
-----

Release 1.3 keeps the 1.40625 GHz clock views within 10 ps of release 1.2's
in all twelve figures (*Lamego-TRIG release notes*, section Release 1.3).
The top rebuilt with the register port's mark (record 34) put the views'
latest ``clk`` register at FF 11.6 ps later than release 1.2's (342.3
against 330.7 ps), and the flat skew check named registers of the control
region's strip as its latest and earliest ``clk`` registers.

Cause
-----

The build of commit 989b469, rebuilt from an empty build folder on this
session's machine, gave the same figures as record 34 (``make
release-views``: +11.62 ps at FF, the other eleven within 10 ps). The flat
skew check's latest ``clk`` register at FF is
``u_control.u_reset.flush_count[5]`` at 361.7 ps, and its path
(``build/skew/ff/latest_clk.rpt``) runs through the bands' common buffer
``clock_control`` at 279.2 ps and then 49.8 ps to the output of the strip
band's buffer ``clock_control_strip``, of which about 35 ps is wire.

The clock stage sorts the control region's plain sinks into four bands up
the region and a fifth band for the sinks in the strip under the last
tiles, and hangs all five band buffers from one buffer at the plain sinks'
centre, up in the region at (728.7, 87.2) um. The placer had put 13 sinks
into the strip, the reset block's flush counter, flag and synchronizer
stages, between x = 592 and 683 um, so the strip band's buffer stood at
(624.0, 6.5) um, 185 um of wire from the common buffer, on M6 and M7 at
three times the spacing. Its registers came about 28 ps after the region's
registers at FF and became the latest of the views. Where the placer puts
the reset block's registers follows the netlist, which the mark changed.

Mend
----

Commit f76f228, in the top's clock stage (``flow/lamego_trig/clock.tcl``):

- The strip band's buffer hangs from the output of the control branch's
  repeater nearest to the strip sinks' centre. The control branch runs from
  the middle of the row along the strip under those sinks to the control
  region, so the tap is 42.8 um from the sinks' centre at 1.40625 GHz and
  28.8 um at 1.5 GHz.
- The strip band is then delayed to the region's plain registers by buffers
  at the sinks' centre, one at a time while it is earlier, the last sized
  to bring the two means nearest (9 buffers at 1.40625 GHz, from 185.8 to
  -3.2 ps at SS on the estimate; 8 at 1.5 GHz, from 175.9 to -0.8 ps).
- The gated registers are balanced on the region's plain registers without
  the strip's.
- The two delay buffers at the root, one on the row side and one on the
  control side, are sized together: of the pairs that keep the control
  region within 3 ps of the tiles' registers, the pair that brings the mean
  tile pin arrival at SS on the estimate nearest 393.0 ps
  (``flow/lamego_trig/setup.tcl``). The balance alone had left the 1.5 GHz
  grade's pins at 400.7 ps, where the 1.40625 GHz grade's lie at 393.0 ps.

Builds
------

Each build is a top build of the grade from the clock stage on, with the
tile of record 34, followed by ``make release-views``. Figures are moves of
the views from release 1.2, in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Build
     - 1.40625 GHz
     - 1.5 GHz
   * - 0: commit 989b469 (record 34's tree)
     - latest ``clk`` FF +11.62; eleven within
     - not run
   * - 1: strip band from the control branch
     - all twelve within; latest ``clk`` FF -5.72, SS +0.32
     - latest ``clk`` SS +15.39; eleven within; tile pins 400.7 ps on
       the estimate
   * - 2: and the tile pins' target by a common delay pair taken out at the
       root, delay buffers ahead of the buffer beside the pin, and that
       buffer's size
     - as build 1 (nothing to move)
     - the pair came back (it took the pins past the target), the buffer
       beside the pin went to BUFx12f: pins 399.3 ps, latest ``clk`` SS
       +12.99
   * - 3: the pair taken out whatever it gives
     - views not run
     - the two buffers differ in load: the tiles moved far more than the
       control region, which ended 8 to 33 ps after the tiles' registers
       on the estimate; views not run
   * - 4: the pair taken out and the root balanced again
     - as build 1
     - the balance put the same pair back: as build 2
   * - 5: the root pair sized together, the buffer beside the pin sized
     - as build 1
     - pins 393.6 ps with a BUFx10 beside the pin: latest ``clk`` SS
       +17.32, earliest +9.14, port registers' mean -6.30
   * - 6: the root pair sized together only (commit f76f228)
     - as build 1
     - pins 393.6 ps: latest ``clk`` SS +12.80, the other eleven within

A smaller buffer beside the ``clk`` pin takes the pins earlier on the
estimate, whose pin has the chip's driving cell, but later in the views,
whose pin has a 40 ps ramp, so the final stage keeps that buffer's size and
adds nothing ahead of it. One more build at 1.40625 GHz hung the strip band
from the control region's split buffer instead (5 delay buffers, where the
wire from the split is the rest of the delay): the top's own sign-off power
(``signoff run --only power``) was 3.73 mW against 3.74 mW with the
repeater tap, but the flow's hold at FF after the ECO was +2.1 ps with 40
ECO cells against +3.8 ps with 10, so the repeater tap was kept.

The 1.5 GHz figure
------------------

At 1.5 GHz the views' earliest and latest ``clk`` registers are tile
registers behind the tile pins. Against release 1.2, the latest has come
16.7 ps nearer the flat port registers' mean at SS (-0.7 ps against -17.4
ps), so a shift of the whole tree brings both within 10 ps only in a window
3.3 ps wide. The clock stage aims both grades' tile pins at one insertion
and does not aim at that window; the figure stays listed in ``tb/pending``
at +12.8 ps, against +13.7 ps in release 1.3 and +13.5 ps in record 34.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the tree of commit f76f228, four
sign-off jobs for each run, both grades side by side, on the build folder of
the builds above: it rebuilt both tops from the floorplan, ran the
project's checks and the sign-off command on each level, and compared the
grades' pins, in 78 minutes. The tiles' layouts are those of record 34.
Excerpts are in ``signoff/record35_*.txt``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop
   * - ``signoff/lane_tile.toml`` (711 ps)
     - PASS, 27 checks
     - +6.0 ps
     - +3.1 ps
     - 8.94 mW
     - 0.62% VDD, 0.61% VSS
   * - ``signoff/lamego_trig.toml`` (711 ps)
     - PASS, 29 checks
     - +18.8 ps (``event_ready`` to ``u_control.u_fifo.level[2]``)
     - +3.8 ps (``u_control.u_fifo.slot[2].stored[1]`` to ``slot[0]``'s scan
       input)
     - 146.74 mW (own cells 3.74 mW)
     - 0.36% VDD, 0.26% VSS
   * - ``signoff/lane_tile_1500.toml`` (667 ps)
     - PASS, 27 checks
     - +1.6 ps
     - +2.4 ps
     - 9.76 mW
     - 0.48% VDD, 0.48% VSS
   * - ``signoff/lamego_trig_1500.toml`` (667 ps)
     - PASS, 29 checks
     - +11.5 ps (``event_ready`` to the FIFO head slot's clock gate enable)
     - +3.9 ps
     - 160.16 mW (own cells 3.95 mW)
     - 0.33% VDD, 0.30% VSS

The top's function checks are those of record 34 on the same RTL: bench 16
of 16, coverage 3 of 3 items, mutants with survivors 24, 90, 92, 108 and
109.

Run on the same build after the sign-off
----------------------------------------

- ``make release-views``: at 1.40625 GHz all twelve figures within 10 ps of
  release 1.2 (``clk`` earliest +3.96 and +1.52 ps at SS and FF, latest
  +0.32 and -5.72 ps, port registers' mean -5.40 and -3.60 ps; ``reg_clk``
  within +6.21 ps). At 1.5 GHz eleven within and the latest ``clk``
  register at SS +12.80 ps, listed open (earliest +4.68 and +1.40 ps,
  latest at FF +1.12 ps, mean -3.90 and -1.40 ps).
- The skew check passes in both grades: ``clk`` skew to every flop 51.6 ps
  at SS and 40.9 ps at FF at 1.40625 GHz (57.0 and 59.5 ps in record 34),
  43.4 and 32.1 ps at 1.5 GHz; tile pins spread 2.4 and 1.8 ps, and 2.6 and
  2.4 ps; port registers within 7.6 and 15.6 ps of their mean at SS. At
  1.40625 GHz the latest register is a tile register at SS and FF, the
  earliest a register of the row under the tiles (``tile_rst[2]`` at SS,
  the spare flop ``spare_s15_flop`` at FF), and no strip register is
  either.
- ``make power``: 102.90 and 219.93 mW with sequencing off and on at
  1.40625 GHz, 114.14 and 241.94 mW at 1.5 GHz, 10 minutes a grade.
  ``make power-bars`` passes in both grades with 7 figures, the sign-off
  power of the top included: 146.74 against 146.85 mW and 160.16 against
  167.98 mW, and ``make power`` with sequencing on 219.93 against 220.39 mW
  and 241.94 against 250.14 mW. ``make power-units``: the top's own cells
  draw 3.83 and 4.33 mW with sequencing off and on at 1.40625 GHz.
- ``make lamego_trig-event-ready``: +18.1 ps into ``u_control.u_fifo.level[2]``
  at 1.40625 GHz; at 1.5 GHz +16.1 ps into the level and +11.2 ps to the head
  slot's clock gate enable. The bad input fails as before.
- ``make release-pins release-pins-bad`` in both grades, and the placed
  checks' bad inputs (``lamego_trig-check-bad``, ``-flat-bad``,
  ``-skew-bad``) at 1.40625 GHz: all pass, each bad input failing.
- Flat timing of the routed row: +12.2 and +16.8 ps between registers,
  +101.1 and +55.5 ps across a tile boundary.
- The project's checks in the sign-off target: SLVT 18.2% and 19.8% of the
  whole row, hold buffers 2.84% and 2.83% of its cell area, spare cells
  within 13.9 and 14.0 um of every tile register and 46.5 and 47.2 um of
  every top register. The power recovery stage swapped 29 registers, 2 port
  buffers and 131 other cells to LVT at 1.40625 GHz, and 433 other cells at
  1.5 GHz.
