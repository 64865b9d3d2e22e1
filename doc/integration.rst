=======================
Lamego-TRIG integration
=======================

Lamego-TRIG is the filtered trigger path of one input channel. The
acquisition ASIC holds four copies of the hard block ``lamego_trig``, one
for each channel, and each copy takes 16 samples of its channel every cycle
of the main clock and reports trigger events 29 cycles later. Release 1.3
comes in two speed grades of the same block, one for a main clock of
1.40625 GHz (711 ps) and one for 1.5 GHz (667 ps). The grades have the same
function, latency, ports, pin order, pins and outlines, so either drops into
the same four instances, and release 1.3 drops into the places of release
1.2 with less power. The grades differ in the periods of ``clk`` and
``reg_clk``, in the clock insertion delay behind ``reg_clk`` (and by up to
6 ps behind ``clk``), and therefore in the port timing that the chip
sees. This guide gives you what you need to place the four copies, clock
them, constrain their ports and connect them to the acquisition memory. The behaviour
behind the ports is given in the *Lamego-TRIG specification* and the
*Lamego-TRIG interface*.

Every measured figure names the run that produced it, and every table of
figures has a column for each grade. The runs are listed in `Runs behind the
figures`_. The figures of both grades are of the final layouts of release
1.3, commit e2edf77, in which the 1.5 GHz grade's register port clock is
timed at 4.669 ns. The
last stage at both levels is the ECO that repairs setup and hold on the
routed database. The register map is that of register revision 2
(*Lamego-TRIG interface*, section Register revisions).


Hand-off views
==============

You build the views of each grade in its own build folder, the 1.40625 GHz
grade under ``build/`` and the 1.5 GHz grade under ``build/1500/``::

   make handoff
   make GRADE=1500 handoff

Each run reads the database of each level's last stage, the setup and hold
ECO after routing (``build/lane_tile/eco/`` and ``build/lamego_trig/eco/``,
or the same under ``build/1500/``). It writes one folder for the top and
one for the tile, named by the grade: ``lamego_trig_1406/`` and
``lane_tile_1406/`` under ``build/handoff/``, and ``lamego_trig_1500/`` and
``lane_tile_1500/`` under ``build/1500/handoff/``. Every file in them
carries the grade in its name. The LEF macros, the Liberty cells and the
netlist modules keep the names ``lamego_trig`` and ``lane_tile`` in both
grades, so you swap a grade by reading the other grade's files and change
no instance. The top's netlist, DEF and SPEF keep the sixteen tiles as
instances of ``lane_tile``, so the tile's folder of the same grade is part
of the hand-off too. Its GDS is already merged into the top's.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File (in ``lamego_trig_1406/``, the same in ``lane_tile_1406/``,
       and with ``1500`` for the other grade)
     - Contents
   * - ``lamego_trig_1406.gds``
     - layout, with the sixteen tiles merged and every kit cell drawn
   * - ``lamego_trig_1406.lef``
     - abstract: outline, pins, supply straps and the blocked layers
   * - ``lamego_trig_1406.v``
     - routed netlist, with fill, tap and decap cells
   * - ``lamego_trig_1406.def``
     - placed and routed layout
   * - ``lamego_trig_1406.spef``
     - extracted wires of the level's own nets. Read the tile's SPEF of the
       same grade for each tile instance (``tile[0].u_tile`` to
       ``tile[15].u_tile``).
   * - ``lamego_trig_1406_func_ss.lib`` and so on
     - Liberty timing view for each mode (``func``, ``shift``) and corner
       (``ss``, ``tt``, ``ff``), each written in a session of its own. The
       library is named by the grade and the cell is ``lamego_trig``.
   * - ``lamego_trig_1406_func.sdc``, ``lamego_trig_1406_shift.sdc``
     - clocks and port budgets of each mode at the grade's period, with no
       internal names
   * - ``lamego_trig_1406_flat_timing.rpt``
     - flat timing of the whole block at the grade's period, every tile
       included (top only)
   * - ``lamego_trig_1406_pins.rpt``
     - pins by edge and layer, supply pins, blocked layers and the clock
       tree paths of the views
   * - ``lamego_trig_1406_manifest.txt``
     - the grade and its clock period, the database each file came from,
       the commit and the checksum of every file

Check the first two lines of the manifest before you read a grade's views.
They name the grade and the period of ``clk`` (711 ps or 667 ps), and the
``func`` SDC file and the flat timing report carry the same period.

The corners are those of the ASAP7 Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - Supply
     - Temperature
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - setup
   * - TT
     - 0.70 V
     - 25 C
     - power
   * - FF
     - 0.77 V
     - 0 C
     - hold

Before it writes the manifest, ``make handoff`` checks that the netlist, the
abstract, every Liberty view and the SPEF have the same ports, that every
pin reaches the outline, that both SDC files name every port and give every
output a budget, that the GDS holds the block, with its tiles, inside the
outline, and that the ``func`` constraints and the flat timing time ``clk``
at the grade's period. ``make handoff-bad`` (with ``GRADE=1500`` for that
grade) shows the hand-off stopping when a level's final database is
missing, and its checks failing on an output without a budget, on an
abstract that has lost a pin and on the top's views checked against the
other grade's period.


Placing the four copies
=======================

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 27 27 12

   * - Figure
     - 1.40625 GHz
     - 1.5 GHz
     - Run
   * - outline of ``lamego_trig``
     - 747.144 x 140.940 um
     - 747.144 x 140.940 um
     - B
   * - outline of ``lane_tile``
     - 42.768 x 130.140 um
     - 42.768 x 130.140 um
     - B
   * - tile pitch and channel
     - 44.928 um and 2.160 um
     - 44.928 um and 2.160 um
     - B
   * - signal pins of ``lamego_trig`` and of ``lane_tile``
     - 302 and 3,340
     - 302 and 3,340
     - B

Place every copy in R0. The views, the flat timing and the GDS were made
and checked in R0 only, so a mirrored copy needs its pin tracks and supply
straps checked against the chip's grid first. Put the origin of each copy on
a multiple of 1.728 um in x and 8.64 um in y. These steps hold whole
numbers of the site width and of the M1 to M7 track pitches, so the block's
tracks and rows fall on the chip's, as the tiles' do inside the top.

The four copies can stand in one column, each with its clock corner at the
lower left and its event port on the right. The channel between two copies
then carries the sample bus of the copy above and the register port of the
copy below.

Keep-outs
---------

The abstract blocks M1 to M7 and the threshold-voltage implants over the
whole outline, so the chip's cells and wires must stay outside it on those
layers. Cut the chip's rows 1.08 um (half a tile channel) from the block's
left and right edges and one row (0.27 um) from its top and bottom edges,
as the top does around its own tiles. The chip's tap and end cells then
stand outside the outline. Keep the chip's own supply straps on M4 and M5
clear of the pin spans below, because every signal pin sits on one of those
two layers at the edge.

Pins
----

The signal pins are on the bottom, right and top edges, and none is on the
left edge. Positions run from the lower-left corner, along x on the bottom
and top edges and along y on the right edge. The abstracts of the two
grades are identical byte for byte, and the netlists declare the ports in
the same order (run B).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 6 24 24

   * - Port
     - Dir
     - Bits
     - Edge
     - Layer
     - Span (um), 1.40625 GHz
     - Span (um), 1.5 GHz
   * - ``clk``
     - in
     - 1
     - bottom
     - M5
     - 0.300
     - 0.300
   * - ``rst_n``
     - in
     - 1
     - bottom
     - M5
     - 0.780
     - 0.780
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - bottom
     - M5
     - 1.260, 1.740
     - 1.260, 1.740
   * - ``scan_in[7:0]``
     - in
     - 8
     - bottom
     - M5
     - 2.220 to 6.588
     - 2.220 to 6.588
   * - ``sample_data``
     - in
     - 128
     - bottom
     - M5
     - 28.764 to 706.044, lane k under tile k
     - 28.764 to 706.044, lane k under tile k
   * - ``event_ready``, ``event_valid``, ``event_trigger``
     - in, out, out
     - 1 each
     - right
     - M4
     - 36.828, 37.836, 38.892
     - 36.828, 37.836, 38.892
   * - ``event_data``
     - out
     - 64
     - right
     - M4
     - 39.900 to 104.124
     - 39.900 to 104.124
   * - ``scan_in[8]``, ``scan_out``
     - in, out
     - 1, 9
     - top
     - M5
     - 724.764, 724.956 to 726.828
     - 724.764, 724.956 to 726.828
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``
     - in
     - 1 each
     - top
     - M5
     - 726.972 to 727.500
     - 726.972 to 727.500
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - top
     - M5
     - 727.644 to 738.204
     - 727.644 to 738.204
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - top
     - M5
     - 738.396 to 745.356
     - 738.396 to 745.356

Every span is from run B. The pin report of the top gives the span of every
bus, and the LEF gives each pin's shape.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Layers
     - Use in the block
     - Run
   * - M1, M2
     - cell pins, rails and short wires
     - B
   * - M3 to M6
     - signal routing of the tiles and the top, the top's M5 and M6 straps,
       and the pins on M4 and M5
     - B
   * - M7
     - top signal routing, the clock trunk and the VDD and VSS straps, which
       are the block's supply pins
     - B
   * - M8, M9
     - unused, free for the chip's routing and supply grid over the block
     - B


Clocks
======

``clk`` enters at the lower-left corner, on the bottom edge. A buffer beside
the pin drives a trunk in the strip under the tiles to the middle of the
row, where a balanced tree fans out to the sixteen tile clock pins and to
the control region. The trunk and the tile tree are routed on M6 and M7 at
three times the normal spacing, which keeps coupling from the neighbouring
wires off the tile clock pins. ``reg_clk`` enters on the top edge above the
control region and clocks only the register port side of the control
region.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. The chip's tree must therefore reach
the block's ``clk`` pin earlier, by the block's insertion delay, than it
reaches the chip's registers that launch ``sample_data`` and capture the
event port. A tree builder that reads the Liberty views does this by
itself, because each view holds the clock tree path from each clock pin to
the registers. The same holds for ``reg_clk`` and the register port.

The insertion delays are where the two grades differ at the chip. From
``clk`` the views of the two grades lie within 6 ps of each other at every
corner, but from ``reg_clk`` the 1.5 GHz grade reaches its registers 17 to
22 ps sooner at FF and 27 to 33 ps sooner at SS. If you change the grade of the copies, build the
chip's clock tree again from the new grade's views, because a tree balanced
for one grade leaves the other's register port off its budget by that
much.

Release 1.3 keeps the clock views within 10 ps of release 1.2's in both
grades (``make release-views``): the earliest and the latest register and
the port registers' mean of both clocks, at SS and FF, so a chip tree
balanced on 1.2's views still fits. One figure is further: in the 1.5 GHz
grade the latest register on ``clk`` at SS is 13.7 ps later than in 1.2.
It is a tile register, at the tile's own latest clock tree path behind the
tile pins, and ``tb/pending`` lists it. A tree builder that balances on
the views' latest path at SS sees it; one that balances on the means does
not.

.. list-table::
   :header-rows: 1
   :widths: 46 20 20 14

   * - Insertion delay (ps)
     - 1.40625 GHz
     - 1.5 GHz
     - Run
   * - ``clk``, earliest to latest register, view, 40 ps slew at the pin,
       SS
     - 418.7 to 476.3
     - 417.9 to 480.5
     - B
   * - the same, TT
     - 330.9 to 377.1
     - 333.1 to 380.9
     - B
   * - the same, FF
     - 282.2 to 325.8
     - 288.1 to 329.6
     - B
   * - ``reg_clk``, earliest to latest register, view, 40 ps slew at the
       pin, SS
     - 99.1 to 114.4
     - 71.8 to 81.0
     - B
   * - the same, TT
     - 77.5 to 90.8
     - 56.6 to 64.7
     - B
   * - the same, FF
     - 64.8 to 77.2
     - 48.2 to 55.7
     - B
   * - ``clk``, mean at the 199 port registers, flat, BUFx2 at the pin,
       SS and FF
     - 474.1 and 320.7 (1.2: 479.7 and 324.1)
     - 481.1 and 328.1 (1.2: 484.2 and 329.2)
     - C
   * - ``clk``, furthest port register from that mean, flat, SS and FF
     - 16.2 and 20.0
     - 14.4 and 11.3
     - C
   * - ``clk``, mean over the top's own registers, flat, SS and FF
     - 481.7 and 326.5
     - 483.6 and 328.4
     - C
   * - ``clk``, mean over every register, tiles included, flat, SS and FF
     - 493.3 and 332.9
     - 495.3 and 336.2
     - C
   * - ``clk``, skew over every register, tiles included, flat, SS and FF
     - 44.7 and 37.6
     - 43.0 and 32.4
     - C
   * - ``clk``, spread of the sixteen tile clock pins, flat, SS and FF
     - 2.4 and 2.2
     - 3.0 and 2.7
     - C
   * - ``reg_clk``, mean at the 67 port registers, flat, BUFx2 at the pin,
       SS and FF
     - 105.0 and 67.3 (1.2: 114.0 and 72.8)
     - 78.0 and 51.3 (1.2: 84.7 and 54.2)
     - C
   * - ``reg_clk``, furthest port register from that mean, flat, SS and FF
     - 6.9 and 5.9
     - 3.3 and 3.2
     - C

The port registers of ``clk`` are the 128 sample capture registers in the
tiles and the 71 event port registers in the control region. The 64
registers of the FIFO's output slot sit behind a clock gate, which the clock
stage delays by buffers ahead of its clock pin while its registers come
more than 10 ps before the mean arrival at the block's own registers; in
release 1.3 it needs none. The clock stage moves ``event_valid``,
``event_trigger`` and the five registers of the FIFO's fill level up their
clock path to a buffer that lies at most 15 ps before that mean, so that
hold padding at FF, which would cost about three times as much setup at SS,
stays off the paths from ``event_ready``. In release 1.3 no buffer above
them lies within that window, so none is moved (one buffer in 1.2), and
they are clocked 9 to 12 ps after the mean on the tree stage's estimate;
``event_ready`` keeps +22.1 ps of setup into the fill level at 1.40625 GHz
and +11.8 ps at 1.5 GHz (run A). In the 1.40625 GHz grade the furthest port
register is ``event_valid`` at SS and at FF. In the 1.5 GHz grade it is a
sample capture register at SS and a bit of the FIFO's fill level at FF
(run C).

No signal passes between the four copies, so their ``clk`` pins need no
balance against each other for timing. Each copy counts its own timestamps
(see `Resets`_).


Port budgets
============

The budgets are outside the block and count from the mean clock arrival at
its registers. Every input is driven by a BUFx2_ASAP7_75t_R cell and
every output drives 10 fF. The setup uncertainty is 21 ps and the hold
uncertainty 8 ps on both clocks, in both modes. The budgets are the same in
both grades, and the grade's ``func`` and ``shift`` SDC files hold them port
by port.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 18 18

   * - Interface
     - Ports
     - Clock
     - ``func``, max and min (ps)
     - ``shift``, max and min (ps)
   * - samples
     - ``sample_data`` in
     - ``clk``
     - 300 and 0
     - 2000 and 0
   * - events
     - ``event_ready`` in, ``event_valid``, ``event_trigger``,
       ``event_data`` out
     - ``clk``
     - 350 and 0
     - 2000 and 0
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 2000 and 0
     - 2000 and 0
   * - scan, main chains
     - ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - ``clk``
     - not timed
     - 2000 and 0
   * - scan, register chain
     - ``scan_in[8]`` in, ``scan_out[8]`` out
     - ``reg_clk``
     - not timed
     - 2000 and 0
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - own clock in ``shift``
     - asynchronous
     - 2000 and 0
   * - test pins
     - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1

In ``func`` the period of ``clk`` is 711 ps in the 1.40625 GHz grade and
667 ps in the 1.5 GHz grade, and the period of ``reg_clk`` is 5.0 ns and
4.669 ns. The 1.5 GHz grade times ``reg_clk`` at seven periods of ``clk``,
as the block's testbench runs it, and this also covers 200 MHz. Apart from
the comment that names the grade, these two clock periods are the only
lines in which the SDC files of the two grades differ. Both clocks run at
10 ns in ``shift``. Each SDC file declares the two clocks asynchronous,
because every crossing between them is synchronized inside the block.

The setup budget of ``event_ready`` is the tightest, since the same 350 ps
outside the block leave less of the period inside it in the 1.5 GHz grade.
In both grades the worst setup paths of the block's own timing start at
``event_ready``. At SS they leave 11.7 ps in the 1.40625 GHz grade and
14.4 ps in the 1.5 GHz grade at sign-off, both into the FIFO's fill level
(``level[2]`` and ``level[3]``, see `Timing at the chip`_). In release 1.2
they left 32.1 and 22.8 ps on the enable of the output slot's clock gate.
The chip must deliver ``event_ready`` within its 350 ps at that corner.
Check the paths with the grade's ``func_ss`` view. The hold budget of every
input is 0 ps. At FF the block's own timing at sign-off keeps 2.6 ps
(1.40625 GHz) and 3.2 ps (1.5 GHz) of hold on its worst path, so do
not clock the registers that launch these inputs ahead of the block's port
registers.


Resets
======

Each clock domain has its own active-low reset pin. ``rst_n`` resets the
main domain and ``reg_rst_n`` the register port side. Each is asserted
asynchronously and released through a two-flop synchronizer inside the
block, and each domain learns of the other's reset through a synchronizer
too. No order between the two is required. Keep both clocks running while
their resets are asserted, because every flop but the synchronizers takes
its reset synchronously from the synchronizer's output. After ``rst_n`` is
released, the tiles flush their pipelines for 32 cycles of ``clk``.

At power-up, assert both pins with both clocks running and release them in
any order, with ``reg_req`` low over at least one rising edge of
``reg_clk``. Hold ``rst_n`` low over at least two rising edges of
``reg_clk``. ``reg_rst_n`` may rise again before the next rising edge of
``reg_clk``. The register port acknowledges nothing while either domain is
in reset, a request with no acknowledgement held over a reset is executed
once both domains are out of it, and a request acknowledged before a reset
is neither executed nor acknowledged again. ``reg_rst_n`` alone leaves
triggering and the event stream running.

Cycle 0, the first cycle whose samples are processed, starts at the 36th
rising edge of ``clk`` after ``rst_n`` rises, and the timestamp counts from
there. To make the four channels count the same cycles, release the four
``rst_n`` pins together from one register on ``clk``, and time that path at
the chip level. The hand-off SDC leaves ``rst_n`` untimed in ``func``.

In ``shift``, ``test_mode`` bypasses the reset synchronizers, so both reset
pins are timed as synchronous inputs of their own clock.


Register port
=============

The register port runs on ``reg_clk`` at 200 MHz, asynchronous to ``clk``.
The 1.40625 GHz grade is timed with ``reg_clk`` at 5.0 ns and the 1.5 GHz
grade at 4.669 ns, so either grade runs at 200 MHz or slower.
Software reaches the block by a four-phase handshake on ``reg_req`` and
``reg_ack``. The request and the acknowledge each cross between the clocks
through a two-flop synchronizer, and the command and the read data are held
registers that the other side samples only after the synchronized
handshake. You therefore need no phase or frequency relation between
``reg_clk`` and ``clk``, and the chip's STA needs no path between them. The
handshake and the register map are in the *Lamego-TRIG interface*, sections
Register port and Register map.


Scan
====

The block has full scan with nine chains, shifted at 100 MHz with both clock
pins carrying the tester clock and with ``scan_en`` and ``test_mode`` high.
``test_mode`` bypasses the reset synchronizers, whose four flops are the
only ones off the chains. No chain mixes the two clock domains. Every scan
flop has only an inverted output, so a chain of odd length returns its data
inverted.

.. list-table::
   :header-rows: 1
   :widths: 10 10 24 12 14 12 10 8

   * - Chain
     - Clock
     - In and out
     - Flops in each tile
     - Flops in the control region
     - Flops in all, each grade
     - Output
     - Run
   * - 0
     - ``clk``
     - ``scan_in[k]`` bottom, ``scan_out[k]`` top
     - 374
     - 285
     - 6,269
     - inverted
     - D
   * - 2, 5
     - ``clk``
     - the same
     - 374
     - 286
     - 6,270
     - as sent
     - D
   * - 4
     - ``clk``
     - the same
     - 375
     - 285
     - 6,285
     - inverted
     - D
   * - 1, 3, 6, 7
     - ``clk``
     - the same
     - 375
     - 286
     - 6,286
     - as sent
     - D
   * - 8
     - ``reg_clk``
     - ``scan_in[8]``, ``scan_out[8]``, both top
     -
     - 74
     - 74
     - as sent
     - D

Run D traces the chains of both grades from their netlists and shifts a
pattern through every chain in simulation. The chains, their lengths and
their polarity are the same in both grades, so one set of tester patterns
serves either.

Each main chain runs through all sixteen tiles and ends in the control
region. The views time the shift itself. ``scan_en`` is held by case
analysis in both modes, so its change between shift and capture is not
timed by them.


Supply and IR drop
==================

The supply pins are the M7 straps of ``VDD`` and ``VSS``, 0.544 um wide,
which run up the block from the strip under the tiles to the top of the
core. Connect them from M8 straps of the chip that cross the block. Feed
each strap at more than one point, because the block's IR drop was measured
with every M7 strap held at the ideal supply.

.. list-table::
   :header-rows: 1
   :widths: 46 20 20 14

   * - Figure
     - 1.40625 GHz
     - 1.5 GHz
     - Run
   * - M7 straps
     - 50 of VDD, 51 of VSS
     - 50 of VDD, 51 of VSS
     - B
   * - pitch of the VDD and VSS strap pairs
     - 14.976 um
     - 14.976 um
     - B

The block may drop 3% of the supply on each rail, shared equally between
the top and the tiles (1.5% each), because the drops of the two levels add
(*Lamego-TRIG specification*, section Layers and power). The block's
sign-off measures these drops with the M7 straps held at the ideal supply,
so the drop of the chip's own grid from the bumps to those straps comes on
top of them and must be budgeted at the chip.

Power at TT (0.7 V, 25 C) under the workload is given below. The sign-off
figure counts the tile of lane 8, whose hold registers alone run, sixteen
times beside the top's own cells. ``make power`` counts every lane of the
routed row once with its own activity, with the sequencing of source B held
off or on, and is the figure for one copy on the chip. Neither counts
glitches, which add about 1 mW a tile (run D). Take the static IR drop of
each level from the table of targets in the *Lamego-TRIG* README.

.. list-table::
   :header-rows: 1
   :widths: 46 20 20 14

   * - Power of one copy at TT (mW)
     - 1.40625 GHz
     - 1.5 GHz
     - Run
   * - sign-off, the top with sixteen tiles
     - 146.67 (1.2: 159.62)
     - 160.21 (1.2: 182.59)
     - E
   * - sign-off, one tile (lane 8)
     - 8.94 (1.2: 9.69)
     - 9.76 (1.2: 11.10)
     - E
   * - ``make power``, sequencing off
     - 102.8 (1.2: 119.4)
     - 114.2 (1.2: 137.8)
     - D
   * - ``make power``, sequencing on
     - 219.9 (1.2: 239.6)
     - 242.0 (1.2: 271.9)
     - D


Events and the acquisition memory
=================================

Each copy sends its events on the right edge through a 16-entry FIFO with
``event_valid`` and ``event_ready``. ``event_trigger`` is high for one cycle
for every event, whether it is stored or dropped, exactly 29 cycles
(``LATENCY``) after the cycle in which the firing sample was on
``sample_data``. Backpressure delays only ``event_valid``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Content
   * - 47:0
     - timestamp
     - sample index of the event time
   * - 53:48
     - fraction
     - crossing point in 1/64 of a sample
   * - 54
     - source
     - 0 for source A, 1 for source B
   * - 55
     - before
     - 1 when the timestamp is the sample before the firing sample
   * - 63:56
     - event number
     - events made since reset, modulo 256, dropped ones included

The acquisition memory aligns its trigger position to ``event_trigger``,
not to ``event_valid``. When ``event_trigger`` is high in cycle T, the
firing sample was on ``sample_data`` in cycle T - 29, so the memory marks
the address that it wrote in that cycle. When the event itself arrives, the
firing sample is ``timestamp + before``, in lane
``(timestamp + before) mod 16`` of that cycle, and the event time is
``timestamp + fraction / 64`` samples. A gap in the event numbers shows how
many events were dropped, modulo 256. DROP_COUNT gives the full count.
Because the trigger is known 29 cycles late, the
memory's pre-trigger depth must include those 29 cycles (464 samples),
which it has already written when ``event_trigger`` rises.


Timing at the chip
==================

Time each copy with the ``func`` views in the functional mode and with the
``shift`` views in the shift mode. The views hold the block's own timing,
with each tile read as its timing view, as the block's sign-off reads it.
Flat timing of one copy reads every tile as its netlist with its extracted
wires, and shows the paths inside and across the tiles.

.. list-table::
   :header-rows: 1
   :widths: 52 17 17 14

   * - Timing of one copy (ps)
     - 1.40625 GHz
     - 1.5 GHz
     - Run
   * - setup at SS, worst slack between registers, flat
     - +12.2
     - +16.8
     - A
   * - setup at SS, worst path across a tile boundary, flat
     - +101.7
     - +56.4
     - A
   * - setup at SS, worst slack, block's own timing at sign-off
     - +17.1 (``u_control.u_event.data_cycle[0]`` to ``data_cycle[42]``)
     - +13.3 (``event_ready`` into ``u_control.u_fifo.level[2]``)
     - E
   * - setup at SS, ``event_ready`` into the FIFO's fill level, the
       block's own timing read by ``make lamego_trig-event-ready``
     - +22.1 (``level[4]``)
     - +11.8 (``level[4]``)
     - A
   * - hold at FF, worst slack between registers, flat
     - +3.7
     - +3.1
     - A
   * - hold at FF, worst path across a tile boundary, flat
     - +21.4
     - +20.4
     - A
   * - hold at FF, worst slack, block's own timing at sign-off, both modes
     - +3.7
     - +3.1
     - E
   * - hold in ``shift`` at FF, ``scan_in[7:0]`` to tile 0, and removal of
       the reset pins
     - not measured for release 1.3
     - not measured for release 1.3
     -

The views hide the inside of the block, so they show only the port paths.
Flat timing takes the mean clock arrival over every register on ``clk``,
the 48,048 in the tiles included, while the views and the block's own
timing count the budgets from the mean over the top's own registers. The
mean over every register is later by 11.6 ps at SS and 6.4 ps at FF in the
1.40625 GHz grade, and by 11.7 ps at SS and 7.8 ps at FF in the 1.5 GHz
grade (run C). Flat timing therefore gives the ports different figures than
the block's own timing does, and the hand-off judges flat setup and hold
between registers only. Take the figures of the grade's views for every
port.

In release 1.2, in the shift mode the routed block missed hold at FF by up
to 17.7 ps in the 1.40625 GHz grade and 16.0 ps in the 1.5 GHz grade, worst at
``scan_in[0]`` into tile 0. The ECO padded those paths, so the ``shift``
views meet hold at every port with the 0 ps of its budget. In neither grade
are the scan inputs among the 20 worst hold paths on ``clk`` in the ECO's
``shift`` report, whose last path has 3.6 ps in the 1.40625 GHz grade and
4.5 ps in the 1.5 GHz grade. These paths were not measured again for
release 1.3, whose hold ECO runs in both modes as before.

The final stage's limit report lists no slew or capacitance violation in
either grade (run A). The views hold ``scan_en`` by case analysis, so they
do not show its pins.


Runs behind the figures
=======================

Every figure of this guide is of release 1.3. Each run is built with 4
threads in the project's build, the 1.40625 GHz grade in ``build/`` and the
1.5 GHz grade in ``build/1500/``, from the files of commit e2edf77, whose
layouts the release run of record 33 rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Run
     - Command
     - Commit
   * - A
     - ``make lane_tile lamego_trig`` and ``make GRADE=1500 lane_tile
       lamego_trig`` (flow through the setup and hold ECO, with the ECO's
       timing and limit reports and the flat timing of the routed row), and
       ``make lamego_trig-event-ready`` in both grades
     - e2edf77
   * - B
     - ``make handoff`` and ``make GRADE=1500 handoff`` (views, pin report,
       Liberty clock tree paths and flat timing)
     - e2edf77
   * - C
     - the insertion and skew check of ``make lamego_trig`` in both grades
       (``build/skew`` and ``build/1500/skew``)
     - e2edf77
   * - D
     - ``make power`` in both grades; ``make power-glitch`` on the tiles'
       layouts, which are those of commit 351b2f3 byte for byte
     - e2edf77; 351b2f3
   * - E
     - the sign-off figures recorded at e2edf77 (``signoff run --record`` at
       both levels of both grades), which the release run of record 33
       reproduces
     - e2edf77
