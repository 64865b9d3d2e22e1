=========================
Lamego-TRIG release notes
=========================

Each release is named by its commit. A clone of the repository shows
branch main alone, with no tags.

Release 1.3
===========

Release 1.3 is commit e2edf77. It is a lower-power drop-in replacement
of release 1.2 in both speed grades: the same function cycle for cycle, the
same latency of 29 cycles, the same outlines, pins and pin order
(``make release-pins`` against 1.2's pin lists), and clock views within
10 ps of 1.2's (``make release-views``) but for one figure of the 1.5 GHz
grade (below), so the chip's tree, balanced on 1.2, still fits. Nothing new
is locked, and release 1.2 (e29b598) still rebuilds beside the same lock.

Release 1.3 is signed off. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of e2edf77 beside the locked
files with an empty build folder (record 33), gives SIGNOFF PASS with the
release bars at both levels of both grades. The first release run, at
commit 351b2f3 (record 31), failed the top's ``rtl`` check on the register
file's staged arrays and stopped the 1.5 GHz grade in the project's stage
slack check; commits 5b4614c and d0a5940 fixed them, and record 32 gives
the clock tree fixes made since.

.. list-table::
   :header-rows: 1

   * - Figure (mW, TT)
     - 1.2, 711 ps
     - 1.3, 711 ps
     - 1.2, 667 ps
     - 1.3, 667 ps
   * - ``make power``, sequencing off
     - 119.4
     - 102.8
     - 137.8
     - 114.2
   * - ``make power``, sequencing on
     - 239.6
     - 219.9
     - 271.9
     - 242.0
   * - sign-off power of the top
     - 159.62
     - 146.67
     - 182.59
     - 160.21
   * - sign-off power of the tile (lane 8)
     - 9.69
     - 8.94
     - 11.10
     - 9.76

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - IR drop
   * - tile, 711 ps
     - PASS, release run
     - +6.0 ps
     - +3.1 ps
     - 0.62%
   * - top, 711 ps
     - PASS, release run
     - +17.1 ps
     - +3.7 ps
     - 0.34%
   * - tile, 667 ps
     - PASS, release run
     - +1.6 ps
     - +2.4 ps
     - 0.48%
   * - top, 667 ps
     - PASS, release run
     - +13.3 ps
     - +3.1 ps
     - 0.37%

Changes from release 1.2
------------------------

- Register clock gates in the tile and the top (*Stretching the Limits of
  Clock-Gating Efficiency in Server-Class Processors*, section 3.1): each
  source's interpolator steps only for a sample that fires from below its
  threshold and takes its result only when it fires, the sample delay line
  shifts only while a source selects highpass with a valid sample, and the
  register file's command, write, read and staged registers and the event
  word clock only on their loads. Every new gate has its test enable on
  ``scan_en`` (*Lamego-TRIG specification*, section Clock gating).
- A power recovery stage between routing and the hold ECO at both levels
  swaps SLVT cells to their LVT twins in place wherever every path through
  them keeps 17 ps of setup, and checks the result in a second session
  (section Power recovery).
- The tile's port buffers start on LVT in the 1.40625 GHz grade and are
  sized to need at the clock tree stage.
- The tile's sample capture registers are clocked 24 ps ahead of its mean
  arrival, and the top's register port clock is a tree built by hand and
  trimmed to 1.2's insertion, which keep the views within 10 ps of 1.2's.
- The top's clock splits at two roots in the middle, and its trunk runs
  apart from the tile tree, which takes the left half's lag off the tile
  clock pins; the last branches' repeaters stand a row below the tile tree.
  The flat skew check fails on a spread over 5 ps.
- The control region's tree keeps its registers together: the sinks in the
  strip under the last tiles get a band of their own, each synchronizer's
  first stage stands beside its second, and a clock gate whose registers
  come early gets a sized buffer ahead of it. The register port's tree hangs
  from a buffer beside its pin (record 32).
- The register file holds each source's staged settings as packed
  registers of that source, which the sign-off command's RTL reader reads as
  registers.
- The power recovery stage takes back its register swaps when a hold path
  from an input port misses its floor.
- The hold ECO lets the router reshape a clock net's wires where its pins
  and clock cells stay.
- New reports and checks: ``make release-pins``, ``release-views``,
  ``power-bars``, ``power-units``, ``power-glitch`` and
  ``lamego_trig-event-ready``, each with its failing input.

Open items
----------

``tb/pending`` lists no row of the sign-off command, so both grades run
with the release bars, and four of the project's own figures:

- the latest register of the 1.5 GHz grade's ``clk`` view at SS, 13.7 ps
  later than release 1.2's (480.5 against 466.8 ps). It is a tile register:
  the 1.5 GHz tile's own view puts its registers 109.7 to 159.0 ps after
  its clock pin, and the top's own registers all lie between its earliest
  and latest. Within 10 ps would need the tile pins 3.7 to 6.9 ps earlier,
  with the control region and the port registers' mean; not tried;
- the 1.5 GHz tile's setup on its port paths at placement (-0.4 ps), after
  its clock tree (-9.2 ps, on placement parasitics) and in its hold ECO's
  own timing (-2.5 ps); its sign-off passes with +1.6 ps (+1.1 ps in release
  1.2).

Release 1.2
===========

Release 1.2 is commit e29b598. It has two speed grades of the same
block, built from the same sources: the 1.40625 GHz grade (711 ps, 22.5 GS/s)
and the 1.5 GHz grade (667 ps, 24 GS/s). They have the same function bit for
bit, the same latency of 29 cycles, the same pins and pin order and the same
outlines, so either drops into the chip's floorplan in place of the other
(*Lamego-TRIG specification*, section Speed grades). Both carry register
revision 2 in their RTL.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of e29b598 beside the locked files with an empty build folder, took
101 minutes and gives SIGNOFF PASS with the release bars at both levels of
both grades, lock and record included (record 27).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop
   * - tile, 711 ps
     - +4.8 ps
     - +2.7 ps
     - 9.69 mW
     - 0.45%
   * - top, 711 ps
     - +36.2 ps
     - +2.8 ps
     - 159.6 mW
     - 0.38%
   * - tile, 667 ps
     - +1.1 ps
     - +4.6 ps
     - 11.10 mW
     - 0.38%
   * - top, 667 ps
     - +25.4 ps
     - +2.4 ps
     - 182.6 mW
     - 0.37%

Changes from release 1.1
------------------------

- Register revision 2 is folded into the RTL, model, testbench and vectors,
  as the function that release 1.1 hands off. The metal-only ECO of 1.1 is
  kept in ``eco/`` as the procedure of the next ECO and no longer runs on
  main (``eco/README.rst``). The pending list is ``tb/pending``.
- The 1.5 GHz grade: ``make GRADE=1500`` builds both levels at 667 ps in
  ``build/1500/``, with its own sign-off configurations
  (``signoff/lane_tile_1500.toml``, ``signoff/lamego_trig_1500.toml``) and
  design descriptions. Every constraint reads the period from
  ``PERIOD_PS``. The tile's lateral budget is split again for 667 ps (150,
  51 and 122 ps), and its tree stage repairs with 12 ps of margin and swaps
  paths under 16 ps to SLVT.
- The event FIFO keeps its 16 entries and its head, but the 15 entries behind
  the head form a ring, and ``event_ready`` reaches only the level, the
  valid flag and the head's gate, through one late select
  (*Lamego-TRIG specification*, section Event FIFO). The registers it
  reaches are clocked just ahead of the top's mean arrival. The port's
  behaviour is unchanged cycle for cycle.
- The routed and ECO stages, and the hand-off, extract their wires as
  sign-off does. The router's own extraction had read the top's clock tree
  9.5 ps faster at FF than sign-off and hid hold on a scan path (record 19).
- The tile's 36 spare flops sit behind one clock gate held off, and the
  tile's setup margin after the tree is 0 again: 0.5 mW less a tile at
  sign-off (record 20).
- The top's trunk and tile tree route at three times the spacing, and the
  control region's branch is trimmed to the tiles' mean arrival (record 26).
- The control region's width is frozen with the outline.
- Hand-off views, power and pictures are built for each grade and named by
  it.

Open items
----------

``tb/pending`` lists one row, the project's own figure
``lane_tile_1500_clock_setup_wns_ps``: after its clock tree the 1.5 GHz tile
reads -3.8 ps on its port budgets on placement parasitics, and routing and
the ECO close it to +0.4 ps on extracted wires. The sign-off command does not
read project rows, so both grades run with the release bars.

Release 1.1
===========

Release 1.1 is commit fe0850c. It has two layouts of the top with the same
tile, the same ports and the same outline.

- The base layout is the function of release 1.0 with spare cells in both
  levels. Its RTL is the frozen RTL in ``rtl/``, which no commit has changed
  since 295327c, and make proves its netlist equal to that RTL
  (``make equiv-lamego_trig``).
- The ECO layout makes register revision 2 on the base layout by a
  metal-only ECO. This is the layout that is handed off.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of fe0850c beside the locked limits, with an empty build folder and
four sign-off jobs for each run, took 92 minutes. It gives SIGNOFF PASS at the
tile (28 checks), the base top (30) and the ECO top (31), lock and record
included, with no pending item. Its record is ``runs/18_release.rst``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop
   * - tile
     - +8.0 ps
     - +3.7 ps
     - 10.42 mW
     - 0.47%
   * - base top
     - +6.6 ps
     - +0.4 ps
     - 171.3 mW
     - 0.33%
   * - ECO top
     - +7.4 ps
     - +0.3 ps
     - 171.3 mW
     - 0.33%

Changes from release 1.0
------------------------

- Spare cells (*Lamego-TRIG specification*, section ECO readiness): 36 sets
  in the tile and 20 at the top, each an INVx2, BUFx2, NAND2x1, NOR2x1,
  AND3x1, AOI22x1, OAI22x1, XOR2x1, AO22x1 and SDFHx1 with a TIELOx1, fixed
  at the floorplan, 1.41% of the tile's cell area and 1.78% of the top's.
  Every register has a spare of every kind within 15 um in the tile (13.6 um
  measured) and within 50 um at the top (47.3 um). Spare flops are clocked by
  the main clock's tree and stand off the scan chains.
- Register revision 2 (*Lamego-TRIG interface*, section Register
  revisions): ID reads 0x4C540002, and FIFO_LEVEL gains bit 8 (empty) and bit 9
  (full). The RTL, model, vectors and testbench change as a patch
  (``eco/rev2/function.patch``) that make applies to a copy of the frozen
  sources.
- The top keeps 120 ps of setup at the register file's read data, where
  register map changes land, by SLVT swaps on the paths to those 32 D pins.
- The tile's repair after the clock tree keeps a setup margin of 6 ps, which
  the tile needed with its spares in place.
- Power, the flat timing of the hand-off and the hand-off views come from the
  ECO layout.
- The review of release 1.0 found the planned size of the top's own logic
  wrong (25,000 cells, where synthesis gives 7,698), the tile pictures too small
  to read and the README's sign-off time without its job count. All three are
  corrected, and the README no longer names a tag.

The metal-only ECO
------------------

The ECO uses 24 spare gates from ten sets of the control region: ten AND3,
four NOR2, four XOR2, two NAND2, two AO22, one AOI22 and one INV. It rewires
63 nets, and the router rerouted no other net. No cell is added, removed,
moved, resized or swapped, and the fill is unchanged. The patch's own paths
meet setup at SS by +54.8 ps and hold at FF by +38.7 ps (record 17).

Layers that the ECO changed, by ``make eco-gds-layers``, which compares the
base and the ECO GDS layer by layer:

.. list-table::
   :header-rows: 1

   * - Layers
     - Change
   * - wells, fins, gates, gate cut, active, implants, LIG, LISD, V0, M1, the
       Vt layers, cell boundaries and the die area
     - none
   * - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - changed

Base and ECO are proved against their RTL: the base netlist against the
frozen RTL, the ECO netlist against the patched RTL (``make equiv-rev2``).
Every component of the ECO layout keeps its name, master, place, orientation
and status (``make eco-instances``).

The next metal-only ECO
-----------------------

Follow *Lamego-TRIG specification*, section Metal-only ECO, with a new
folder beside ``eco/rev2/``:

1. Write the RTL and testbench change as a patch of the frozen sources, and
   a make include that applies it to a copy, as ``eco/source.mk`` does.
2. Write the gate-level patch in spare kinds, from register QN pins and the
   nets on the D pins that change, as ``eco/rev2/patch.tcl`` does. Start
   from the layout that is signed off last, which is the ECO layout of 1.1 for
   the next change: its free spares are those that ``eco/rev2/layout.tcl``
   reports as unused.
3. Run the stage, then the proofs and the ECO's sign-off configuration with
   ``[frozen]`` on the layout that it starts from.

A change that the spares cannot carry, or a tile change, takes the steps of
the same section for the tile, which reach all sixteen copies.

Release 1.0
===========

Release 1.0 is commit 9c5f157. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of that commit with an empty
build folder, gave SIGNOFF PASS at the tile (27 checks) and the top (29
checks). That checkout had no locked files beside it, so the lock check read
not applicable, and ``signoff run --only lock`` on the same commit passed at
both levels. Its record is ``runs/15_release.rst``.
