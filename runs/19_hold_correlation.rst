Hold correlation of release 1.1
===============================

At release 1.1 (commit fe0850c) sign-off read the top's FF hold on the scan
path from ``u_control.u_reset.tile_rst[12]`` to ``tile_rst[13]/SI`` at +0.4
ps, in the shift mode and, through the same SI arc, in the functional mode.
The ECO stage, the last one of the flow, read that path at +9.9 ps. Its worst
FF hold of +3.1 ps lay on another end (``reg_addr[9]`` to
``u_port.command_address[9]``), which sign-off read at +3.2 ps, so the flow
passed the path with 9.5 ps to spare where sign-off had 0.4. The stage's hold
margin is 2 ps.

Cause
-----

Both sides were timed again on the 1.1 ECO layout. The router, given
sign-off's own SPEF in place of the stage's, reads the path at +0.44 ps, also
with the FF corner alone loaded, so all but 0.04 ps of the gap lies in the
parasitics. Sign-off's three SPEF files are the same file for ASAP7, both
sides load the same tile views, uncertainty (8 ps) and derates, and sign-off's
copies of the sequential Liberty differ only in the clock gates' conditions.

The gap, in ps, from the router's report of the stage and sign-off's, both
with propagated clocks, CRPR and 5% early and late derates:

.. list-table::
   :header-rows: 1

   * - Part
     - Flow
     - Sign-off
     - Cost to hold
   * - Launch clock at ``tile_rst[12]/CLK``
     - 268.40
     - 279.52
     - -11.12
   * - Capture clock at ``tile_rst[13]/CLK``
     - 346.56
     - 365.89
     - +19.33
   * - Data, CLK to SI
     - 87.56
     - 85.56
     - +2.00
   * - Clock reconvergence pessimism
     - -14.39
     - -15.20
     - -0.81
   * - Library hold time
     - 5.90
     - 5.98
     - +0.08
   * - Slack
     - +9.90
     - +0.40
     - 9.50

The capture branch runs through the long wires of the control region's trunk
(``clock_control_branch_1`` to ``_3``), so its clock comes 8.2 ps later
against the launch at sign-off. Of that, 6.1 ps are wire delay and 2.2 ps the
slower cells that the slower edges drive. The data path is 2.0 ps faster at
sign-off (1.9 ps in cells), where QN drives 3.7 fF instead of 4.1. The same wires
compared in both reports (slew, delay, arrival)::

   flow      33.53   10.48  167.29 ^ clock_control_branch_22676/A
   sign-off  42.00   13.39  178.72 ^ clock_control_branch_22676/A
   flow      25.05    6.93   43.18 ^ clock_trunk_22681/A
   sign-off  30.71    8.73   45.58 ^ clock_trunk_22681/A

The two extractions agree on each net's totals to a few percent but not on its
network. The router split the trunk net ``clock_trunk_12656`` (10.9 fF, 1214
ohm) into 26 resistors and spread its couplings along them. Sign-off's
extraction, OpenROAD's with the kit's rules and the platform's via resistance,
has five resistors, one of 1063 ohm, with every coupling (5.1 fF) on its far
node, so a long wire has more delay there. The via resistance was not the
cause: the stage's SPEF carries the same 17.2 ohm per V1 cut as sign-off's.

Fix
---

The routing and ECO stages now have OpenROAD extract the DEF that they save,
as sign-off does (``flow/lib/extract.tcl``: the kit's rules, their first
model, the cut layers' resistance from the platform's ``setRC.tcl``), and the
router reads the SPEF into every scene as before. The ECO's hold repair
therefore starts from the routing stage's SPEF in sign-off's form. Nothing
depends on the clock period or the grade. The script stops with an error where
``setRC.tcl`` gives no via resistance (seen on a copy without those lines),
and the stage stops when the extraction fails or writes no SPEF.

Results
-------

The 1.1 ECO layout was re-timed as the stage times it, on the SPEF of
``extract.tcl`` at commit c44f31d, which equals sign-off's
``parasitics/FF.spef`` but for its header. The ECO stage was then run again
at that commit on a copy of the 1.1 routed top, whose DEF ``extract.tcl``
extracted as the routing stage now does, and sign-off timed its output
(``signoff run signoff/lamego_trig.toml --only slack --out
build/signoff/hold_corr_eco``, SIGNOFF PARTIAL with slack passed).

.. list-table::
   :header-rows: 1

   * - Layout, figure (ps, FF unless named)
     - Flow
     - Sign-off
   * - 1.1 ECO layout, the path, stage as released
     - +9.9
     - +0.4
   * - 1.1 ECO layout, the path, re-timed
     - +0.44
     - +0.40
   * - 1.1 ECO layout, worst hold, re-timed
     - +0.44
     - +0.40
   * - ECO redone, the path
     - +9.7
     - +9.67
   * - ECO redone, worst hold
     - +3.1
     - +3.17
   * - ECO redone, worst setup at SS, functional mode
     - +3.4
     - +3.47

Before its repair the redone stage read ``func ff hold -11.5`` and ``shift ff
hold -13.9`` (at release, -2.1 and -17.7). It added nine delay cells, as at
release, on the same ends, with an HB2 in place of an HB1 on this path and the
reverse on one other end. Sign-off's worst FF hold rose from +0.40 to
+3.17 ps in both modes.

What changed and what was not run
---------------------------------

Setup now also reads as at sign-off. At release the stage read 1.9 ps at SS
and swapped one cell to SLVT (sign-off +6.6 ps). Redone, it read 3.4 ps, above
its 3 ps target, swapped nothing, and sign-off reads +3.5 ps.

The tile uses the same two stages, so its hold repair, its views and then the
whole top change at the next build. That build (``make lane_tile
lamego_trig``), ``make ci``, the routing stage itself, flat timing, skew and
every sign-off check but slack on the redone top were not run. The hand-off
SPEF is still the router's extraction.
