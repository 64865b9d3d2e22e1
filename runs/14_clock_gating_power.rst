Clock gating of source B
========================

Source B is gated at stage level and at register level on the valid bits
that travel with its data, as the specification sets out in section Clock
gating. This run measures what that gating gives on the routed row, that is
the top's routed netlist with the routed tile's netlist in all sixteen copies
and the extracted wires of both levels. The workload runs once with
sequencing held off, where source B holds no valid sample, and once with
sequencing held on, where B is valid in every cycle after the first apply.

Method
------

The figures come from ``make BUILD_DIR=build/h4/eco power`` at commit
b46c870, on the layout that ``make lane_tile lamego_trig`` built from the same
commit and that ends with the hold ECO stage at both levels. That layout
passes flat timing (+11.7 ps of setup between registers at SS, +3.7 ps of
hold at FF), the skew check and the stream-out. The target took 14 minutes
and 2.9 GB.

The two runs keep the workload of the testbench and change one thing. CONTROL
is written at the same cycles as in the workload, with the sequencing bit held
at 0 or at 1, so the samples, the register accesses and the eleven apply
boundaries are those of the workload. ``scripts/power_cases.py`` checks this
against the workload before it writes the vectors. The testbench then runs on
the routed netlists with the kit's cell models and compares every event with
the model, 1,271 events of source A with sequencing off and 832 of source B
with it on. Activity is counted from cycle 1,611, which is the first apply
boundary plus the 29 cycles of latency, to the end of the run at cycle 4,900.
The 3,289 cycles then hold one setting in every stage.

Power is taken at TT (0.7 V, 25 C), the typical corner, which sign-off's
power check takes because the top's configuration names no other. Every one
of the 1,334,741 pins has its activity from the dump::

   power: 800984 instances, 16 tiles read as netlists, corner tt
   power: 1233 clock gates, 641 of them of source B,  37203 pins below them, 21671 below those of source B
   power: 50236 registers on clk, 18696 of them below the gates of source B
   power: off, activity of 1334741 of 1334741 pins read (100.0%)
   power: on against off, total +122.310 mW (+98.8%), clock +14.843 mW

The gates of source B are found by their names from synthesis
(``gen_source[1]``, ``gen_source_b`` and the control region's
``source[1]``), and their registers by tracing the clock nets below them
through buffers and nested gates. The share of clock edges that the gates
remove is taken at each register's clock pin against ``clk``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sequencing off
     - Sequencing on
   * - Total power (mW)
     - 123.78
     - 246.09
   * - Internal, switching, leakage (mW)
     - 78.85, 42.64, 2.28
     - 157.29, 86.79, 2.01
   * - Sequential, combinational (mW)
     - 48.77, 55.14
     - 89.46, 121.92
   * - Clock network (mW)
     - 19.86
     - 34.70
   * - Clock network share of total
     - 16.0%
     - 14.1%
   * - Clock edges removed, all 50,236 registers on ``clk``
     - 64.0%
     - 36.6%
   * - Clock edges removed, 18,696 registers below the gates of source B
     - 100.0%
     - 26.3%
   * - Power with the gates of source B held open (mW, estimate)
     - 175.58
     - 258.10
   * - Power saved by the gates of source B (mW, estimate)
     - 51.80
     - 12.01
   * - Power with every clock gate held open (mW, estimate)
     - 211.20
     - 293.76
   * - Gating efficiency (estimate)
     - 41.4%
     - 16.2%

The clock network is the report's clock group, that is the tree's buffers and
inverters and the clock gates with their nets. The registers' own clock pin
power is part of the sequential group. With sequencing off the group table
reads::

   Group                  Internal  Switching    Leakage      Total
   Sequential           4.2000e-02 6.3016e-03 4.7292e-04 4.8774e-02  39.4%
   Combinational        2.9303e-02 2.4166e-02 1.6744e-03 5.5144e-02  44.6%
   Clock                7.5474e-03 1.2177e-02 1.3662e-04 1.9861e-02  16.0%
   Total                7.8850e-02 4.2644e-02 2.2840e-03 1.2378e-01 100.0%

With sequencing off, the gates of source B remove every clock edge from its
registers. Held open, they would cost 51.8 mW, which is 29.5% of the 175.6 mW
that the row would draw with source B clocked and idle. Most of it is the
registers' clock pins (the sequential group rises from 48.8 to 81.3 mW) and
the clock buffers below the gates (the clock group rises from 19.9 to
35.0 mW).

With sequencing on, source B is valid in every cycle and its valid-bit gates
pass every edge. The 26.3% of its register edges that are still removed
belong to the lane 8 registers of source B (its wrap and crossing-pair holds
and its results flags and fractions) in the fifteen other tiles, which the
straps hold off. Register-level gating saves clock edges only as a B run
starts and ends, which the held runs do not contain. The power doubles
because the datapath of source B runs, and the combinational group alone
rises by 66.8 mW.

The gating efficiency is the one of *Stretching the Limits of Clock-Gating
Efficiency in Server-Class Processors*, section 2.5, 1 - (power as gated) /
(power with every gate open), for the same run.

The same target on two earlier layouts with the same tile, which end at the
routing stage, gave 123.79 and 246.08 mW (commit b3b7957) and 123.83 and
246.11 mW (commit 983b04f), with every other figure within 0.3 mW or 0.1
point of those above.

Testbench figure
----------------

The testbench prints ``FIGURE source_b_edges_gated_pct`` since commit
c9e39b8. It counts the pulses of source B's leaf gates on the RTL, a gate and
a cycle at a time, over the whole run from the end of the flush, and leaves
out the lane 8 gates outside lane 8. Its probes bind to the gate cell that the
RTL instantiates, so it does not run on the netlists. Built by
``sh tb/run_bench.sh workload`` at commit 983b04f, whose testbench and model
commit b46c870 keeps, and run with ``+gating``, it gives these shares.

.. list-table::
   :header-rows: 1

   * - Run
     - ``source_b_edges_gated_pct``
   * - workload as committed, sequencing toggled
     - 68.3
   * - ``+cases=build/h4/eco/power/off/cases``, sequencing held off
     - 100.0
   * - ``+cases=build/h4/eco/power/on/cases``, sequencing held on
     - 31.9

With sequencing held on, source B is off in 1,536 of the 4,885 cycles that
the figure counts, all of them before the first apply, which the window of
the power runs leaves out. The share of 26.3% in the results is taken per
register over that window and counts the lane 8 registers in every tile.

Estimates and what was not checked
----------------------------------

The held-open figures, and the gating efficiency with them, are estimates.
They set every clock net below the gates to two transitions a cycle and keep
the data activity as simulated. A lane 8 register in another tile would take
changing data if it were clocked, which these figures leave out, so the
savings are lower bounds.

The netlists run without delays, so glitches are not counted, as in
sign-off's power check. The decap, fill and tap cells have no Liberty view in
the kit, so their leakage is missing. The dump counts one transition on each
net that is high when it opens, which is at most one in 3,289 cycles.

Sign-off's own power check, the other corners, the toggled workload on the
netlists and the IR drop at these figures were not run. ``make power-bad``
passed at commit 983b04f, with each of its three bad inputs failing for its
own reason. Commit b46c870 changes only the files that ``make power`` reads
the layout from.

Release 1.1
-----------

``make power`` at commit fe0850c runs on the ECO layout of release 1.1,
with the bench and model of the patched copy of register revision 2. It took
15 minutes beside the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, off
     - 1.1, off
     - 1.0, on
     - 1.1, on
   * - total power (mW)
     - 123.8
     - 131.4
     - 246.1
     - 258.1
   * - clock network (mW)
     - 19.9
     - 22.2
     - 34.7
     - 36.7
   * - clock share
     - 16.0%
     - 16.9%
     - 14.1%
     - 14.2%
   * - power saved by the gates of source B (mW, estimate)
     - 51.8
     - 51.7
     - 12.0
     - 12.2

::

   power: off, total_mw 131.430, internal_mw 84.351, switching_mw 44.309, leakage_mw 2.774, sequential_mw 49.765, combinational_mw 59.494, clock_mw 22.175, clock_pct 16.872, gated_edges_pct 63.286, gated_edges_b_pct 100.000, open_b_mw 183.100, gating_b_saves_mw 51.670, open_mw 217.840, gating_efficiency_pct 39.667
   power: on, total_mw 258.080, internal_mw 166.040, switching_mw 89.621, leakage_mw 2.421, sequential_mw 90.604, combinational_mw 130.770, clock_mw 36.707, clock_pct 14.223, gated_edges_pct 36.201, gated_edges_b_pct 26.305, open_b_mw 270.240, gating_b_saves_mw 12.160, open_mw 305.000, gating_efficiency_pct 15.384

The spare flops of both levels are clocked in every cycle, which adds to the
clock network. The rise of 7.6 mW with sequencing off was not split by
cause. ``make power-bad`` passed again at commit fe0850c, each of its three
bad inputs failing for its own reason.

Release 1.2, both grades
------------------------

``make power`` on the final layouts of the 1.40625 GHz grade (commit
e555952) and ``make GRADE=1500 power`` on those of the 1.5 GHz grade (commit
e29b598, run again at commit 82796f9, whose power rule follows the layouts), with
the bench clocked at each grade's period. The release run of record 27
rebuilt both grades' layouts to the same files.

.. list-table::
   :header-rows: 1

   * - Figure
     - 711 ps, off
     - 711 ps, on
     - 667 ps, off
     - 667 ps, on
   * - total power (mW)
     - 119.4
     - 239.6
     - 137.8
     - 271.9
   * - clock network (mW)
     - 17.6
     - 32.2
     - 23.5
     - 38.4
   * - clock share
     - 14.7%
     - 13.4%
     - 17.0%
     - 14.1%
   * - power saved by the gates of source B (mW, estimate)
     - 51.8
     - 12.3
     - 54.1
     - 12.3
   * - gating efficiency (estimate)
     - 42.6%
     - 17.0%
     - 40.2%
     - 15.7%

At 711 ps the row draws 12.0 mW less with sequencing off than in release
1.1 and 18.5 mW less with it on. The tile's spare flops no longer switch
(record 20), the tile's tree margin no longer upsizes its port buffers, and
the event FIFO no longer shifts its stored entries on a read. The 1.5 GHz
grade draws 15% more with sequencing off and 13.5% more with it on, close to
the ratio of the clock frequencies (6.7%) plus the larger and faster cells
that 667 ps takes (the tile has 3,583 um2 of cells against 3,467 um2).
