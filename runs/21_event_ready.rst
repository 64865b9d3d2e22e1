Event ready path
================

At release 1.1 the path from the input port ``event_ready`` into the event
FIFO's level register had +7.4 ps of setup slack at sign-off, at SS with a
711 ps clock. A 667 ps grade with the same 350 ps input delay would miss it by
about 37 ps. The port reached 22 endpoints: the five level bits,
``event_valid`` and the enables of all sixteen FIFO clock gates. Synthesis
formed the read as ``event_valid & event_ready`` and fed it through the level
adder, so ``event_ready`` passed five to nine cells before a level register.

Figures are from ``make lamego_trig-place`` and ``make lamego_trig-eco`` on
the tile of the project's build, before on a clean export of commit 86daebc
and after on the commit of this record. The slack of each endpoint is from
``report_checks -from [get_ports event_ready]`` on the stage's database, with
placement parasitics and ideal clocks at placement, and with the extracted
wires and propagated clocks after the hold ECO. That query was run by hand
and is not part of the flow.

Fix
---

The FIFO keeps its 16 entries and the head as the event output register, but
the 15 entries behind the head now form a ring (*Lamego-TRIG specification*,
section Event FIFO). A new event is written at the ring's write slot, and a
read moves the oldest ring entry into the head, whose slot follows from the
write slot and the level. The ring's clock gates and the write slot therefore
never depend on ``event_ready``. The level, ``event_valid`` and the head's
gate enable each get both next values from registers, and ``event_ready``
picks one in a last 2:1 select. The select (``trig_late_select``) is an
inverter and an AO222 cell. With the same selects written as plain RTL,
synthesis merged them into the level adder again, and the port reached only
158.8 ps at placement and 10.7 ps after the hold ECO. The AO222's third
product keeps an unknown ``event_ready`` off the output while both values
agree, as the old ``event_valid & event_ready`` did.

Stored events no longer shift on a read, and the top has about 1,500 cells
fewer at placement and 1,350 fewer after the hold ECO. The clock gates keep
their instance names and their registers.

Results
-------

Setup slack at SS in ps, 711 ps clock. The 667 ps rows subtract the 44 ps by
which the period shrinks, because the input delay stays at 350 ps. No layout
was built at 667 ps, since the constraints do not read a period setting.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, placement
     - After, placement
     - Before, hold ECO
     - After, hold ECO
   * - endpoints reached by ``event_ready``
     - 22
     - 7
     - 22
     - 7
   * - worst level bit
     - 79.5
     - 199.1
     - 4.9
     - 12.2
   * - ``event_valid``
     - 126.9
     - 200.6
     - 6.2
     - 13.5
   * - worst clock gate enable
     - 143.0 (slot 6)
     - 178.5 (head)
     - 14.2 (slot 6)
     - 55.9 (head)
   * - worst from ``event_ready``
     - 79.5
     - 178.5
     - 4.9
     - 12.2
   * - worst from ``event_ready`` at 667 ps
     - 35.5
     - 134.5
     - -39.1
     - -31.8
   * - worst of the top
     - 50.3
     - 38.0
     - 4.9
     - 12.2
   * - cells of the top
     - 12,366
     - 10,835
     - 13,255
     - 11,900

At placement the port gains 99 ps. After the hold ECO it gains only 7.3 ps,
and the level bits are again the top's worst paths. An earlier revision of
this change, which differed only in how the head's gate enable was written,
reached 33.2 ps at the level bits and 28.4 ps at the head's gate after the
hold ECO. The figure after the hold ECO therefore moves by about 20 ps with
the hold repair.

The margin is lost to hold. Port budgets count from the mean clock arrival,
the minimum input delay is 0, and at FF the level registers are clocked about
33 ps after the mean. With 5% derating, each path from ``event_ready`` to a
level bit must take about 81 ps at FF (369.4 ps required against the port at
288.1 ps in the layout before). The hold repair fills that with delay cells
that cost about three times as much at SS, such as ``HB4xp67_ASAP7_75t_R`` at
100.4 ps at SS and 32.8 ps at FF. After the change the level paths carry such
a cell and an ``HB1xp67`` (138 ps at SS) ahead of the select, and they still
have 14.5 ps of hold slack at FF.

::

    event_ready (in)                                   853.5
    input1374/Y (BUFx3_ASAP7_75t_SL)                   873.0
    hold2999/Y (HB4xp67_ASAP7_75t_R)                   973.4
    hold3000/Y (HB1xp67_ASAP7_75t_R)                  1011.0
    rebuffer2717/Y (BUFx2_ASAP7_75t_L)                1050.8
    u_control.u_fifo.level_bit[3].u_select.pick/Y     1104.8
    data required time                                1117.1
    slack                                               12.2

The 667 ps grade therefore cannot be met on this port by the logic alone. It
needs a hold budget on ``event_ready`` (a minimum input delay above 0), an
earlier clock at the event port's registers at FF, or hold repair with faster
delay cells than the RVT hold buffers.

The head's gate needs ``event_ready`` least of all: its enable for a read
contains its enable for a wait, so the layout repair made the select a
single AO21 cell, 34 ps after the port. The gate's clock pin sits at the root
of its gated branch (317.1 ps at SS against 444.7 ps at the level registers)
and its setup time is 62.4 ps. One trial opened the head's gate for either
value and held its 64 registers with a select on ``event_ready``. The head
registers then became the worst endpoints, at 70.8 ps at placement and
15.0 ps after the hold ECO, so that trial was dropped.

Function
--------

``sh tb/run_bench.sh`` passed all 13 runs, with the gating checks and the
timestamp run. ``make checks-xcheck`` passed on the RTL and both netlists, and
``make checks-xcheck-bad`` still fails on its bad copy for the expected
reason. ``make equiv-lamego_trig`` proved the netlist after the hold ECO equal
to the RTL, and ``make equiv-lamego_trig-bad`` still tells its bad netlist
apart. A side-by-side simulation of the old and new FIFO with random pushes,
reads, drop clears and resets agreed on every port and on the level in each
of 2,000,000 cycles, 732,751 of them with the FIFO full. It compared
``event_data`` also while ``event_valid`` was low, and it reported a mismatch
within 34 cycles when the read slot was made off by one. That simulation is
not part of the repository.

``signoff run signoff/lamego_trig.toml --only
lock,design,bench,coverage,mutants -j 4`` passed. The mutants caught 28 of 30
at the top and 17 of 20 in the control region, with the survivors of release
1.1 and no new one. In the earlier revision one survivor inverted reset in the
head's read enable, which changed ``event_data`` only while ``event_valid``
was low, where the testbench does not look. The enable for a read is now the
enable for a wait plus the read terms, so reset appears once, and inverting it
is caught.

Not run
-------

The sign-off timing, power and layout checks were not run on the new top, and
no layout was built at 667 ps. The *Measured gating* figures of the
specification are from release 1.1 and were not measured again, although the
FIFO's entries no longer shift on a read.
