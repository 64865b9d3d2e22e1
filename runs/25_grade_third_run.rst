Third run of the 1.5 GHz grade: event_ready and its clocks
=========================================================

After the second run only ``event_ready`` missed at the top. Record 21
takes the logic from the port down to one late select, which gained 99 ps at
placement but only 7 ps after the hold ECO. The rest was lost to hold: the
port's minimum input delay is 0 from the mean clock arrival, the registers
it reaches were clocked 20 to 33 ps after that mean, and each picosecond of
hold padding at FF costs about three at SS.

The third attempt clocks those registers ahead of the mean. After the tree
is built, ``flow/lamego_trig/clock.tcl`` moves the clock pin of each plain
register that ``event_ready`` reaches up its clock path, a buffer at a time,
until it arrives 10 ps before the top's mean, while it stays within 25 ps of
that mean. It ran at commit 539f19c with the select of record 21, as ``make
GRADE=1500 lamego_trig`` and the same for the 1.40625 GHz grade.

That run left two misses. Setup into the head slot's clock gate enable was
-15.0 ps, because the gate was delayed by buffers after its output to bring
its 64 event registers to the mean, while its own clock pin stayed early.
And ``u_fifo.event_trigger``, a plain register on the event outputs, came
35 ps after the mean of the port registers, over the 30 ps of the
specification (the flat skew check failed on it).

The run at commit 74c864b therefore delays the head slot's gate ahead of
its clock pin, so that its enable gets the later edge too, and brings the
plain registers that launch the event outputs within 15 ps after the mean
in the same way.

.. list-table:: Top figures, ps, setup at SS and hold at FF
   :header-rows: 1

   * - Figure
     - 1.5 GHz, 539f19c
     - 1.5 GHz, 74c864b
     - 1.40625 GHz, 74c864b
   * - ECO setup
     - -15.0
     - +10.3
     - +5.8
   * - ECO hold
     - +2.2
     - +2.7
     - +2.8
   * - flat setup, whole row
     - not run
     - +9.5
     - +3.6
   * - flat setup between registers
     - not run
     - +18.2
     - +5.8
   * - port registers from their mean
     - 34.2
     - 14.7
     - 22.1
   * - tile clock pin spread at SS
     - 6.4
     - 12.1
     - 6.7

The 1.5 GHz grade met every timing target of the flow except the spread of
the sixteen tile clock pins, 12.1 ps at SS against the 5 ps of the lateral
budget. Record 26 takes that up.
