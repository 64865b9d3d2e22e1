Hold ECO on the routed layouts
==============================

The flow repaired hold once, on the clock tree, at FF and in the functional
mode only. Sign-off times every mode at SS and FF, one corner at a time, and
found what that repair could not see. On the layout of commit 86cf588 the tile
missed hold by 1.6 ps at SS on four lateral captures (``wrap8_in[185]`` to
``stage8.wrap.hold[41]``) in both modes, and the top missed by 6.0 ps at FF in
the shift mode, from ``scan_in[0]`` to tile 0's scan input, where the
functional constraints cut the scan inputs. A delay cell put at the top's scan
input in the clock stage had moved the top's tree, so the repair now runs
after routing and keeps the tree as routed.

Figures below are from ``make BUILD_DIR=build/h5 lane_tile lamego_trig`` at
commit 7766fd2, which carries the stage of commit 8dc36dd. The stage's own
figures are its ``before`` line and its reports
(``build/h5/LEVEL/eco/eco.log``, ``reports/summary.txt`` and
``reports/shift_summary.txt``). Sign-off figures are from ``signoff run
COPY.toml --only slack,electrical -j 3 --out build/h5/NAME`` on that build,
where the copy of ``signoff/LEVEL.toml`` points at ``build/h5`` and at the
routed or the ECO's DEF.

The stage
---------

``flow/lib/eco.tcl`` opens the routed database that the routing stage saved
before extraction, reads the route stage's SPEF into four scenes (each mode at
SS and FF) and then the constraints of both modes, so that one repair sees
hold and setup of both. The clock network of either mode (221 nets and 220
cells in the tile, 230 and 228 at the top) is recorded and marked dont_touch.
Fillers are taken out, global routing is opened for incremental changes, and
``repair_timing -hold`` runs with a 2 ps hold margin and a setup margin of 0.

Two of the router's habits needed handling. By default its hold repair keeps
slack in hand at every end near the margin, which took 313 delay cells for six
missing ends on the tile of commit 5dd8555, so the stage asks it to pad only
the ends that miss. It also guards only the worst setup slack of the block.
On that tile it put a delay cell before ``stage8.remote_q[0]``, whose setup
went from +3.4 to -19.4 ps, so every new cell whose output then misses the
setup margin in either mode is taken back.

The cells that the repair kept are then locked, the new cells legalized, and
the stage stops if a kept cell moved or any clock net (pins and wire shapes)
or clock cell (cell, place, orientation and pins) differs from the routed
database. It checks the clock again after routing. The wires of every net
whose pins changed are taken off, global routing is closed, and the router
routes them, before fill, supply connection, save, extraction and the reports
of both modes at both corners. The summaries gain ``hold_wns_ss_ps``, which
the stage slack check judges at this stage. With nothing to repair the stage
takes the same path (the top's ECO output run again: 0 cells, 0 nets, outputs
written in 17 s).

The GDS, the routed layout checks, the tile's views for the top, flat timing,
skew, the project checks, the hand-off, the equivalence proofs and the
sign-off DEF now read the ECO's output. ``make lane_tile-eco-bad`` shows the
stage stopping on a clock buffer resized after the repair and on a kept cell
moved by one site, and ``make checks-slack-bad`` the slack check failing on
hold at SS.

Results
-------

The layouts of commit 7766fd2 differ from those of 86cf588. The tile has a
buffer on every pin since commit c214905, which cleared its hold at SS, and
its remaining sign-off miss is at FF on one scan input::

   eco: before, func ss hold 3.1 setup 0.1, func ff hold -0.7 setup 58.4, shift ss hold 3.1 setup 5902.5, shift ff hold -0.6 setup 5933.5
   eco: 5 cells new or resized
   eco: after routing, func ss hold 3.1 setup 0.0, func ff hold -0.7 setup 56.1, shift ss hold 3.1 setup 5902.5, shift ff hold -0.6 setup 5933.5

   eco: before, func ss hold 14.0 setup -5.8, func ff hold 3.7 setup 150.2, shift ss hold -3.3 setup 7060.1, shift ff hold -14.9 setup 7394.9
   eco: 8 cells new or resized
   eco: after routing, func ss hold 14.0 setup -5.8, func ff hold 3.7 setup 150.2, shift ss hold 14.0 setup 7060.1, shift ff hold 3.7 setup 7394.9

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Routed
     - After the ECO
   * - Tile, stage, hold SS / FF, func
     - +3.1 / -0.7
     - +3.1 / -0.7
   * - Tile, stage, hold SS / FF, shift
     - +3.1 / -0.6
     - +3.1 / -0.6
   * - Tile, stage, setup SS, func
     - +0.1
     - +0.0
   * - Tile, sign-off, hold SS / FF, func
     - +5.3 / -0.5
     - +5.3 / +3.5
   * - Tile, sign-off, hold SS / FF, shift
     - +5.3 / -0.5
     - +5.3 / +3.5
   * - Tile, sign-off, setup SS / FF, func
     - +9.9 / +61.4
     - +7.4 / +58.5
   * - Top, stage, hold SS / FF, func
     - +14.0 / +3.7
     - +14.0 / +3.7
   * - Top, stage, hold SS / FF, shift
     - -3.3 / -14.9
     - +14.0 / +3.7
   * - Top, stage, setup SS, func
     - -5.8
     - -5.8
   * - Top, sign-off, hold SS / FF, func
     - +13.3 / +3.4
     - +13.3 / +3.4
   * - Top, sign-off, hold SS / FF, shift
     - +4.9 / -10.6
     - +13.3 / +3.4
   * - Top, sign-off, removal SS / FF, shift
     - -4.4 / -9.6
     - +44.6 / +14.0
   * - Top, sign-off, setup SS, func
     - -1.5
     - -1.5
   * - Cells added, nets routed again
     - 
     - tile 5 and 10, top 8 and 15
   * - Stage time
     - 
     - tile 12 s, top 22 s

The tile's sign-off miss was ``stage8.wrap.hold[100]`` to
``stage8.wrap.hold[5]/SI``, and the top's ``scan_in[0]`` to
``tile[0].u_tile/scan_in[0]``, with the removal of ``reg_rst_n`` at the
register port's reset synchronizer. Sign-off electrical passes at both levels
before and after. Both routed layouts have no router violation, and every
clock net and clock cell is unchanged. The routed tile passes its layout
check, every ``-bad`` input of the layout checks and of the stage fails for
its own reason, flat timing and skew pass, and the stage adds about a minute to
``make ci`` (both stages, the bad inputs and the two pictures).

With this stage applied to commit 5dd8555, where the misses above were found,
the tile's sign-off hold at SS went from -1.6 to +3.8 ps in both modes with
nine delay cells after one was taken back. The top, built again on those tile
views, went from -1.6 to +2.0 ps at FF in the shift mode.

What failed and what is open
----------------------------

The tile's stage still reads -0.7 ps at FF (-0.6 in the shift mode) on two
chain 8 captures (``chain8_in[115]`` to ``stage8.remote_q[3]`` and
``chain8_in[114]`` to ``stage8.remote_q[2]``), which the repair left
(RSZ-0064) with 21.0 and 20.1 ps of setup. Sign-off passes them. A trial that
put one buffer on each end's worst path, at the input nearest the end where
setup kept its margin, brought them to +0.6 and +0.7 ps and was not
committed, since commit 859b04a pads such ends in the stage.

Every change of the tile's views builds the top again from synthesis, so the
five cells of the tile's ECO gave the top another layout. Its setup of -5.8
ps (sign-off -1.5 ps) is on ``event_ready`` to ``u_fifo.event_valid``,
through two delay cells (139 ps) from the hold repair on the clock tree, and
is the same before and after the ECO. The top's routed layout check fails at
this commit on 1633 unconstrained tile pins, as it does at commit a49d618
without the stage. At this commit sign-off fails the top on that setup end,
which has no pending row, and the tile on three pending rows under which
nothing fails (port buffers, output setup and setup at SS); commit 859b04a
drops those rows. Sign-off was run for slack and electrical only, and the full
``make ci`` was not run.
