Power of the spare cells
========================

Sign-off power under the workload at TT rose from 162.68 mW in release 1.0
(commit 9c5f157) to 171.25 mW in release 1.1 (commit fe0850c), 8.57 mW more
for spare cells that take 1.4% of the tile's cell area and 1.8% of the top's.
The top counts each of its sixteen tiles at the power of the tile's own
sign-off run, so the rise splits into 16 x 0.532 mW from the tile and
0.057 mW from the top's own cells.

The breakdown below comes from both releases' sign-off power folders, each
with the instance table and the clock groups that sign-off wrote, so both
are measured in the same way. You can repeat it with
``scripts/power_breakdown.py BEFORE/power AFTER/power``, which sorts each
instance by its sign-off group and by what happened to it between the runs.

Where the 8.6 mW went
---------------------

.. list-table:: Sign-off power at TT under the workload (mW)
   :header-rows: 1

   * - Group
     - Tile, 1.0
     - Tile, 1.1
     - 16 tiles, change
     - Top's own, 1.0
     - Top's own, 1.1
     - Top's own, change
   * - clock network
     - 1.753
     - 1.890
     - +2.20
     - 2.077
     - 2.130
     - +0.053
   * - sequential
     - 4.392
     - 4.455
     - +1.00
     - 2.146
     - 2.183
     - +0.037
   * - combinational
     - 3.739
     - 4.071
     - +5.31
     - 0.311
     - 0.278
     - -0.033
   * - total
     - 9.884
     - 10.416
     - +8.51
     - 4.534
     - 4.591
     - +0.057

Three causes account for the tile's 0.532 mW.

- Setup margin after the clock tree (0.33 mW). Release 1.1 raised the tile's
  ``clock_setup_margin`` from 0 to 6 ps to recover the -2.5 ps of routed setup
  that the first placement with spares showed (record 16). The repair met
  that margin by upsizing 1,650 port buffers and synthesis buffers from
  BUFx3 to BUFx6f (+0.341 mW). Leakage rose 25 uW with them. Cells that kept
  their master changed by 3 uW in all, so the activity did not move.
- Spare flop clock pins (0.064 mW). The 36 spare SDFHx1 are clocked at
  1.41 GHz and draw 1.77 uW each of internal power with their data tied low.
- Clock tree (0.137 mW). The tree was rebuilt to reach 36 more sinks spread
  over the whole tile, with 8 more buffers. A leaf load of about 0.6 fF per
  spare clock pin accounts for roughly 15 uW of this. The rest is the
  different tree.

At the top the 20 spare flops draw 0.035 mW and the clock group 0.053 mW
more. The 120 ps reserve at the register file's read data costs nothing
measurable: its 32 flops draw 4 uW more, and the top's leakage fell from
0.030 to 0.028 mW.

Fix
---

The tile's spare flops now stand behind one clock gate, ``idle_clock_gate``
(ICGx2, SLVT), whose CLK is on the tile clock and whose ENA and SE sit on
their own tie cell, ``idle_clock_tie``. The tree builder still clocks every
spare flop through the gate, on a subtree of five buffers, so sign-off's clock
checks see registers with a clock. That subtree never switches.
``place_spare_sets`` in ``flow/lib/spares.tcl`` builds the gate where a block sets
``spare_clock_gate_cell``, and every saved stage now checks that each spare
flop's clock pin traces back to the gate and that the gate's enable net
reaches nothing else. ``make lane_tile-spares-bad`` shows the check failing
with a spare flop moved to ``clk`` and with the enable moved to a spare
set's tie net, and ``make ci`` runs it.

With the spare flops off the live tree, the tile met sign-off timing again
with ``clock_setup_margin`` at 0 ps, so the margin went back to the value of
release 1.0.

Results
-------

The figures are from ``make lane_tile`` and then ``signoff run
signoff/lane_tile.toml --only power`` and ``--only
slack,clocks,constrained,structure,electrical``, each with its own ``--out``.
The last column was built from a copy of the work tree whose flow files equal
those of commit 8c58e91. The column with the gate alone differs from it only
in the margin, which was still 6 ps.

.. list-table:: Tile at sign-off
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Gate alone
     - Gate, margin 0
   * - power (mW)
     - 9.884
     - 10.416
     - 10.202
     - 9.920
   * - clock network (mW)
     - 1.753
     - 1.890
     - 1.756
     - 1.756
   * - sequential (mW)
     - 4.392
     - 4.455
     - 4.412
     - 4.424
   * - combinational (mW)
     - 3.739
     - 4.071
     - 4.034
     - 3.740
   * - leakage (mW)
     - 0.119
     - 0.145
     - 0.138
     - 0.124
   * - setup slack (ps)
     -
     - +8.0
     - +7.2
     - +5.4
   * - hold slack (ps)
     -
     - +3.7
     - +3.7
     - +2.6
   * - cell area after the ECO stage (um2)
     -
     - 3602.0
     - 3604.0
     - 3501.9

Both new builds passed the slack, clocks, constrained, structure and
electrical checks. Because the top counts each tile at its own figure, the
top should come to about 16 x 9.920 + 4.59 = 163.3 mW, which is 7.9 mW below
release 1.1 and 0.6 mW above 1.0.

Using a spare flop in an ECO
----------------------------

A metal-only ECO that uses a spare flop must now also give it a clock, in
one of two ways:

- Move the gate's ENA from ``idle_clock_off`` to a high level, such as a
  spare inverter's output with its input on the set's tie net. All 36 spare
  flops are then clocked on their own subtree, the clock tree keeps its cells
  and sinks, and the tile draws roughly 0.1 mW more (an estimate from the
  flops' 0.064 mW and the subtree's five buffers).
- Move the one flop's CLK from its idle leaf to the nearest live leaf net in
  metal. This keeps the saving but changes a sink of the clock tree. Sign-off's
  frozen clock tree check must then list the flop under ``except``, with a
  reason, and the flop's clock arrival must be checked against its new
  paths.

In both ways the ECO must lift dont_touch from the gate and from the net
that it changes, because the final database holds the gate and the clock
nets dont_touch. The rewiring of ``eco/rev2/layout.tcl`` skips clock pins,
and no ECO so far has used a spare flop.

What was not run
----------------

- The top was not rebuilt. The 163.3 mW above is computed from the tile's
  figure and the top's 1.1 figure, and the top's own logic may move a little
  with the new tile timing views. The top's 20 spare flops are still on the
  live tree. Gating them, the 0.035 mW of their clock pins and part of the top's
  0.053 mW clock rise could be saved, but the top's clock tree is built by hand
  and this would need a top rebuild and its skew checks.
- No full sign-off of the new tile was run. Equivalence, gate-level
  simulation, routing, DRC, LVS and the record check were not run, and
  ``runs/signoff.csv`` still holds 10.4162 mW for the tile.
- Each build was run once. The difference between two builds includes
  placement variation, which was not measured with other seeds. The three
  causes above come from instance tables of the same two runs and do not
  depend on it.
- The specification's section ECO readiness and the release notes still say
  that the spare flops join the main clock net and that the tile keeps a 6 ps
  margin.
