=======================
Lamego-TRIG integration
=======================

Lamego-TRIG is the filtered trigger path of one input channel. The
acquisition ASIC holds four copies of the hard block ``lamego_trig``, one
for each channel, and each copy takes 16 samples of its channel every cycle
of the 1.40625 GHz main clock and reports trigger events 29 cycles later.
This guide gives you what you need to place the four copies, clock them,
constrain their ports and connect them to the acquisition memory. The
behaviour behind the ports is given in the *Lamego-TRIG specification* and
the *Lamego-TRIG interface*.

Every measured figure stands in a table with the run that produced it. The
runs are listed in `Runs behind the figures`_. They are of the layout of
release 1.0, whose last stage at both levels is the ECO that repairs setup and
hold on the routed database.

Release 1.1 has the same ports, pins, outline, clock entry and constraints.
Its top is the layout of register revision 2, made by a metal-only ECO on a
base layout that adds spare cells to both levels. The figures of this guide
were not measured again on release 1.1. The *Lamego-TRIG release notes* give
the sign-off figures of release 1.1, and the *Lamego-TRIG interface*, section
Register revisions, tells software how to tell the two register revisions
apart.


Hand-off views
==============

You build the views with ``make handoff``. It reads the database of each
level's last stage: the setup and hold ECO after routing for the tile
(``build/lane_tile/eco/``), and for the top the metal-only ECO of register
revision 2 (``build/rev2/eco/``) in release 1.1. It writes one
folder for the top and one for the tile under ``build/handoff/``. The top's
netlist, DEF and SPEF keep the sixteen tiles as instances of ``lane_tile``,
so the tile's folder is part of the hand-off too. Its GDS is already merged
into the top's.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File (in ``lamego_trig/``, and the same in ``lane_tile/``)
     - Contents
   * - ``lamego_trig.gds``
     - layout, with the sixteen tiles merged and every kit cell drawn
   * - ``lamego_trig.lef``
     - abstract: outline, pins, supply straps and the blocked layers
   * - ``lamego_trig.v``
     - routed netlist, with fill, tap and decap cells
   * - ``lamego_trig.def``
     - placed and routed layout
   * - ``lamego_trig.spef``
     - extracted wires of the level's own nets. Read ``lane_tile.spef`` for
       each tile instance (``tile[0].u_tile`` to ``tile[15].u_tile``).
   * - ``lamego_trig_func_ss.lib`` and so on
     - Liberty timing view for each mode (``func``, ``shift``) and corner
       (``ss``, ``tt``, ``ff``), each written in a session of its own
   * - ``lamego_trig_func.sdc``, ``lamego_trig_shift.sdc``
     - clocks and port budgets of each mode, with no internal names
   * - ``lamego_trig_flat_timing.rpt``
     - flat timing of the whole block, every tile included (top only)
   * - ``lamego_trig_pins.rpt``
     - pins by edge and layer, supply pins, blocked layers and the clock
       tree paths of the views
   * - ``lamego_trig_manifest.txt``
     - checksum of every file, the database it came from and the commit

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
output a budget, and that the GDS holds the block, with its tiles, inside
the outline. ``make handoff-bad``
shows the hand-off stopping when a level's final database is missing, and
its checks failing on an output without a budget and on an abstract that
has lost a pin.


Placing the four copies
=======================

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - outline of ``lamego_trig``
     - 747.144 x 140.940 um
     - B
   * - outline of ``lane_tile``
     - 42.768 x 130.140 um
     - B
   * - tile pitch and channel
     - 44.928 um and 2.160 um
     - A
   * - signal pins of ``lamego_trig`` and of ``lane_tile``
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
and top edges and along y on the right edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 8 26 16

   * - Port
     - Dir
     - Bits
     - Edge
     - Layer
     - Span (um)
     - Run
   * - ``clk``
     - in
     - 1
     - bottom
     - M5
     - 0.300
     - B
   * - ``rst_n``
     - in
     - 1
     - bottom
     - M5
     - 0.780
     - B
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - bottom
     - M5
     - 1.260, 1.740
     - B
   * - ``scan_in[7:0]``
     - in
     - 8
     - bottom
     - M5
     - 2.220 to 6.588
     - B
   * - ``sample_data``
     - in
     - 128
     - bottom
     - M5
     - 28.764 to 706.044, lane k under tile k
     - B
   * - ``event_ready``, ``event_valid``, ``event_trigger``
     - in, out, out
     - 1 each
     - right
     - M4
     - 36.828 to 38.892
     - B
   * - ``event_data``
     - out
     - 64
     - right
     - M4
     - 39.900 to 104.124
     - B
   * - ``scan_in[8]``, ``scan_out``
     - in, out
     - 1, 9
     - top
     - M5
     - 724.764 to 726.828
     - B
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``
     - in
     - 1 each
     - top
     - M5
     - 726.972 to 727.500
     - B
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - top
     - M5
     - 727.644 to 738.204
     - B
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - top
     - M5
     - 738.396 to 745.356
     - B

``lamego_trig_pins.rpt`` gives the span of every bus, and the LEF gives
each pin's shape.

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
the control region. ``reg_clk`` enters on the top edge above the control
region and clocks only the register port side of the control region.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. The chip's tree must therefore reach
the block's ``clk`` pin earlier, by the block's insertion delay, than it
reaches the chip's registers that launch ``sample_data`` and capture the
event port. A tree builder that reads the Liberty views does this by
itself, because each view holds the clock tree path from each clock pin to
the registers. The same holds for ``reg_clk`` and the register port.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Insertion delay (ps)
     - SS
     - TT
     - FF
     - Run
   * - ``clk``, earliest to latest register, view, 40 ps slew at the pin
     - 425.7 to 498.7
     - 337.2 to 395.6
     - 290.6 to 343.4
     - B
   * - ``reg_clk``, the same
     - 88.9 to 99.4
     - 70.0 to 81.2
     - 59.8 to 72.1
     - B
   * - ``clk``, mean at the 199 port registers, flat, BUFx2 at the pin
     - 504.9
     -
     - 340.9
     - A
   * - ``clk``, furthest port register from that mean, flat
     - 22.0
     -
     - 20.0
     - A
   * - ``clk``, furthest of the 71 event port registers from the mean,
       block's sign-off
     - 25.4
     - 21.8
     - 19.9
     - D
   * - ``reg_clk``, mean at the 67 port registers, flat, BUFx2 at the pin
     - 117.3
     -
     - 79.1
     - A
   * - ``reg_clk``, furthest port register from that mean, flat
     - 1.1
     -
     - 1.6
     - A
   * - ``clk``, skew over every register, tiles included, flat
     - 53.4
     -
     - 45.7
     - A

The port registers of ``clk`` are the 128 sample capture registers in the
tiles and the 71 event port registers in the control region. The 64 registers
of the FIFO's output slot sit behind a clock gate, which the clock stage
delays until they come within 10 ps of the mean arrival at the block's own
registers. The event flags and the fill level of the FIFO are on the plain
tree and arrive later. In flat timing at SS, the output slot lies 4.5 to
6.9 ps before the mean of the 199 port registers, the flags and the fill
level 22.0 ps after it, and the sample capture registers within 2.7 ps of
it. The block's sign-off measures the event port registers against its own
mean and allows each of them 5% of the period (35.6 ps).

No signal passes between the four copies, so their ``clk`` pins need no
balance against each other for timing. Each copy counts its own timestamps
(see `Resets`_).


Port budgets
============

The budgets are outside the block and count from the mean clock arrival at
its registers. Every input is driven by a BUFx2_ASAP7_75t_R cell and
every output drives 10 fF. The setup uncertainty is 21 ps and the hold
uncertainty 8 ps on both clocks, in both modes. ``lamego_trig_func.sdc`` and
``lamego_trig_shift.sdc`` hold these budgets port by port.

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

The clock periods are 711 ps for ``clk`` and 5.0 ns for ``reg_clk`` in
``func``, and 10 ns for both in ``shift``. Each SDC file declares the two
clocks asynchronous, because every crossing between them is synchronized
inside the block.

The setup budget of ``event_ready`` is the tightest. Its paths into the
event FIFO, to the fill level and to the clock gates of the slots, are the
worst setup paths of the block. The block's own timing leaves 9.7 ps on them
at SS and the block's sign-off 9.4 ps (see `Timing at the chip`_), so the
chip must deliver ``event_ready`` within its 350 ps at that corner. Check
the paths with the ``func_ss`` view. The hold budget of every input is 0 ps,
so do not clock the registers that launch the samples ahead of the block's
port registers.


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
any order. The register port acknowledges nothing while either domain is in
reset, and a request held over a reset is executed once both domains are
out of it. ``reg_rst_n`` alone leaves triggering and the event stream
running.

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
   :widths: 10 12 24 12 14 10 10 8

   * - Chain
     - Clock
     - In and out
     - Flops in each tile
     - Flops in the control region
     - Flops in all
     - Output
     - Run
   * - 0, 2, 5
     - ``clk``
     - ``scan_in[k]`` bottom, ``scan_out[k]`` top
     - 374
     - 285
     - 6,269
     - inverted
     - A, C
   * - 1, 4, 6
     - ``clk``
     - the same
     - 375
     - 285
     - 6,285
     - inverted
     - A, C
   * - 3, 7
     - ``clk``
     - the same
     - 375
     - 286
     - 6,286
     - as sent
     - A, C
   * - 8
     - ``reg_clk``
     - ``scan_in[8]``, ``scan_out[8]``, both top
     -
     - 74
     - 74
     - as sent
     - A, C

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
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - M7 straps
     - 50 of VDD, 51 of VSS
     - B
   * - pitch of the VDD and VSS strap pairs
     - 14.976 um
     - A
   * - power of one copy, workload activity, TT
     - 162.7 mW, about 0.23 A at 0.70 V
     - D
   * - power of the four copies
     - 651 mW
     - D
   * - static IR drop in the top, of its 1.5% budget, VDD and VSS
     - 0.31% and 0.25%
     - D
   * - static IR drop in the tile, of its 1.5% budget, VDD and VSS
     - 0.51% and 0.40%
     - D

The block may drop 3% of the supply on each rail, shared equally between
the top and the tiles (1.5% each), because the drops of the two levels add
(*Lamego-TRIG specification*, section Layers and power). The drops above are
measured with the M7 straps held at the ideal supply, so the drop of the
chip's own grid from the bumps to those straps comes on top of them and must
be budgeted at the chip.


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
many events were dropped. Because the trigger is known 29 cycles late, the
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
   :widths: 60 20 20

   * - Timing of one copy (ps)
     - Value
     - Run
   * - setup at SS, worst slack between registers, flat
     - +11.7
     - B
   * - setup at SS, worst path across a tile boundary, flat
     - +104.2
     - B
   * - setup at SS, ``event_ready`` to the event FIFO, block's own timing
     - +9.7
     - A
   * - the same paths at the block's sign-off
     - +9.4
     - D
   * - the same paths, flat
     - +6.6
     - B
   * - hold at FF, worst slack, flat
     - +3.7
     - B
   * - hold at FF, worst slack at the block's sign-off, both modes
     - +3.8
     - D
   * - hold at FF, ``sample_data`` to the capture registers in the tiles,
       flat
     - +10.5
     - E
   * - hold at FF, worst path across a tile boundary, flat
     - +15.9
     - B
   * - hold in ``shift`` at FF, ``scan_in[7:0]`` to tile 0, block's own
       timing
     - +2.9
     - A
   * - removal in ``shift`` at FF, ``reg_rst_n`` at its synchronizer, block's
       sign-off
     - +3.7
     - D

The views hide the inside of the block, so they show only the port paths.
Flat timing takes the mean clock arrival over every register on ``clk``,
the 47,952 in the tiles included, and at SS that mean is 3.1 ps later than
the one over the block's own registers, from which the views and the
block's sign-off count the budgets. Flat timing therefore shows
``event_ready`` 3.1 ps worse than the block's own timing does, and the
hand-off judges flat setup and hold between registers only. Take the figure
of the ``func_ss`` view for ``event_ready``.

In the shift mode the routed block missed hold at FF by up to 17.0 ps, from
the scan inputs to the first scan flops of tile 0. The ECO padded
those paths, so the ``shift`` views meet hold at every port with the 0 ps
of its budget. The smallest margins left at the ports are those of
``reg_rst_n`` and the scan inputs in the table above.

Every pin of the block meets the sign-off's slew limit of 320 ps in both
modes. Note that the scan enable (SE) pins of the FIFO's flops in the
control region come closest, at 294.9 ps at SS (run D). The views hold
``scan_en`` by case analysis, so they do not show these pins.


Runs behind the figures
=======================

Runs A, B, C and E are of one tree, a clean export of commit 9c5f157 built
in a folder of its own with 4 threads. Run D is the release sign-off of a
clean checkout of the same commit, whose layout at both levels is identical
to that of run A (the same DEF, netlist and extracted wires).

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Run
     - Command
     - Commit
   * - A
     - ``make lane_tile lamego_trig`` (flow through the setup and hold ECO,
       with the floorplan, clock tree, skew and the ECO's timing reports)
     - 9c5f157
   * - B
     - ``make handoff`` (views, pin report, Liberty clock tree paths and
       flat timing)
     - 9c5f157
   * - C
     - ``make checks-scan-top`` (scan shift through every chain)
     - 9c5f157
   * - D
     - ``make signoff SIGNOFF_FLAGS=--release`` (whole sign-off of the tile
       and of the top, which both pass, with each tile counted in the top's
       power at the 9.884 mW of its own run)
     - 9c5f157
   * - E
     - flat timing of run B's netlists and extracted wires, as
       ``make handoff`` runs it, followed by ``report_checks -path_delay min
       -scenes ff -from [get_ports {sample_data[*]}]``
     - 9c5f157
