=========================
Lamego-TRIG specification
=========================

Lamego-TRIG is the filtered trigger path of one input channel of an
oscilloscope acquisition ASIC. Every cycle of the 1.40625 GHz main clock
(711 ps) it takes 16 samples of 8 bits, which is 22.5 GS/s. It runs two
first-order filters on every sample, compares the filtered values with a high
and a low threshold, and reports each trigger as an event that carries a 48-bit
sample timestamp and the crossing point to 1/64 of a sample. The acquisition
memory of the ASIC aligns its trigger position to the event, so the latency
from sample to event is constant.

The block is hardened in ASAP7 as one top level, ``lamego_trig``, which holds
sixteen copies of one hard macro, the lane tile ``lane_tile``, and a control
region. Each tile handles one lane, that is every sixteenth sample. Because the
filters combine samples of different lanes, the tiles pass values sideways
every cycle on buses that cross the tile edges. The control region at the right
end of the row collects the results of all lanes, resolves the hysteresis state
across them, sequences source A then source B, applies the holdoff, stamps the
event and queues it for the host. Software sets up the block through a register
port on its own clock. What you see at the ports and registers is specified in
the document *Lamego-TRIG interface*.

The design has about 330,000 placed cells, no memory macro and no analog part.
Every result is bit-exact against the reference model in ``model/``.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - Level
     - Module
     - Sign-off name
     - Contents
   * - tile
     - ``lane_tile``
     - ``lane_tile``
     - one lane with both filter sources, its part of the lateral buses and
       its own copy of the configuration
   * - top
     - ``lamego_trig``
     - ``lamego_trig``
     - sixteen tiles in one row, the control region, the port buffers and the
       clock tree

Speed grades
------------

The same RTL is built in two speed grades. They have the same function bit
for bit, the same latency of 29 cycles, the same pins and pin order and the
same outlines, so one drops into the chip's floorplan in place of the other.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 30 30

   * - Grade
     - Period
     - Samples
     - Sign-off names
     - Build
   * - 1.40625 GHz
     - 711 ps
     - 22.5 GS/s
     - ``lane_tile``, ``lamego_trig``
     - ``make`` (``GRADE=1406``), in ``build/``
   * - 1.5 GHz
     - 667 ps
     - 24 GS/s
     - ``lane_tile_1500``, ``lamego_trig_1500``
     - ``make GRADE=1500``, in ``build/1500/``

Every constraint reads the period from ``PERIOD_PS``, which make sets from
the grade. The grades differ only where the period does: the split of the
tile's lateral budget (section Lateral timing budget), the tile's setup
margin at the clock tree and its swaps to SLVT, and the cells that synthesis
and repair choose. The top of each grade holds the tile of the same grade.

The sixteen tiles are identical. A tile learns its lane number from the strap
pins ``lane_id[3:0]``, which the top ties to a constant through the tie-off
wrapper ``lamego_tie``. Tile 0 (lane 0) stands at the left end of the row and
tile 15 at the right, next to the control region.

Shared widths and constants are in the package ``lamego_pkg``. The main ones
are listed below. Every width in this document is given for ``SOURCES = 2``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Name
     - Value
     - Meaning
   * - ``SOURCES``
     - 2
     - filter sources per lane (see `Sizing parameter`_)
   * - ``LANES``
     - 16
     - lanes, tiles and samples per cycle
   * - ``SAMPLE_W``
     - 8
     - sample width
   * - ``VALUE_W``
     - 16
     - filter value width (Q8.8)
   * - ``COEF_W``
     - 12
     - coefficient width (Q0.12)
   * - ``Q_W``
     - 7
     - crossing fraction q, 0 to 64
   * - ``RESULT_W``
     - 18
     - per-lane result on the results bus, ``SOURCES * 9``
   * - ``CFG_ADDR_W``, ``CFG_DATA_W``
     - 5, 16
     - configuration word address and data
   * - ``CHAINS``
     - 8
     - scan chains on the main clock
   * - ``LATENCY``
     - 29
     - sample-to-event latency in cycles
   * - ``FLUSH_CYCLES``
     - 32
     - tile reset cycles after the main reset is released
   * - ``TIME_W``
     - 48
     - timestamp width

There are two clocks. ``clk`` is the main clock on port ``clk`` and
``reg_clk`` is the 200 MHz register port clock on port ``reg_clk``, which is
asynchronous to ``clk``. There are two modes. In ``func`` the block runs as
described here. In ``shift`` both clock ports carry the 100 MHz tester clock
and keep their names. The design has no clock multiplexer and no generated
clock.


Number formats and the filter
=============================

A sample ``x[n]`` is an 8-bit two's complement number. It enters the filter as
the Q8.8 value ``X[n] = 256 * x[n]``. Filter values are 16-bit two's complement
numbers with 8 fraction bits (Q8.8). Coefficients are unsigned 12-bit fractions
(Q0.12) that software writes.

Each source has its own gain ``g`` and seven coefficients. For a pole ``p`` you
would normally program ``g = 1 - p`` and ``ck = p^k`` for k = 1, 2, 4, 8, 16
and 32, but the block applies whatever you write. The first-order recursion is
computed as a scattered-pole look-ahead. A gain stage is followed by five
two-tap stages, and the recursion closes on the value 32 samples back:

::

   v0[n] = sat((g   * X[n]                      + 2048) >> 12)
   v1[n] = sat((c1  * v0[n-1]  + 4096 * v0[n]   + 2048) >> 12)
   v2[n] = sat((c2  * v1[n-2]  + 4096 * v1[n]   + 2048) >> 12)
   v4[n] = sat((c4  * v2[n-4]  + 4096 * v2[n]   + 2048) >> 12)
   v8[n] = sat((c8  * v4[n-8]  + 4096 * v4[n]   + 2048) >> 12)
   u[n]  = sat((c16 * v8[n-16] + 4096 * v8[n]   + 2048) >> 12)
   y[n]  = sat((c32 * y[n-32]  + 4096 * u[n]    + 2048) >> 12)

   f[n]  = y[n]               lowpass
   f[n]  = sat(X[n] - y[n])   highpass

Here ``>>`` is an arithmetic shift right, so every product is rounded half up
to Q8.8, and ``sat`` clamps to the 16-bit range -32768 to 32767. Folding the
rounding into the adder this way is exact, because ``4096 * v`` has no bits
below the rounding point. The highpass output subtracts the lowpass value from
the input without gain, delayed inside the tile to line up with ``y``. Each
source selects lowpass or highpass with its own MODE register.

Every value before sample 0 is zero. For source B, every value before its first
valid sample is zero too (see `Source B and the valid bits`_).

Lane ``L`` holds sample ``n = 16t + L`` of cycle ``t``. A look-ahead operand
``n - d`` lies in lane ``L - d`` of the same cycle when ``L >= d``, and in lane
``L - d + 16`` of the previous cycle otherwise, which is the wrap. Stage 16
uses the same lane one cycle earlier, and the recursion uses the same lane two
cycles earlier. The recursion therefore closes in exactly two cycles in every
lane.

A setting belongs to the sample, not to the cycle. Each sample is processed in
every stage with the coefficients of its own setting, while the operand from
an earlier sample keeps the value it was given under the setting of that
sample. For stage d this reads
``vd[n] = v[n] + cd(setting of n) * v[n-d]``, where ``v[n-d]`` was produced
under the setting of sample ``n - d``.


Tile pipeline
=============

Every product is split at the carry-save point into two cycles. The first cycle
forms the partial products and compresses them, and the second does the
carry-propagate add, the rounding and the saturation. Each lateral stage
(d = 1, 2, 4, 8) takes three cycles. In the first, the remote value travels to
the destination lane and is registered there. It travels unmultiplied, because
the destination owns the coefficient. The other two cycles are the
multiply-add. The recursion keeps exactly two registers in its loop, split at
the same carry-save point, and adds ``u`` in the second cycle. Of the datapath
registers only the input capture register and the two loop registers have a
reset, which sets them to zero. Configuration, valid bits and control state
reset as well.

The crossing pair needs ``f[n-1]`` beside ``f[n]``, so ``f`` travels one lane
to the right, from lane 15 to lane 0 by the wrap. The interpolation then forms
the differences in one cycle and finds the quotient two bits a cycle in the
next three by radix-4 division. Each step compares the partial remainder
with the divisor and with twice the divisor in one carry-save sum, so no triple
of the divisor is needed.

The table gives the cycle in which each register output is valid, for a sample
that is on ``sample_data`` during cycle ``c``.

.. list-table::
   :header-rows: 1
   :widths: 46 12 20 22

   * - Step
     - Cycles
     - Register
     - Valid in cycle
   * - input capture at the tile bottom edge
     - 1
     - capture
     - c+1
   * - gain product
     - 2
     - ``v0``
     - c+3
   * - stage d = 1
     - 3
     - ``v1``
     - c+6
   * - stage d = 2
     - 3
     - ``v2``
     - c+9
   * - stage d = 4
     - 3
     - ``v4``
     - c+12
   * - stage d = 8
     - 3
     - ``v8``
     - c+15
   * - stage d = 16
     - 2
     - ``u``
     - c+17
   * - recursion output
     - 1
     - ``y``
     - c+18
   * - output select
     - 1
     - ``f``
     - c+19
   * - comparators and crossing pair
     - 1
     - arm, fire, ``f[n-1]``
     - c+20
   * - interpolation
     - 4
     - q
     - c+24
   * - results to the control region
     - 2
     - q of all lanes
     - c+26
   * - fraction select, sequencing, holdoff, timestamp
     - 2
     - event
     - c+28
   * - FIFO write
     - 1
     - ``event_trigger``, event output register
     - c+29

The comparator flags reach the control region four cycles ahead of the
fractions, all sixteen lanes together in cycle c+22. The hysteresis scan, the
masks and the first-trigger select work on them in the four cycles before the
fractions arrive in cycle c+26.

The sample-to-event latency is exactly 29 cycles (``LATENCY``). It is counted
from the cycle in which the firing sample ``n`` is on ``sample_data`` to the
cycle in which its event is written to the FIFO. In that cycle
``event_trigger`` is high whatever the FIFO holds, and with an empty FIFO
``event_valid`` rises in the same cycle with the event. Backpressure on the
event port only delays ``event_valid``, so the acquisition memory aligns to
``event_trigger``. The reported event time can be the sample before the firing
sample, and a flag in the event tells you which, so that you can always find
the firing sample (see *Lamego-TRIG interface*, section Event data).

One more transport cycle in each lateral stage would add four cycles and break
the limit of 30. A lateral path that misses timing is therefore mended by cell
choice, pin placement or the clock tree, never by an added register.


Lateral transport
=================

One cycle carries a signal across at most eight tile boundaries. Every tile
pin has a port buffer, so that the tile's pin capacitance and drive are its own
whatever its neighbour does, and a slot that passes through a tile meets no
gate at all: it enters through the input port buffer, crosses the tile as a
wire and leaves through the output port buffer, about 51 ps at SS. The choices
that lane 8 and the source lanes make are taken off the pass-through slots and
made by the top's wiring instead. The budget behind this rule is derived in
`Lateral timing budget`_.

Rightward chains
----------------

Stage d has a chain of d slots of 16 bits for each source. A tile sends its own
value in slot 1, passes slot k on as slot k + 1, and takes its remote operand
from slot d. The chains are plain feedthroughs. Inputs that tile 0 would take
from its left neighbour are tied off at the row end.

Wrap buses
----------

Stage d also has d leftward wrap slots. They carry the values of lanes
16 - d to 15 from the previous cycle to lanes 0 to d - 1. The slots rotate by
one place at every tile, so that every source lane injects into the same slot
and every destination lane reads slot 0. No tile then needs a d:1 select.

The tile with ``lane_id == 8`` registers every wrap slot once. Every value
passes lane 8, because the source lane 16 - d + s and the destination lane s
satisfy ``16 - d + s >= 8 > s`` for d <= 8. Each leg therefore crosses at most
eight boundaries, and the wrap uses exactly the one cycle that it gains from
being the previous cycle's value.

Every tile passes the rotated slots straight through on ``wrapd_out`` and
drives its wrap registers on a hold port of its own, ``holdd_out``. In a source
lane other than lane 8, the last slot of the hold port carries the tile's own
value in place of the register, through a 2:1 select that ``lane_id`` holds
and that lies on no pass-through path. The top joins each tile's left
neighbour to ``hold8_out`` of lane 8 (``holdd_out`` for stage d), to the last
hold slot and the other pass-through slots of a source lane, and to the
pass-through slots of every other lane, by wires alone. The wrap registers of
the other fifteen tiles are clock-gated off.

Lane 8 is only a position in the row, and the sixteen tiles are copies of one
hardened block, so every tile carries the full set of lateral hold registers:
30 wrap slots of 16 bits for the two sources (1 + 2 + 4 + 8 slots each, 480
flops), 2 crossing-pair slots (32 flops) and 8 results slots of 18 bits (144
flops), 656 flops in all, of which only lane 8 clocks any. Each has a pin on
a hold port, 656 pins in all.

Crossing pair
-------------

``f`` of each source travels one lane to the right in the same way, in slot 1
of a rightward bus (``pair_in``, ``pair_out``). Lane 0 takes ``f`` of lane 15
from the previous cycle through a one-slot wrap (``pair_wrap_in``,
``pair_wrap_out``), registered in lane 8 like the other wraps, with its own
hold port ``pair_hold_out``, which carries ``f`` itself in lane 15.

Results bus
-----------

Each tile sends its arm and fire flags and its q for each source on a
rightward shift bus to the control region. A lane result is 18 bits. For source
s, bit ``9s`` is arm, bit ``9s + 1`` is fire and bits ``9s + 2`` to
``9s + 8`` are q. A tile takes 15 slots from its left neighbour and drives 16 to
the right, with its own result in slot 0. At the right edge of tile 15, slot j
carries lane 15 - j.

Lane 8 registers the slots of lanes 0 to 7 as they pass and drives them on its
hold port ``result_hold_out``, which the top joins to slots 1 to 8 of lane 9's
input, so that no gate stands on a passing slot. The flags of lanes 8 to 15 for the samples of cycle c are at the
right edge of tile 15 during c+20 and those of lanes 0 to 7 during c+21. The q
values follow four cycles later. The control region registers the bus and
delays lanes 8 to 15 by one more cycle, so that it has all sixteen lanes of one
cycle together. No valid bit travels on the bus, because source B is valid in
the same cycles in every lane and the control region knows those cycles from
its own apply timing.

Configuration stream
--------------------

A narrow stream runs leftward from the control region to the tiles, one tile a
cycle. A word has a valid bit (``cfg_valid``), a tile address
(``cfg_addr[4:0]``), 16 data bits (``cfg_data[15:0]``) and an apply token
(``cfg_apply``). The control region drives the inputs of tile 15. Each tile
registers its inputs and drives the registered copy to its left neighbour, so
tile k sees a word 15 - k cycles after tile 15. A word with ``cfg_valid = 1``
writes ``cfg_data`` into the pending copy of the tile at ``cfg_addr``. The
control region sends a word for every write to a staged source register, and
a TILE_CONTROL word for every write to CONTROL, with the sequencing bit as the
B enable.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Tile address
     - Name
     - Content
   * - 0 to 6
     - G, C1, C2, C4, C8, C16, C32
     - source A coefficients, bits 11:0
   * - 7, 8
     - HIGH, LOW
     - source A thresholds, Q8.8
   * - 9
     - MODE
     - source A, bit 0 highpass, bit 1 falling slope
   * - 16 to 25
     - the same
     - source B
   * - 31
     - TILE_CONTROL
     - bit 0 source B enable

The apply token ``cfg_apply`` is one cycle long. If tile 15 sees it during
cycle T, tile k sees it during T + 15 - k and delays it by ``lane_id`` cycles,
so every tile switches at the same cycle boundary. The samples on
``sample_data`` during cycle T + 16 are the first that are processed with the
new setting in every lane. The switch then travels down the pipeline of each
tile with the data, so that every sample meets one setting in every stage.


Configuration and apply
=======================

You write the settings into staged registers, and a write to the APPLY register
makes all staged values take effect together. The switch happens at the next
apply boundary. That is the first cycle ``t_a`` with ``t_a mod 256 == 0`` that
is at least 40 cycles after the cycle in which the APPLY write is executed in
the main clock domain. Cycles are numbered from cycle 0 after reset (see
`Resets`_). The control region sends the apply token to tile 15 during cycle
``t_a - 16``.

Samples ``16 * t_a`` and later are processed with the new setting in every
stage, and earlier samples with the old one. The settings of the control
region (trigger enable, sequencing and holdoff) switch for the same first
sample. The control region records ``16 * t_a`` as the apply stamp. The apply
boundary makes the switch point predictable for software and for the
testbench.

From the APPLY write until the new setting has reached the control region, the
apply is busy. The register port then holds every further write, which keeps
the pending copies in the tiles unchanged until every stage has switched. The
register-level rules are in *Lamego-TRIG interface*, section Apply.

After reset every coefficient, threshold and mode is 0, trigger enable and
sequencing are off, and the holdoff is 16 samples.


Comparators and interpolation
=============================

In every lane each source compares ``f`` with its thresholds as signed 16-bit
numbers. Its MODE register selects the slope.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28

   * - Slope
     - arm
     - fire
   * - rising
     - ``f < low``
     - ``f >= high``
   * - falling
     - ``f > high``
     - ``f <= low``

The crossing lies between samples ``n - 1`` and ``n``. Every lane computes the
fraction q in 1/64 of a sample for each source from 17-bit signed differences,
and only the q of the selected lane is used.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Slope
     - num
     - den
   * - rising
     - ``high - f[n-1]``
     - ``f[n] - f[n-1]``
   * - falling
     - ``f[n-1] - low``
     - ``f[n-1] - f[n]``

The fraction is decided in this order of priority:

1. q = 0 if num <= 0.
2. Otherwise q = 64 if num >= den.
3. Otherwise ``q = floor(64 * num / den)``, which is 0 to 63.

An ordinary crossing gives 0 < num <= den. The first two rules cover the cases
that only a threshold or slope change, or a low threshold above the high one,
can cause. The event time is ``n - 1 + q/64``, so q = 64 is reported as sample
``n`` with fraction 0. For sample ``n`` the thresholds and the slope are those
of the setting of ``n``, and ``f[n-1]`` is the value computed under its own
setting.


Control region
==============

Hysteresis scan
---------------

For each source the control region runs the hysteresis state across the lanes
in sample order:

::

   state[n]   = arm[n] ? 1 : fire[n] ? 0 : state[n-1]
   trigger[n] = fire[n] & state[n-1]

This is a 16-lane prefix, and the state after lane 15 carries into lane 0 of
the next cycle. The firing sample of a trigger is ``n``. After reset the state
of both sources is 0. The state of source B is held at 0 while B is not valid,
so B must meet its arm condition after each enable. The scan runs whether
triggering is enabled or not.

Masks, sequencing and select
----------------------------

With trigger enable off, no trigger makes an event, arms the sequence or starts
a holdoff. With it on, the triggers of one cycle are treated in this order:

1. The holdoff masks triggers of both sources, arming A triggers included.
2. If the sequencer waits for A, the first unmasked A trigger arms it.
3. B triggers are masked to the lanes after the arming lane, or pass in every
   lane if the sequence was armed in an earlier cycle. With the sequencer
   waiting and no arming A trigger, every B trigger is masked.
4. The first remaining trigger is selected and its q is taken. With
   sequencing off the candidates are the A triggers, and with sequencing on
   they are the B triggers.

At most one event is made per cycle. Because the masks act before the select,
a valid trigger is never lost behind an earlier masked one. As the holdoff is
at least 16 samples, any other trigger of the same cycle falls inside the new
holdoff.

With sequencing off, only A triggers make events. Source B is disabled and its
logic is clock-gated. With sequencing on, an A trigger only arms the sequence.
It makes no event and starts no holdoff, and further A triggers change nothing
while the sequence is armed. A B trigger at a sample after the arming A trigger
makes the event, and the sequencer returns to waiting for A. When sequencing is
switched off the sequencer returns to waiting for A.

Switching trigger enable off with sequencing left on pauses the sequencer. No
trigger reaches it, so a sequence that is armed stays armed, and a waiting
sequencer is not armed by A triggers while triggering is off. When triggering
is switched on again, the first B trigger of an armed sequence makes the event
without a new A trigger. To have the sequencer wait for A again, you switch
sequencing off as well, in the same apply or a later one.

Holdoff
-------

The holdoff H is set in samples and is at least 16. Each event starts a
holdoff at its firing sample ``n_e`` that masks the triggers of both sources at
firing samples ``n_e + 1`` to ``n_e + H - 1``. A trigger at ``n_e + H`` is
allowed. The window is fixed when the event is made, with the H in force for
sample ``n_e``, so a later change of H does not move it.

Timestamp and events
--------------------

A 48-bit sample counter starts at 0 in cycle 0 after reset and counts 16 per
cycle, modulo 2^48. An event holds the event time, the fraction, the source
and a running event number. Its bit fields are given in *Lamego-TRIG
interface*, section Event data.

Event FIFO
----------

Events wait in a FIFO of 16 entries in flip-flops, and the event output
register is one of the 16 (the head). The other 15 entries form a ring behind
the head. A new event is written at the ring's write slot, and a read moves
the oldest ring entry into the head, so stored events never shift. The FIFO is
drained over ``event_valid`` and ``event_ready``. Because ``event_ready``
arrives late in the cycle, it reaches only the level, ``event_valid`` and the
head's clock gate, each through a last 2:1 select. Full is judged at the start
of the cycle.
A new event that meets 16 stored entries is dropped and counted, even if an
entry leaves in the same cycle, and ``event_trigger`` still pulses for it.
Software reads the number of stored events in FIFO_LEVEL. Register revision
2, which the RTL carries from release 1.2 on (and the metal-only ECO layout of
release 1.1), adds an empty flag (no event stored) and a full flag (16 events
stored) to it. Both are given in
*Lamego-TRIG interface*, section Register map.

Source B and the valid bits
---------------------------

The enable of source B is part of the setting, taken from
``CONTROL.sequence_enable``, so B switches on and off at an apply boundary in
every lane. Samples from the apply point on are valid for B after an enable
and not valid after a disable. A valid bit travels with each B value through
the pipeline, and an operand whose valid bit is clear reads as zero. B
therefore starts from zero history in the lateral stages, in stage 16 and in
the recursion. The control region ignores the flags of B for samples before its
first valid sample, so B makes no trigger from stale values.


Resets
======

Each clock domain has its own reset pin, ``rst_n`` for ``clk`` and
``reg_rst_n`` for ``reg_clk``. Each is asserted asynchronously and released
through a two-flop synchronizer. Every other flop resets synchronously from the
synchronized reset. The reset state of each domain crosses to the other domain
through a two-flop synchronizer, for assertion as well as release, so no raw
reset of one domain reaches a flop of the other.

Main reset
----------

The main domain is in reset from the moment ``rst_n`` falls until the end of
the flush. The control region drives the tile reset ``rst`` (synchronous,
active high) from its own registers, equal in every tile and timed to reach all
sixteen in the same cycle, so that the lanes stay aligned. ``rst`` is held for
``FLUSH_CYCLES`` = 32 cycles after the main reset synchronizer releases. During
that time the input capture holds zero and ignores ``sample_data``, and the
zeros flush every pipeline register of the tiles.

The first cycle after the flush is cycle 0. Let ``R = 36``. Samples 0 to 15
are the values on ``sample_data`` during the clock cycle that starts at the
36th rising edge of ``clk`` after ``rst_n`` rises (``rst_n`` changes between
edges). The synchronizer releases at the 2nd edge, the 32 flush cycles follow,
and two more cycles come from the registered tile reset. ``rst`` is high during
cycle -1 and low from cycle 0 on, and the capture register takes the samples of
cycle 0 at the edge that ends cycle 0. The event of a firing sample ``n``
therefore has ``event_trigger`` high during the cycle that starts at rising
edge ``R + floor(n/16) + 29`` after ``rst_n`` rises.

The main reset clears the configuration to its defaults (triggering off), the
hysteresis states, the sequencer, the holdoff, the FIFO, the drop counter, the
event number and any apply in progress. The timestamp starts at 0 in cycle 0.
``rst_n`` alone resets no flop of the ``reg_clk`` domain other than those that
the reset-state crossing drives.

Register port reset
-------------------

``reg_rst_n`` alone resets the ``reg_clk`` side of the register port. It leaves
the registers of the main domain and its data path untouched, so triggering
and the event stream go on.

Resets and the register port
----------------------------

No port accepts a transfer while the logic behind it is in reset. The register
port gives no acknowledgement while either domain is in reset, and an access
that is open and not yet acknowledged when a reset asserts is dropped. A
request with no acknowledgement that is still held when both domains are out
of reset is executed once. A request acknowledged before either reset is
neither executed nor acknowledged again, however long ``reg_req`` stays
high. The exact behaviour at the
ports, with the bounded window in which the other domain learns of a reset, is
given in *Lamego-TRIG interface*, section Reset.


Modes, clock gating and scan
============================

Clock gating
------------

Every clock gate is an integrated clock-gating cell behind a wrapper module,
with its test enable on ``scan_en``. Source B is gated at stage level and at
register level on the valid bits that travel with its data, as described in
*Stretching the Limits of Clock-Gating Efficiency in Server-Class Processors*
(HPCA-11, 2005), section 2.1 for the valid bit that gates a register bank,
section 2.4 for gating by stage and section 3.1 for gating by register.

At stage level, each pipeline stage of source B has one gate, enabled by the
valid bit that enters the stage. With sequencing off, B holds no valid value
and its whole pipeline is idle. At register level, a stage whose registers take
operands of different samples gates each group by the valid bit of its own
operand. The remote and local registers of a lateral stage share one transport
gate, enabled by the valid bit of the local value, and so do lane 0's ``f[n-1]``
register and the crossing-pair register beside it. In lanes 0 to d - 1 the
remote operand comes from the wrap and belongs to the previous cycle, so at the
first and last sample of a B run the remote register can take or keep a value
whose valid bit is clear. That value never reaches an output, because every B
operand is forced to zero while its valid bit is clear, which is also why a
gated register may keep a stale value.

The wrap and results-bus registers are used only in lane 8. In the other
fifteen tiles their gates are held off by ``lane_id``.

Registers that only some samples or some accesses need are gated by register
on the condition under which they load, in both sources and in the control
region, again as *Stretching the Limits of Clock-Gating Efficiency in
Server-Class Processors*, section 3.1, describes. The table lists these gates.
For source B each gate of the interpolator also needs the sample's valid bit.
The gates of the tiles, the write and read gates and the staged gates open in
reset as well, so that the registers behind them are flushed or reset. The
held command and the event word have no reset, and their gates stay shut in
reset.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Gate
     - Registers
     - Opens for the edge at which
   * - interpolator, first to third load, in each source
     - remainder, divisor, q = 64 flag and digits of the division step
     - the step takes a sample that fires and whose ``f[n-1]`` lies below the
       threshold on the slope's side (num > 0)
   * - interpolator result, in each source
     - q
     - the result takes a sample that fires
   * - delay line, in each tile
     - the 17 stages of the gain-free input
     - a source selects highpass in the setting in force or in its pending
       copy, and for source B a valid sample is in the capture register or
       in the first 16 stages
   * - command
     - held command (write flag, address, data)
     - a command is accepted
   * - write
     - CONTROL, HOLDOFF and the word of the configuration stream
     - a write is executed
   * - read
     - read data and the TIME_HI latch
     - a read is executed
   * - staged, one for each source
     - the source's staged registers
     - a write to one of them is executed
   * - event word
     - the event word
     - an event leaves the fraction select

The control region reads q only for a sample that fires. A firing sample with
num <= 0 takes q = 0 from its zero flag, so the division steps need not load
for it. The zero and fire flags of each step are clocked on their own, in
source B by the step gates of the valid bits. The result register of a sample
that does not fire keeps its last value, which the results bus carries and the
control region never selects.

The output select reads the gain-free input beside ``y`` in cycle c+18 for the
sample of cycle c, and the line takes that sample from the capture register at
the edge that starts c+2, so it must shift at all 17 edges from c+2 to c+18.
The first samples of a new setting enter the line 16 cycles before the output
select switches to it, so the gate follows the pending copy as well. The
pending copy holds the value written before the APPLY, since the register port
holds writes until every stage has switched. A write is in the pending copy of
every tile no later than 18 cycles after the cycle in which it is executed.

Measured gating
---------------

The gating was measured on the routed row of release 1.3 in both speed
grades, the top with all sixteen tiles as netlists on the extracted wires of
both levels, at TT (0.7 V, 25 C). The workload ran once with sequencing held
off and once with it held on, with the testbench clocked at the grade's
period, and activity was counted over the 3,289 cycles after the first apply
had reached every stage. You reproduce the figures with ``make power`` and
``make GRADE=1500 power`` at commit e2edf77, and ``make power-bars`` judges
them against release 1.2's (in parentheses). The run record *Clock gating of
source B* gives the method and the estimates behind them, and the record
*Power recovery of release 1.3* what each change gave.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 711 ps, off
     - 711 ps, on
     - 667 ps, off
     - 667 ps, on
   * - total power (mW)
     - 102.8 (119.4)
     - 219.9 (239.6)
     - 114.2 (137.8)
     - 242.0 (271.9)
   * - clock network power (mW)
     - 17.9 (17.6)
     - 32.7 (32.2)
     - 19.9 (23.5)
     - 35.8 (38.4)
   * - clock network share of total
     - 17.4%
     - 14.9%
     - 17.5%
     - 14.8%
   * - clock edges removed at the registers below the gates of source B
     - 100% (100%)
     - 35.1% (26.3%)
     - 100% (100%)
     - 35.1% (26.3%)
   * - clock edges removed at all registers on ``clk``
     - 72.8% (64.4%)
     - 44.5% (37.3%)
     - 72.8% (64.4%)
     - 44.5% (37.3%)
   * - power saved by the gates of source B (mW, estimate)
     - 51.0
     - 15.7
     - 55.3
     - 16.7
   * - gating efficiency (estimate)
     - 48.9%
     - 20.7%
     - 48.0%
     - 20.2%

With sequencing off, the gates of source B stop its clock in every cycle and
save about 51 mW at 711 ps, which is a third of what the row would draw with B
clocked and idle. The tile's spare flops sit behind a gate held off (section
ECO readiness), and only the top's 20 spare flops run in every cycle. With sequencing on, B is valid in every cycle and its valid-bit gates
pass every edge. Only the lane 8 registers of source B in the other fifteen
tiles stay gated, and the register clock gates of B's interpolator and of the
delay line remove the rest of the 35.1%. For the workload itself, whose
sequencing toggles, the testbench prints ``FIGURE source_b_edges_gated_pct
69.0`` (``sh tb/run_bench.sh workload`` at commit 77c696c, on the RTL).

The gating efficiency is the one of *Stretching the Limits of Clock-Gating
Efficiency in Server-Class Processors*, section 2.5, taken as one minus the
ratio of the power as gated to the power of the same run with every gate
open. The open power and the savings keep the simulated data activity, so
they are estimates and lower bounds. Glitches are not counted.

Scan
----

The design has full scan with nine chains. Eight chains on ``clk`` enter tile 0
on its left edge (``scan_in[7:0]`` at the top), run through all sixteen tiles
by abutted pins and end in the control region (``scan_out[7:0]``). The ninth
chain is on ``reg_clk``, inside the control region, from ``scan_in[8]`` to
``scan_out[8]``. A chain never mixes the two clock domains. In ``shift`` mode
``scan_en`` is high and ``test_mode`` bypasses the reset synchronizers, whose
flops are the only ones that are not scanned.

In the RTL the scan outputs of the tile and of the top are tied low through the
tie-off wrapper. The flops are replaced by scan flops after the floorplan, and
the chains are stitched by location after a first global placement.


Sizing parameter
================

The size of the design is set by ``SOURCES``, the number of filter sources per
lane. It is a localparam in ``lamego_pkg``, never a port or an instance
override. It is planned at 2 and may be 1.

At ``SOURCES = 1`` source B, the sequencer and their bus bits go away, and the
lateral buses and the results bus shrink to half their width. Throughput and
latency are unchanged. The B registers then read as 0 and ignore writes,
``CONTROL.sequence_enable`` reads 0 and has no effect, and every event is
from source A.


Floorplan and sizes
===================

The figures in this section are estimates from the ASAP7 Liberty and LEF of the
platform. They stand until the first synthesis and placement confirm or
replace them.

::

    +----+----+----+----+----+----+----+----+----+----+----+----+----+----+----+----+--------+
    | T0 | T1 | T2 | T3 | T4 | T5 | T6 | T7 | T8 | T9 |T10 |T11 |T12 |T13 |T14 |T15 |control |->  events
    |    |    |    |    |    |    |    |    |    |    |    |    |    |    |    |    |region  |
    +----+----+----+----+----+----+----+----+----+----+----+----+----+----+----+----+--------+
    | strip: sample buffers, lane straps, clock and reset trunks                           |
    +--------------------------------------------------------------------------------------+
    clk                                                                   register port on top

The die is about 5:1. The sixteen tiles stand in one row from lane 0 on the
left to lane 15 on the right, with plain channels of 2 to 4 um between them
(at most 10 um). The control region is at the right end, under the register
port, beside the event port on the right edge. A strip about 6 um tall under
the tiles holds the sample port buffers, the lane straps and the clock and
reset trunks. Each lane's sample pins are on the bottom edge under its own
tile. Every tile-to-tile net, feedthroughs included, joins pins on the same
track on the facing edges. The top routes no signal in the channels other than
clock, reset and scan, and it ties the unused left inputs of tile 0 and right
inputs of tile 15.

Cell area and tile outline
--------------------------

The average cell area was estimated from the cell sizes in the platform LEF
(row height 0.27 um) for the mix that a multiply-add datapath with feedthroughs
gives.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell group
     - Share of cells
     - Typical area (um2)
     - Examples
   * - scan flops
     - 15%
     - 0.36
     - SDFHx1
   * - full and half adders, majority
     - 25%
     - 0.17
     - FAx1, HAxp5, MAJx2
   * - buffers and 2:1 AND-OR
     - 25%
     - 0.10
     - BUFx4, AO22x1
   * - small gates
     - 35%
     - 0.075
     - NAND2, AOI21, XOR2, INV
   * - weighted average
     -
     - 0.15
     -

At two sources a tile is estimated at 19,000 cells, which is 2,850 um2 of
cells. At 62% utilization the tile needs 4,600 um2. The height of 130 um is set
by the row length and the 5:1 die, so the width comes to 35.4 um and is rounded
up to 36 um. The tile outline is about 36 x 130 um (4,680 um2).

Die
---

The first plan put about 25,000 cells in the top. Synthesis gives 7,698
cells, 2,376 of them registers, because the lateral transport that the plan
counted in the top lives in the tiles: the wrap buses, the crossing pair and
the results bus are tile ports joined edge to edge, with their hold registers
inside the tiles. The top keeps the register file, the hysteresis scan and
select, the sequencer, the timestamp, the event FIFO, the resets and the scan
ports. At the floorplan these are 1,318 um2 of cells, and at 50% utilization
the control region is 20.7 x 136.6 um. With the tile of 42.8 x 130.1 um, a tile
pitch of 44.9 um, a left region of 4.1 um and a strip of 6.5 um, the die is
747.1 x 140.9 um (105,302 um2), which is 5.3:1.

Signals across a tile boundary
------------------------------

The counts follow from the tile ports and the package widths.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Bus
     - Width
     - Left edge
     - Right edge
   * - rightward chains, d = 1, 2, 4, 8
     - 2 x (1 + 2 + 4 + 8) x 16
     - 480
     - 480
   * - wrap buses, d = 1, 2, 4, 8
     - 2 x (1 + 2 + 4 + 8) x 16
     - 480
     - 480
   * - crossing pair and its wrap
     - 2 x 16 each
     - 64
     - 64
   * - results bus
     - 15 x 18 in, 16 x 18 out
     - 270
     - 288
   * - configuration stream
     - 1 + 5 + 16 + 1
     - 23
     - 23
   * - scan chains
     - 8
     - 8
     - 8
   * - hold ports of the wrap buses and the crossing pair
     - 2 x (1 + 2 + 4 + 8 + 1) x 16
     - 512
     -
   * - hold port of the results bus
     - 8 x 18
     -
     - 144
   * - total
     -
     - 1,837
     - 1,487

Of the 288 result outputs, 270 join the next tile, so 1,325 nets cross each
boundary. A hold port replaces the pass-through slots it stands beside at the
boundaries of lane 8 and of the source lanes, so no boundary has more nets.
The bottom edge has 16 pins (``clk``, ``rst``, ``lane_id``,
``sample``, ``scan_en``, ``test_mode``). At ``SOURCES = 1`` the count drops to
678 nets.

Pin tracks
----------

Side-edge pins go on the horizontal layers M4 (pitch 0.048 um) and M6 (pitch
0.064 um). Along a 130 um edge this gives 2,708 tracks on M4 and 2,031 on M6,
4,739 in all, so the 1,837 pins of the left edge take 39% of them. If you keep
every second track free for pin access, the tile's own routing and the M6
supply straps, 2,369 pin sites remain and the pins fill 78% of them. Each
hold pin takes the track after the pass-through pair whose neighbour input it
feeds, on the same layer, so the top joins the two by a jog of one track. The nets
that run through a tile (chain slots passed on, wrap slots, results, the pair
wrap and the configuration stream) take about 1,160 horizontal tracks, about a
quarter of those on M4 and M6.

Lateral timing budget
---------------------

The longest lateral leg crosses eight boundaries in one cycle, for example
wrap slot 0 from the lane 8 register to lane 0. Its budget at SS (0.63 V,
100 C) is set out below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period
     - 711
   * - setup uncertainty
     - -21
   * - skew between tile clock pins
     - -5
   * - 5% OCV on the top's unshared branches to tiles eight apart (2 x 110 ps)
     - -12
   * - left for the launch, seven feedthroughs and the capture
     - 673

Each tile's own timing counts its port budgets from the mean clock arrival at
its registers, so the offsets of its boundary registers from that mean and the
OCV of its own tree are paid inside the tile. Between tiles only the top's
share is left: the spread of the tile clock pins and the OCV of the top's
branches below the point where two tiles eight apart part. Every long leg
crosses the middle of the row, where the top's tree splits, so this OCV is
taken between tiles eight apart and not only between neighbours.

The 673 ps are split into the port budgets of the tile, which apply to every
copy:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Share
     - ps
     - Count
   * - launching tile: clock of lane 8's hold registers or a source lane's
       results, behind one or two clock gates about 22 ps after the mean
       arrival, clock to output (67 ps), the source select of a hold port's
       last slot and the output port buffer to the pin
     - 158
     - 1
   * - feedthrough tile: input port buffer, about 43 um of wire and output
       port buffer (51 ps measured on the routed tile)
     - 55
     - 7
   * - capturing tile: input port buffer, valid gate or remote operand
       select, and the setup of the capturing scan flop (16 ps)
     - 130
     - 1
   * - sum
     - 673
     -

The sum along the longest leg is therefore 158 + 7 x 55 + 130 + 17 = 690 ps,
the period less the setup uncertainty. At 667 ps, in the 1.5 GHz grade, the
leg has 629 ps. A feedthrough keeps its measured 51 ps, and launch and
capture give up 8 ps each, so 150 + 7 x 51 + 122 + 17 = 646 ps. A leg of d boundaries gives the
(8 - d) feedthroughs that it does not cross to its launch and capture in equal
parts, 27.5 ps each (25.5 ps at 667 ps). A port's input delay and the bound of a feedthrough both
count from the late clock arrival at the register that the port budgets refer
to. The partition model of the tile drives each input with the neighbour's
output port buffer (BUFx4f, SLVT) and loads each output with 2 fF, the next
tile's input port buffer (1.0 fF) behind 2.2 um of channel and its pin wire.
From release 1.3 the 1.40625 GHz grade starts its port buffers on LVT and
sizes them to need (section Power recovery), so the buffer that drives a
neighbour's input can be weaker than the model's. Every output keeps the
model's 50 ps transition limit, and the flat timing of the routed row, which
reads the real buffers, judges the legs. The flat timing of the routed row
shows every leg with room in hand (see the README's table of targets for the
figure and its run).

Hold across one boundary at FF takes the top's share at the fast corner:
5 ps between tile clock pins and 5% OCV on the unshared branches
(2 x 70 ps), 12 ps in all. A launching scan flop gives its output no earlier
than 28 ps after its clock (SDFH at FF, early derate), so a tile's inputs
change no earlier than 16 ps after its mean clock arrival. Only flat timing
across the hierarchy shows setup and hold of whole legs.

Clock tree
----------

``clk`` enters at the lower-left corner. A trunk in the strip under the tiles
runs to the middle of the row, and a balanced tree fans out from there to the
clock pin of each tile (bottom edge, centre) and to the control region. The
insertion delay is at most 650 ps and the skew at most 120 ps to every flop,
tiles included. The sixteen tile clock pins are balanced to within 5 ps of
each other.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Insertion segment
     - Length
     - Estimate (ps)
   * - port buffer and trunk to the middle of the row
     - about 330 um
     - 160
   * - balanced tree from the middle to the tile clock pins
     - up to 310 um
     - 160
   * - inside a tile, clock gate and four buffer levels
     - 130 um
     - 200
   * - total, against a limit of 650
     -
     - 520

The segment estimates take about 40 ps per stage for a BUFx12f driving about
80 um of M5 at SS.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Skew item
     - ps
   * - tile clock pins
     - 5
   * - spread inside a tile, the same in every copy
     - 40
   * - control region registers against the mean of the tiles
     - 30
   * - reserve
     - 45
   * - total, against a limit of 120
     - 120

Port budgets count from the mean clock arrival at the registers, so the
insertion delay is not part of them. The registers on port paths (the sample
capture in the tiles, and the event and register-port registers in the control
region) must be clocked within 30 ps of that mean at every corner. The sample
path then has 711 - 300 - 27 - 21 - 30 = 333 ps from the bottom pin to the
capture register, and the event path 711 - 350 - 70 - 21 - 30 = 240 ps from
the event registers to the right-edge pins (196 ps at 667 ps).

The trunk and the tile tree route on M6 and M7 at three times the spacing,
which keeps the tile clock pins within the 5 ps of the lateral budget under
sign-off's extraction. The control region is balanced against the mean
arrival of the tiles' registers, which the tile's own timing measures, and
the last delay buffer between them is sized to the least gap. The registers
that ``event_ready`` reaches are clocked up to 20 ps before the top's mean
arrival, because the port's minimum input delay is 0 from that mean and
hold padding at FF costs about three times its delay at SS. The head
slot's clock gate is delayed ahead of its clock pin, so that its enable
from ``event_ready`` sees the same later edge as its registers.

Layers and power
----------------

Tiles route on M1 to M6 with their supply pins on M6. The top routes up to M7
and drops M7 straps over the tiles onto those pins. The static IR drop budget
is 1.5% at each level, 3% per rail in total, because the drops of the two
levels add. Hold buffers must stay under 7% of the cell area.


Power recovery
==============

The clock tree stage puts the cells of paths short of setup on SLVT (those
under 10 ps of slack at 1.40625 GHz and under 16 ps at 1.5 GHz), and the
floorplan of release 1.2 gave every tile port an SLVT buffer (the 1.5 GHz
grade still does). After routing many of these
cells have setup to spare, while an SLVT register draws about a third more
power than an LVT one (1.83 against 1.34 uW on average for SDFHx1 at TT
under the workload, in the tile's sign-off of release 1.2). Leakage is about 1% of the tile's power, so the saving is in
internal power.

The power recovery stage runs on the routed database of each level, between
routing and the hold ECO (``make lane_tile-recover``, ``make
lamego_trig-recover``). It times both modes at SS and FF on the extracted
wires, as the hold ECO does, and swaps SLVT cells to their LVT twins, which
have the same footprint and pins, so that no wire changes. A swap stays only
where every path through the cell's pins keeps 17 ps of setup, the cells
that drive it keep their setup or 17 ps, and hold through the cell and its
drivers stays above the ECO's margin of 2 ps, or where it was if that was
lower. Registers are tried first where the level lets them change (the
top's; the tile's keep their Vt, see below), because each saves several times
the power of a gate and they compete with the gates of their paths for the
same setup, then port buffers, then the rest, each with the most setup first. The paths
to the register file's read data keep their reserve of 120 ps (section ECO
readiness). A swap that brings a net over a slew, capacitance or fanout limit
is taken back.

Each swap is checked on its own, so the stage then takes back, a few rounds
at most, the swaps on the worst paths through any changed cell that later
swaps on other branches of its paths left under its kept setup, and the
swaps in the fan-in of paths that end under the block's floors, with the
other registers on the clock nets of their registers. The tile's registers
keep their Vt. A register's clock pin loads its leaf of the tree, and with
99 registers swapped the tile's mean clock arrival, from which the port
budgets count, moved so far that a second reading of the constraints put 28
changed cells up to 13.6 ps under their 17 ps.

The 17 ps are the 16 ps that the clock tree stage leaves at 1.5 GHz, plus the
flow's lead over sign-off at both corners. Timed afresh on the ECO databases
of release 1.2 and compared with its release sign-off endpoint by endpoint,
the flow reads at most 0.2 ps more setup at SS and 0.3 ps more hold at FF on
every endpoint within 60 ps of its limit, at both levels and in both grades,
so 16 + 0.2 + 0.3 ps are rounded up to 17 ps.

Some cells never change:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cells
     - Reason
   * - clock tree buffers and clock gates
     - the tree stays as built and routed
   * - spare and tie cells, and every dont_touch cell
     - ECO readiness, the test pins' buffer trees and the top's hand-built
       tree
   * - 1.5 GHz tile: every cell on a path to or from a port, with the
       registers at its ends and the SLVT port buffers
     - the tile meets its port budgets by 1.1 ps at sign-off, and the
       neighbour's input budget assumes the port buffer's drive
   * - tile registers, in both grades
     - their clock pins move the mean arrival that the port budgets count
       from
   * - 1.5 GHz top: every cell on a path to or from a port
     - the port budgets count from the registers' mean arrival, which the
       swapped registers' clock pins move, and ``event_ready`` meets setup
       into the FIFO level by about 20 ps

The stage can also downsize logic cells to a smaller cell of the same
function and Vt (``recover_downsize`` in the level's settings). Among the
cells that repair may use, the kit has no smaller cell of the same footprint,
so the nets of each downsized cell must be routed again. On the tile of
release 1.2 this saved 0.004 mW at sign-off for 1,813 cells, and routing
their 3,974 nets again moved two clock nets, so downsizing is off at both
levels.

A second session reads the saved stage, so that each mode's port budgets
count from the same reference register as before the stage, and fails the
stage when a changed cell keeps less setup than it was asked to, when the
worst setup of a mode at SS or FF falls under its value before the stage or
17 ps, whichever is lower, when its worst hold falls more than 0.05 ps under
its value before or 2 ps, whichever is lower, or when a slew, capacitance or
fanout limit
fails where it did not. ``make lane_tile-recover-bad`` shows the check
failing when it is asked to keep 500 ps, and on a tile whose worst path was
swapped to LVT after the stage. The stage's summary (``reports/summary.txt``
of the stage) gives the swaps by kind, the SLVT share before and after, and
the worst setup and hold before and after at both corners of both modes.

The hold ECO follows and meets its margins again on the changed layout. It
stays the last stage of each level, so sign-off, the hand-off views and the
top's tile views read the same database as before.


ECO readiness
=============

Both levels carry spare cells in their base layers, so that a fix after
tape-out can be made in metal and vias alone. Every spare set has one cell of
each kind below and one tie cell. All are LVT, the design's main flavour.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cell
     - Use
   * - INVx2, BUFx2
     - Inversion, a repeater on a new long wire, and delay for a hold fix
   * - NAND2x1, NOR2x1
     - Any two-input function, with an inverter
   * - AND3x1
     - Address and count decoding, which register map changes need most
   * - AOI22x1, OAI22x1
     - An AND-OR or OR-AND in one stage. An AOI22 with one pair left on the
       tie cell is a NAND2.
   * - XOR2x1
     - Comparison and parity, and a bit flipped under a condition where its
       old value is known
   * - AO22x1
     - A 2:1 multiplexer with both selects (the kit has no MUX2 cell), and
       with one pair left tied, an AND2
   * - SDFHx1
     - A register, as the design's own. The kit has no scan flop with a
       reset, so a synchronous reset is a spare NOR2 or AND3 in front of D,
       as the design's registers have it.
   * - TIELOx1
     - Holds every input of the set low

A set is 5.18 um long in one row, 1.40 um2. The tile has 36 sets on a grid of
three columns and twelve rows (14.1 x 10.8 um), 50.4 um2 or 1.41% of its routed
cell area. The top has 20 sets, 28.0 um2 or 1.78% of its own: twelve on a
grid of two columns and six rows over the control region, where almost all of
its registers stand, and eight in the strip, one under the middle of every second
tile, for the registers along the row. Every register has a spare of every kind within
15 um in the tile and within 50 um at the top, counted from cell centre to
cell centre along the axes. The measured worst cases are 13.6 um and 47.3 um
(``make spares-lane_tile spares-lamego_trig``, record 16). The tile keeps its
62% utilization target at placement, where its cells fill 60.8% of the core
without the spares and 61.7% with them. Routed, with the clock tree and the
hold buffers, they fill 64.1% and 65.0% of its rows. The outlines are those of
release 1.0.

The sets are placed at the floorplan, ahead of global placement, each fixed in
the free row slot nearest its grid point, away from taps, end caps and port
buffers. Every input is on the set's tie cell and every output is open, except
the flop's clock pin. At the top that pin joins the main clock net before
the clock tree is built, so the tree builder clocks the spare flop as any
register, on the control region's bands or on the row branch. In the tile
the 36 spare flops sit behind one clock gate of their own
(``idle_clock_gate``), whose enable is held low by its own tie cell, so the
tree reaches them but that branch never switches. Clocked from the live
tree, they and the tree built for them cost about 0.2 mW a tile (record 20).
An ECO that uses a tile's spare flop gives it a clock, either by raising the
gate's enable from a spare cell, which wakes all 36 for about 0.1 mW, or by
moving that one flop's clock pin to a nearby live clock wire, which changes
a sink of the frozen clock tree and needs its reason in the ECO's
configuration. The flop's D, SE and SI stay on the tie cell and it is on no scan
chain, since the stitcher skips spare cells. Synthesis runs before the spares
exist. Every spare cell but the flop, and every tie net, is dont_touch, so
that repair, the clock tree, the stitcher and the hold ECO neither use nor
remove them. The flop stays free, because a
dont_touch flop stops the tree builder, and it has no timing path to repair.
Each saved stage of the flow checks that every spare stands where it was
placed, with its master, its tie connections and its clock, and in the tile
that the spare flops are clocked through the idle gate and that its enable
stays on its own tie cell.

Register map changes land in front of the D pins of the register file's read
data. A patch there adds a gate after the read multiplexer and new loads on
the address registers, which together cost about 100 ps at SS on paths that
had 20 to 35 ps of slack. The top therefore keeps 120 ps of setup at those 32
D pins, by swapping the paths to them that are short of it to SLVT, once after
the clock tree and once on the routed wires.

Metal-only ECO
--------------

A metal-only ECO runs on the signed-off base database and changes
connections only. Register revision 2 of release 1.1 is the example.

1. The RTL and testbench change is a patch in ``eco/`` (``eco/rev2/function.patch``),
   which make applies to a copy of the frozen sources (``make rev2-src``).
   Its bench runs (``make rev2-bench``) and function sign-off
   (``make rev2-function``) run on that copy.
2. The gate-level patch is written by hand in spare kinds
   (``eco/rev2/patch.tcl``), from the QN pins of named registers and the nets
   now on their D pins. Where a bit changes only in a case in which its old
   value is known, the new D pin is the old one exclusive-or the case.
3. The ECO stage (``eco/rev2/layout.tcl``, ``make rev2``) takes the free spare
   nearest to each gate's inputs, or to the register that it drives, and
   rewires it. It reroutes the changed nets alone, checks that every cell
   keeps its master, place and orientation, extracts, and times both modes at
   SS and FF, the patch's own paths included.
4. Make then proves the change: the netlist against the patched RTL
   (``make equiv-rev2``), every component against the base
   (``make eco-instances``), and the GDS layer by layer, where nothing up to
   M1 may change (``make eco-gds-layers``). Each proof has a bad input that it
   fails on. The ECO's own sign-off configuration (``signoff/lamego_trig_rev2.toml``)
   holds the cells, the clock tree, the ports and M1 frozen. Release 1.2
   carries register revision 2 in its RTL, so these steps are kept as the
   procedure of the next ECO and no longer run on main (``eco/README.rst``).

A tile ECO is made once and reaches all sixteen copies, since the tile is one
macro. The tile's stage rewires its own spares in the same way, and the tile
is signed off again. Its abstract stays as long as no pin changes, but its
timing views, netlist and GDS are written again, and the top is timed again
with them and streamed again with the new tile GDS. The top's own layers do not
change, and the top's GDS comparison then shows the tile's cell changed above
M1 alone. The tile has thin setup margins on its ports (the partition budgets
of section Lateral timing budget), so a tile patch on a port path must be
checked against those budgets.

Verification plan
=================

The self-checking top-level testbench compares every event with the reference
model, bit for bit, and checks the latency at ``event_trigger`` on every
event. The tiles are tested where they stand, inside the top. Each run is
selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - workload
     - Sustained random traffic with both sources, sequencing toggled every few
       hundred cycles. Prints ``FIGURE samples_per_cycle`` (16) and
       ``FIGURE latency_cycles`` (29), and gives the activity for power.
   * - reset_main
     - ``rst_n`` alone in mid-traffic with register accesses open, against the
       model restarted at release, and an access in the first cycle after the
       reset ends.
   * - reset_reg
     - ``reg_rst_n`` alone in mid-traffic with accesses open. Events go on
       unchanged, and an access in the first cycle after the reset ends is
       executed once.
   * - backpressure
     - Random ``event_ready``. Event order, drops and the drop count, and the
       latency at ``event_trigger`` on every event, dropped ones included. In
       register revision 2, FIFO_LEVEL and its flags with 0, 1, 15 and 16
       events stored, and at 16 after a dropped event.
   * - sequence
     - Sequencing switched on and off, and source B enabled after the input
       has moved far from its level at the last disable. No B trigger comes
       before the first real B crossing.
   * - midstream
     - Thresholds and coefficients applied in mid-stream. The first changed
       sample of every lane matches the model and the apply stamp. Not among
       the sign-off runs, since the sign-off bench takes twelve.
   * - fraction
     - Directed fraction cases: exact landing on high and on low, a threshold
       written below an armed level, low > high with a DC input, the slope
       flipped while armed, num = den < 0. The fraction is always 0 to 63.
   * - select
     - Several crossings per cycle, masks before the select, holdoff from 16
       to 40, and A at lane 3 with B at lanes 1 and 10 (the event is the B
       trigger at lane 10).
   * - saturation
     - Full-scale inputs and coefficients that drive every sum into
       saturation.
   * - regcdc
     - ``rst_n`` asserted at many offsets after ``reg_req`` rises, for reads
       and writes. One acknowledgement per request, none in reset, data as
       the model says.
   * - restart
     - Source B disabled with a full recursion loop and enabled again, with
       no B event before its first real crossing. Then trigger enable switched
       off while the sequence is armed and on again. No event is made while it
       is off, and the armed sequence makes the event at the next B trigger.
   * - timestamp
     - The cycle counters loaded 1024 cycles before they wrap, as a scan load
       after the flush would leave them. Event timestamps, TIME_HI and the
       apply stamps on both sides of the wrap. This run deposits the counters
       in the RTL, which the sign-off bench may not do, so it has a testbench
       of its own and is not among the sign-off runs.
   * - reset_linger
     - A host that keeps ``reg_req`` high long after ``reg_ack`` rose, over a
       main reset and over two register port resets, then raises its next
       access as soon as ``reg_ack`` is low. One acknowledgement per
       request, and the read that follows gives the reset value after
       ``rst_n`` and the written value after ``reg_rst_n``.

The project's own scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Pass condition
   * - scan shift
     - A pattern shifts through each of the nine chains in ``shift`` mode and
       comes out intact, and no flop is left off a chain except the reset
       synchronizers.
   * - four-state reset
     - In a short four-state simulation no control output is unknown after
       the flush.
   * - flat timing
     - Setup and hold across the hierarchy at SS and FF with 5% OCV and
       propagated clocks, covering wrap slot 0 of stages 1 and 8, the
       crossing-pair wrap and the results path from lane 0 through lane 8.
   * - insertion and skew
     - Insertion at most 650 ps and skew at most 120 ps to every flop, tile
       clock pins within 5 ps.
   * - tile utilization
     - 62% in the tile.
   * - channels
     - Channels between tiles at most 10 um.
   * - SLVT share
     - At most 35% of instances.
   * - hold buffers
     - Under 7% of cell area.
   * - pin edges and layers
     - Every pin on its planned edge and layer, tile-to-tile nets on the same
       track on facing edges.

RTL freeze
----------

The RTL was frozen at commit 014ab38. After the freeze, an RTL change needs
a reason from a report, a review finding or a failing test, and its commit
states that reason. One change followed: commit 295327c takes the lane 8
choice off the pass-through slots of the lateral buses into hold ports, for
the tile's sign-off report, which failed electrical port_buffers on 772
feedthrough pins without a buffer (section Wrap buses). Behaviour and latency
are unchanged, and 295327c is the last commit that changes ``rtl/``.

On that RTL the testbench runs cover 100% of its lines and 217 of its 218
branches, and catch the mutants that sign-off asks for: 28 of 30 over all
modules and 17 of 20 in control logic at the top, 28 of 30 and 15 of 20 at
the tile, in the sign-off command's coverage and mutant checks at commit
c9e39b8. The runs of ``tb/run_bench.sh`` add the clock gating checks and the
timestamp run, which catch ten of the surviving gate-enable mutants and the
TIME_HI latch outside the sign-off command (see the testbench's README).
