=====================
Lamego-TRIG interface
=====================

Lamego-TRIG takes 16 samples every cycle of ``clk`` on its bottom edge and
delivers trigger events on its right edge. Software reaches its registers
through a request/acknowledge port on the top edge, clocked by ``reg_clk``,
which is asynchronous to ``clk``. This document gives what you see at those
ports. The filter, the trigger rules and the latency behind them are given in
the *Lamego-TRIG specification*. Widths are given for ``SOURCES = 2``.


Ports
=====

Input and output delays are outside the block and count from the mean clock
arrival at the registers. Every input is driven by a BUFx2 cell and every
output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 19 6 6 19 14 36

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Timing
   * - ``clk``
     - in
     - 1
     - bottom, left corner
     -
     - 711 ps period in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - bottom, left
     - none
     - asserted asynchronously, release synchronized to ``clk``
   * - ``sample_data``
     - in
     - 128
     - bottom, lane k under tile k
     - ``clk``
     - input delay 300 ps
   * - ``event_valid``
     - out
     - 1
     - right
     - ``clk``
     - output delay 350 ps
   * - ``event_data``
     - out
     - 64
     - right
     - ``clk``
     - output delay 350 ps
   * - ``event_trigger``
     - out
     - 1
     - right
     - ``clk``
     - output delay 350 ps
   * - ``event_ready``
     - in
     - 1
     - right
     - ``clk``
     - input delay 350 ps
   * - ``reg_clk``
     - in
     - 1
     - top, above the control region
     -
     - 5.0 ns period (200 MHz) in ``func``, 10 ns in ``shift``
   * - ``reg_rst_n``
     - in
     - 1
     - top
     - none
     - asserted asynchronously, release synchronized to ``reg_clk``
   * - ``reg_req``
     - in
     - 1
     - top
     - ``reg_clk``
     - input delay 2.0 ns
   * - ``reg_write``
     - in
     - 1
     - top
     - ``reg_clk``
     - input delay 2.0 ns
   * - ``reg_addr``
     - in
     - 16
     - top
     - ``reg_clk``
     - input delay 2.0 ns
   * - ``reg_wdata``
     - in
     - 32
     - top
     - ``reg_clk``
     - input delay 2.0 ns
   * - ``reg_ack``
     - out
     - 1
     - top
     - ``reg_clk``
     - output delay 2.0 ns
   * - ``reg_rdata``
     - out
     - 32
     - top
     - ``reg_clk``
     - output delay 2.0 ns
   * - ``scan_en``
     - in
     - 1
     - bottom, left
     - both
     - low in ``func``, input delay 2.0 ns in ``shift``
   * - ``test_mode``
     - in
     - 1
     - bottom, left
     - none
     - low in ``func``, high in ``shift``
   * - ``scan_in[7:0]``
     - in
     - 8
     - bottom, left
     - ``clk``
     - input delay 2.0 ns
   * - ``scan_in[8]``
     - in
     - 1
     - top
     - ``reg_clk``
     - input delay 2.0 ns
   * - ``scan_out[7:0]``
     - out
     - 8
     - top, above the control region
     - ``clk``
     - output delay 2.0 ns
   * - ``scan_out[8]``
     - out
     - 1
     - top, above the control region
     - ``reg_clk``
     - output delay 2.0 ns

In ``shift`` both clock ports carry the 100 MHz tester clock, and every port
is timed with 2.0 ns of input or output delay.


Samples
=======

``sample_data`` carries lane k on bits ``8k+7:8k`` as an 8-bit two's
complement number. A new set of 16 samples must be present in every cycle,
because the port has no valid or ready signal. In cycle t, lane k holds sample
``16t + k``. Cycle 0 is the first cycle after the reset flush, at the rising
edge of ``clk`` given in the *Lamego-TRIG specification*, section Resets.
Before it, ``sample_data`` is ignored.


Event stream
============

An event leaves the block when ``event_valid`` and ``event_ready`` are both
high at a rising edge of ``clk``. While ``event_valid`` is high and
``event_ready`` is low, ``event_valid`` stays high and ``event_data`` holds.
``event_valid``, ``event_data`` and ``event_trigger`` come straight from
registers, so ``event_ready`` reaches none of them in the same cycle. Events
leave in the order in which they were made. ``event_data`` has no meaning while
``event_valid`` is low.

``event_trigger`` is high for one cycle for every event that the block makes,
whether it is stored or dropped. That cycle comes exactly ``LATENCY`` = 29
cycles after the cycle in which the firing sample was on ``sample_data``, and
the event is written to the FIFO at the rising edge that starts it. If no
other entry is left in the FIFO after that edge, ``event_valid`` is high with
the new event in the same cycle as ``event_trigger``. Backpressure delays only
``event_valid``.

The FIFO holds 16 events, counting the one on ``event_data``. An event is
dropped when 16 entries are stored before the edge at which it would be
written, even if an entry leaves at that same edge. A dropped event still
makes ``event_trigger`` high, advances the event number and increments
DROP_COUNT.

Event data
----------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Content
   * - 47:0
     - timestamp
     - sample index of the event time, ``n - 1`` when q < 64 and ``n`` when
       q = 64, for firing sample ``n``
   * - 53:48
     - fraction
     - q when q < 64, 0 when q = 64
   * - 54
     - source
     - 0 for source A, 1 for source B
   * - 55
     - before
     - 1 when q < 64, that is when the timestamp is the sample before the
       firing sample
   * - 63:56
     - event number
     - events made since reset, modulo 256, dropped ones included, starting
       at 0

The event time is ``timestamp + fraction / 64`` samples. The firing sample is
``timestamp + before``, and its cycle is ``floor((timestamp + before) / 16)``,
which is 29 cycles before the cycle in which ``event_trigger`` was high. A gap
in the event numbers shows how many events were dropped, modulo 256.
DROP_COUNT gives the full count.


Register port
=============

The port carries one access at a time as a four-phase handshake, sampled and
driven at rising edges of ``reg_clk``.

1. You drive ``reg_write`` (1 for a write), ``reg_addr`` and, for a write,
   ``reg_wdata``, and raise ``reg_req``. You hold all of them stable until
   ``reg_ack`` rises.
2. The block executes the access in the main clock domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` holds the data while ``reg_ack`` is
   high.
3. You drop ``reg_req`` after ``reg_ack`` rises.
4. The block drops ``reg_ack`` after ``reg_req`` falls. You may raise
   ``reg_req`` again once ``reg_ack`` is low.

Request and acknowledge each cross between the clocks through a two-flop
synchronizer, and address, data and read data are held registers. For an
access that no apply holds and no reset meets, ``reg_ack`` rises at most 6
rising edges of ``reg_clk`` after the edge that samples ``reg_req`` high,
also for a request raised as soon as ``reg_ack`` is low, and falls at the
edge that samples ``reg_req`` low. This holds with ``clk`` at its grade's
frequency and ``reg_clk`` at 200 MHz or slower. ``reg_rdata`` has no meaning while
``reg_ack`` is low, or after a write. Every request is acknowledged at most
once. A write can also be held by an apply (see `Apply`_).


Register map
============

Addresses are 16-bit word addresses and data is 32 bits. The values in the
reset column are set by the main reset.

.. list-table::
   :header-rows: 1
   :widths: 15 17 12 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x4C540002
     - block identifier, with the register revision in bits 15:0
   * - 0x0001
     - CONTROL
     - RW, staged
     - 0
     - bit 0 trigger_enable, bit 1 sequence_enable
   * - 0x0002
     - HOLDOFF
     - RW, staged
     - 16
     - bits 15:0 holdoff H in samples, at least 16
   * - 0x0003
     - APPLY
     - W, R
     - 0
     - a write of any value starts an apply, a read gives busy in bit 0
   * - 0x0004
     - APPLY_STAMP_LO
     - RO
     - 0
     - bits 31:0 of the stamp of the last completed apply
   * - 0x0005
     - APPLY_STAMP_HI
     - RO
     - 0
     - bits 47:32 of that stamp, in bits 15:0
   * - 0x0006
     - TIME_LO
     - RO
     -
     - bits 31:0 of the timestamp counter, and the read latches bits 47:32
       for TIME_HI
   * - 0x0007
     - TIME_HI
     - RO
     - 0
     - bits 47:32 latched by the last read of TIME_LO, in bits 15:0
   * - 0x0008
     - DROP_COUNT
     - RW
     - 0
     - dropped events, 32 bits, saturating, and a write of any value clears
       it
   * - 0x0009
     - FIFO_LEVEL
     - RO
     - 0x100
     - events stored, 0 to 16, in bits 4:0, bit 8 empty (no event stored),
       bit 9 full (16 events stored)
   * - 0x0010 to 0x0016
     - A_G, A_C1, A_C2, A_C4, A_C8, A_C16, A_C32
     - RW, staged
     - 0
     - source A gain and coefficients, bits 11:0 (Q0.12)
   * - 0x0017
     - A_HIGH
     - RW, staged
     - 0
     - source A high threshold, bits 15:0 (Q8.8, two's complement)
   * - 0x0018
     - A_LOW
     - RW, staged
     - 0
     - source A low threshold, bits 15:0 (Q8.8, two's complement)
   * - 0x0019
     - A_MODE
     - RW, staged
     - 0
     - bit 0 highpass, bit 1 falling slope
   * - 0x0020 to 0x0029
     - B_G to B_MODE
     - RW, staged
     - 0
     - the same for source B

Reads of unused addresses give 0, and writes to them or to read-only registers
are ignored. Both are acknowledged. Bits outside a register's field are
ignored on write and read as 0, so the thresholds read back without sign
extension. A write to HOLDOFF below 16 stores 16. A read of a staged register
returns the staged value, which is not yet in force until it is applied.

CONTROL bit 0 enables triggering. Bit 1 turns on sequence triggering and, with
it, source B. With sequencing off, every event is an A trigger. With it on, an
A trigger arms the sequence and the next B trigger makes the event. Clearing
bit 0 alone pauses the sequencer and keeps its state (see `Cases that meet on
one resource`_).

Register revisions
------------------

The map above is register revision 2. Revision 1 differs in two places only.
Its ID reads 0x4C540001, and bits 9:8 of FIFO_LEVEL read 0 at every level.
Release 1.1 comes as two layouts with the same ports. The base layout, which
is the function of release 1.0 with spare cells added, has revision 1. The
metal-only ECO layout has revision 2. From release 1.2 the RTL carries
revision 2, and every layout of both speed grades has it. Read ID before you use the FIFO flags,
because on a revision 1 part an empty FIFO does not set bit 8. Software that
reads only bits 4:0 of FIFO_LEVEL works on both.


Apply
=====

A write to a staged register changes only its staged value, and a later write
to the same register replaces it. A write to APPLY makes every staged value
take effect together at the next apply boundary, for every sample from
``16 * t_a`` on, as given in the *Lamego-TRIG specification*, section
Configuration and apply.

APPLY reads busy = 1 from the cycle in which the APPLY write is executed until
the first sample of the new setting has reached the control region, which is
at most 30 cycles after the apply boundary. When busy clears, APPLY_STAMP_LO
and APPLY_STAMP_HI take the value ``16 * t_a`` together.

While busy is 1 the port holds every write, APPLY included, with no
acknowledgement, and executes it once busy clears. Reads are served as usual.
A held write waits at most 40 + 255 + 30 = 325 cycles of ``clk`` after the
APPLY write.


Reset
=====

Main reset
----------

The main domain is in reset from the moment ``rst_n`` falls until cycle 0
begins, at the end of the flush. From the first rising edge of ``clk`` after
``rst_n`` falls, ``event_valid`` and ``event_trigger`` are low. They stay low
until the first event after the reset. ``sample_data`` is ignored until cycle
0. Every register of the map returns to its reset value, the FIFO empties and
any apply in progress is cancelled. ``clk`` must keep running during the
reset. Hold ``rst_n`` low over at least two rising edges of ``reg_clk``.

Register port reset
-------------------

From the first rising edge of ``reg_clk`` after ``reg_rst_n`` falls,
``reg_ack`` is low. ``reg_rst_n`` may rise again before the next rising edge
of ``reg_clk``. ``reg_rst_n`` alone changes nothing in the main domain. The
registers keep their values, and events go on.

Accesses and resets
-------------------

The register port gives no acknowledgement while either domain is in reset,
but in the first 3 rising edges of ``reg_clk`` after ``rst_n`` falls, for an
access executed before the reset.

- An access that is open and not yet acknowledged when either reset asserts
  is dropped. It gets no acknowledgement.
- A request acknowledged before either reset is complete. It is neither
  executed nor acknowledged again, however long ``reg_req`` stays high.
- The register side learns of a main reset within 3 rising edges of
  ``reg_clk`` after ``rst_n`` falls. An acknowledgement that rises before then
  belongs to an access that was executed before the reset. It can fall again
  before ``reg_req`` falls, and the access is not executed again. A write so
  acknowledged is then cleared by the reset.
- After ``reg_rst_n`` alone, a write that had already reached the main domain
  may have taken effect there, without an acknowledgement. The order is free,
  so read the register back or write it again.
- A request with no acknowledgement that is still held, or raised, while a
  domain is in reset is executed once when both domains are out of reset, and
  acknowledged once. An access in the first cycle after a reset ends is
  therefore served, a few cycles of ``reg_clk`` later.
- The port takes ``reg_req`` as a new request only after it has sampled it
  low since the last acknowledgement. At power-up, hold ``reg_req`` low over
  at least one rising edge of ``reg_clk`` before the first request.


Cases that meet on one resource
===============================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - write during an apply
     - Held without acknowledgement until busy clears, then executed once.
       Reads go on. A held APPLY write starts a new apply.
   * - 48-bit timestamp read as two words
     - Reading TIME_LO returns bits 31:0 and latches bits 47:32 in the same
       cycle. Read TIME_LO, then TIME_HI, for a consistent value. Any later
       TIME_LO read replaces the latch.
   * - value of the timestamp read
     - A multiple of 16, taken in the main-domain cycle ``t_r`` in which the
       read is executed, between ``16 * (t_r - 29)`` and ``16 * t_r``.
   * - event meets a full FIFO while an entry leaves at the same edge
     - The event is dropped and counted, ``event_trigger`` is high and the
       event number advances.
   * - event dropped at the edge at which DROP_COUNT is written
     - The order is free, so the register then reads 0 or 1.
   * - register access open when either reset asserts
     - Dropped, no acknowledgement. A request with no acknowledgement still
       held after both resets end is executed once; one acknowledged before
       the reset is neither executed nor acknowledged again (see
       `Accesses and resets`_).
   * - threshold or slope change while armed
     - Takes effect at the apply boundary like every setting. The hysteresis
       state is kept, so a sample after the boundary can fire against the new
       threshold. Its fraction follows the priority rule for q, and is 0 when
       num <= 0 and 64 (reported as fraction 0 of the firing sample) when
       num >= den.
   * - low threshold above the high one
     - Allowed. A sample can meet arm and fire together, and arm wins for the
       state. A DC input between the thresholds triggers every H samples with
       q = 0.
   * - HOLDOFF written below 16
     - Stored as 16, and reads back 16.
   * - trigger exactly H samples after an event
     - Allowed, the holdoff masks firing samples up to ``n_e + H - 1``.
   * - HOLDOFF applied during a running holdoff
     - The running window keeps the H of its own event.
   * - trigger enable switched off and on during a running holdoff
     - The window runs on by sample number, so triggers inside it stay masked.
   * - trigger enable switched off while the sequence is armed
     - The sequence stays armed while triggering is off, and the first B
       trigger after trigger enable is set again makes the event, with no new
       A trigger. A triggers while triggering is off arm nothing. Write
       CONTROL = 0 and apply it if the sequencer must wait for A again.
   * - sequencing switched off while armed
     - The sequencer returns to waiting for A at the apply boundary, and
       source B is not valid from there on.
   * - A and B fire on the same sample while the sequence waits
     - The A trigger arms the sequence and the B trigger is masked, because B
       must fire on a later sample.
   * - APPLY_STAMP read during an apply
     - Both words hold the stamp of the previous apply until busy clears, and
       then change together.
   * - ``rst_n`` during an apply
     - The apply is cancelled and every setting returns to its default.


Tile ports
==========

The lane tile ``lane_tile`` is a hard macro placed sixteen times. Its side
pins are on M4 and M6, and each tile-to-tile net joins pins on the same track
on the facing edges. The widths are for ``SOURCES = 2``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 6 8 40

   * - Edge
     - Port
     - Dir
     - Width
     - Meaning
   * - bottom
     - ``clk``
     - in
     - 1
     - main clock, pin at the centre of the edge
   * - bottom
     - ``rst``
     - in
     - 1
     - synchronous tile reset, active high, from the control region
   * - bottom
     - ``lane_id``
     - in
     - 4
     - lane number strap, tied by the top
   * - bottom
     - ``sample``
     - in
     - 8
     - the lane's sample from ``sample_data``
   * - bottom
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable and test mode
   * - left
     - ``chain1_in`` to ``chain8_in``
     - in
     - 32 to 256
     - rightward chain slots from the left neighbour
   * - left
     - ``wrap1_out`` to ``wrap8_out``
     - out
     - 32 to 256
     - wrap slots passed through to the left neighbour
   * - left
     - ``hold1_out`` to ``hold8_out``
     - out
     - 32 to 256
     - wrap hold registers, and the own value in a source lane's last slot,
       which the top joins to the left neighbour at lane 8 and the source
       lanes
   * - left
     - ``pair_in``
     - in
     - 32
     - ``f`` of the left neighbour for the crossing pair
   * - left
     - ``pair_wrap_out``
     - out
     - 32
     - crossing-pair wrap slot passed through to the left neighbour
   * - left
     - ``pair_hold_out``
     - out
     - 32
     - crossing-pair hold register, and ``f`` itself in lane 15
   * - left
     - ``result_in``
     - in
     - 270
     - 15 result slots from the left neighbour
   * - left
     - ``cfg_valid_out``, ``cfg_addr_out``, ``cfg_data_out``,
       ``cfg_apply_out``
     - out
     - 1, 5, 16, 1
     - registered configuration stream to the left neighbour
   * - left
     - ``scan_in``
     - in
     - 8
     - scan chains on ``clk``
   * - right
     - ``chain1_out`` to ``chain8_out``
     - out
     - 32 to 256
     - rightward chain slots to the right neighbour
   * - right
     - ``wrap1_in`` to ``wrap8_in``
     - in
     - 32 to 256
     - wrap slots from the right neighbour
   * - right
     - ``pair_out``
     - out
     - 32
     - the tile's own ``f`` for the right neighbour
   * - right
     - ``pair_wrap_in``
     - in
     - 32
     - crossing-pair wrap slot from the right neighbour
   * - right
     - ``result_out``
     - out
     - 288
     - 16 result slots, the tile's own in slot 0
   * - right
     - ``result_hold_out``
     - out
     - 144
     - results hold registers of lanes 0 to 7, which the top joins to
       slots 1 to 8 of lane 9
   * - right
     - ``cfg_valid_in``, ``cfg_addr_in``, ``cfg_data_in``, ``cfg_apply_in``
     - in
     - 1, 5, 16, 1
     - configuration stream from the right neighbour or, at tile 15, from
       the control region
   * - right
     - ``scan_out``
     - out
     - 8
     - scan chains on ``clk``

Each chain and wrap bus has ``SOURCES * d`` slots of 16 bits for stage d. A
result slot is 18 bits, with arm, fire and q of source s at bits ``9s``,
``9s + 1`` and ``9s + 2`` to ``9s + 8``. The transport rules behind these
buses are in the *Lamego-TRIG specification*, section Lateral transport.
