Glitch power of the lane tile
=============================

The tile's filters multiply in the gain stage and in the five lateral stages
(stage1 to stage16) of each source, and their product trees are where
glitches are expected. Both power figures of the project leave glitches
out, since sign-off and ``make power`` propagate activity from simulations
without cell delays (sign-off says so in its note on the power check). This record estimates the glitch power of one tile in each grade from
a gate-level simulation with the routed tile's delays. At TT it is 0.97 mW at
1.40625 GHz and 1.02 mW at 1.5 GHz, about 9% of the tile's zero-delay power
over the same window, and 88% of it is in the multipliers.

How the estimate is made
------------------------

You run it with ``make power-glitch`` (``GRADE=1500`` for the other grade),
which reads the tile of the ECO stage in ``build/lane_tile/eco`` or
``build/1500/lane_tile/eco``. ``GLITCH_TILE_DIR`` names another ECO stage
folder, from which the netlist, the SPEF and the SDC are only read. Each
grade takes about 50 s. The results are in ``build/glitch/GRADE``.

1. The RTL bench runs the sign-off workload (``tests/cases/workload.hex``,
   4,900 cycles) at the grade's period, and ``scripts/glitch_record.sv``
   writes lane 8's 1,340 input bits and 1,999 output bits 0.9 of a period
   after every rising edge of the tile's clock.
2. ``scripts/glitch_sdf.tcl`` reads the routed tile at TT (0.7 V, 25 C), its
   SPEF before its constraints, drops the 5% OCV derates and writes the cell
   and wire delays with ``write_sdf -include_typ``. It also writes the clock
   arrival at the register nearest the tile's mean arrival, which the port
   budgets count from (115.5 ps in both grades).
3. ``scripts/glitch_bench.sv`` replays the record on the routed netlist twice,
   at zero delay and with the typical values of the SDF, with the kit's cell
   models. The inputs change 158 ps (150 ps at 1.5 GHz) after the mean clock
   arrival, which is the launch of the lateral budget at SS. Every output
   except ``scan_out`` is compared with lane 8's in every cycle of the window.
   The simulator writes the toggles of every net from cycle 1000 to cycle
   4800 (3,800 cycles). The window opens and closes 10 ps before a rising
   edge, so that a register's change at the edge falls inside it in both
   runs.
4. ``scripts/glitch_activity.py`` gives each cell pin the activity of its net,
   and ``scripts/glitch_power.tcl`` prices each run in the timer at TT, from
   the SPEF and the Liberty files. Switching power is ½CV² a toggle on the
   net's wire and pin capacitance at 0.7 V, and internal power comes from the
   driving and receiving cells' Liberty tables at the slews and loads of the
   timing.
5. ``scripts/glitch_power.py`` takes the glitch power of each instance as its
   power with delays less its power at zero delay, sums instances and net
   toggles by unit with the unit rules of ``scripts/power_units.py`` (a net
   goes to the unit of its driver), and writes ``units/units.tsv``.

The estimate fails, with a FAIL line and exit status 1, where:

- the SDF reaches less than 99% of the cells or misses a path, or the
  simulator reports no annotation;
- a timing check fires in the run with delays;
- an output of either replay differs from lane 8's, or is unknown, in a cycle
  of the window;
- the runs cover different windows, or a SAIF file lasts other than the
  window, or clk toggles other than twice a cycle;
- a register toggles a different number of times in the two runs, which
  would mean that the delays changed the function and not only the glitches;
- fewer than 95% of the pins have activity in the timer, or the units do not
  add up to a report's total.

``make power-glitch-bad`` shows it failing on a missing SDF file, on an SDF
whose every other cell names an instance that the tile lacks, and on a
replay at zero delay with the inputs one cycle early. It fails in both
grades, and these are the lines of the 1.40625 GHz grade::

   glitch: FAIL missing: the run with delays reports no annotation
   glitch: FAIL renamed: the delays reach 12368 of 24736 cells and 67762 of 135616 paths with 0 parse errors
   glitch: FAIL renamed: 200140 timing check violations in the run with delays
   glitch: FAIL renamed, delay: the replay's outputs differ from lane 8's in 251777 bits and are unknown in 0 over 3800 of 3800 cycles
   glitch: FAIL renamed: 1371 registers toggle differently with delays, such as gen_source[0].interpolator.first_divisor[0]$_DFF_P_
   glitch: FAIL early, zero: the replay's outputs differ from lane 8's in 1333242 bits and are unknown in 0 over 3800 of 3800 cycles

The first run of the replay drove the inputs 16 ps after the clock pin's edge,
ahead of the registers' clock at about 115 ps, so that with delays some
registers took their input a cycle early, and ``cfg_data_out`` differed in 34
bits over 200 cycles. A first window that opened on a rising edge counted a
register's change at that edge at zero delay and not with delays, so four
sample capture registers differed by one toggle. Both checks caught these,
and the inputs and the window now follow the rules above.

Results
-------

Both runs of both grades passed every check::

   glitch: 1406: delays annotated on 24736 of 24736 cells and 135616 of 135616 paths, 0 parse errors
   glitch: 1406: no timing check violations in the run with delays
   glitch: 1406, delay: outputs of 3800 cycles compared with lane 8, 0 bits differ, 0 unknown
   glitch: 1406: 3039 registers, 0 of them toggle differently with delays
   glitch: 1406: zero delay 10.509 mW (3.318 mW switching), with delays 11.477 mW, glitch power 0.967 mW (9.2%), 0.369 switching and 0.598 internal
   glitch: 1500: zero delay 11.205 mW (3.466 mW switching), with delays 12.222 mW, glitch power 1.017 mW (9.1%), 0.384 switching and 0.633 internal

=========================================  ============  ============
Figure                                     1.40625 GHz   1.5 GHz
=========================================  ============  ============
window (cycles)                            1000 to 4800  1000 to 4800
window (ns)                                2,701.8       2,534.6
nets                                       25,847        26,901
toggles at zero delay                      13,556,159    13,847,947
toggles with delays                        16,050,660    16,351,638
extra toggles                              18.4%         18.1%
power at zero delay (mW)                   10.509        11.205
of which switching (mW)                    3.318         3.466
glitch power (mW)                          0.967         1.017
of which switching (mW)                    0.369         0.384
glitch power over zero-delay power         9.2%          9.1%
tile's sign-off power of release 1.2 (mW)  9.691         11.104
glitch power over the sign-off figure      10.0%         9.2%
=========================================  ============  ============

The sign-off figure is release 1.2's, over the whole workload on that
release's layout, which came before the register clock gates of commit
77c696c and the power recovery stage. It is given for scale only. The
zero-delay power of the window is the comparable figure.

By unit
~~~~~~~

Toggles are those of the nets that the unit's cells drive. Zero is the power
at zero delay and glitch the power of the extra toggles, both in mW. The
rest holds every other unit of the tile, and nearly all of its glitch power
is in the interpolator (0.060 and 0.057 mW) and the recursion (0.045 and
0.047 mW). The clock tree, the port buffers, the hold buffers, the wrap and
hold registers and the result bus show no extra toggles.

1.40625 GHz:

=====================  ============  ============  ======  ======  ======
Unit                   Toggles zero  Toggles with  Extra   Zero    Glitch
=====================  ============  ============  ======  ======  ======
gain stage (A)              132,575       152,139   14.8%   0.165   0.008
gain stage (B)              255,150       364,806   43.0%   0.151   0.044
stage1 (A)                  262,130       375,162   43.1%   0.318   0.044
stage1 (B)                  324,439       450,592   38.9%   0.221   0.050
stage2 (A)                  468,182       622,818   33.0%   0.403   0.059
stage2 (B)                  429,828       636,806   48.2%   0.272   0.083
stage4 (A)                  929,073     1,256,521   35.2%   0.593   0.126
stage4 (B)                  536,449       774,133   44.3%   0.310   0.094
stage8 (A)                1,215,695     1,552,695   27.7%   0.689   0.128
stage8 (B)                  555,145       769,197   38.6%   0.307   0.085
stage16 lookback (A)        713,341       849,499   19.1%   0.472   0.051
stage16 lookback (B)        440,819       642,481   45.7%   0.255   0.079
multipliers (A)           3,720,996     4,808,834   29.2%   2.639   0.415
multipliers (B)           2,541,830     3,638,015   43.1%   1.516   0.434
rest                      7,293,333     7,603,811    4.3%   6.355   0.118
total                    13,556,159    16,050,660   18.4%  10.509   0.967
=====================  ============  ============  ======  ======  ======

1.5 GHz:

=====================  ============  ============  ======  ======  ======
Unit                   Toggles zero  Toggles with  Extra   Zero    Glitch
=====================  ============  ============  ======  ======  ======
gain stage (A)              138,238       154,400   11.7%   0.181   0.006
gain stage (B)              253,671       338,155   33.3%   0.161   0.037
stage1 (A)                  270,128       395,116   46.3%   0.346   0.051
stage1 (B)                  316,589       439,202   38.7%   0.237   0.052
stage2 (A)                  470,174       633,296   34.7%   0.429   0.064
stage2 (B)                  420,942       639,006   51.8%   0.283   0.090
stage4 (A)                  928,379     1,269,629   36.8%   0.645   0.136
stage4 (B)                  536,953       760,909   41.7%   0.335   0.093
stage8 (A)                1,225,235     1,579,095   28.9%   0.752   0.140
stage8 (B)                  559,206       744,998   33.2%   0.333   0.077
stage16 lookback (A)        696,822       848,598   21.8%   0.500   0.061
stage16 lookback (B)        434,908       646,476   48.6%   0.272   0.089
multipliers (A)           3,728,976     4,880,134   30.9%   2.852   0.457
multipliers (B)           2,522,269     3,568,746   41.5%   1.621   0.438
rest                      7,596,702     7,902,758    4.0%   6.732   0.122
total                    13,847,947    16,351,638   18.1%  11.205   1.017
=====================  ============  ============  ======  ======  ======

The multipliers draw 0.85 mW of glitch power at 1.40625 GHz and 0.89 mW at
1.5 GHz, 20% of their zero-delay power, against 1.8% in the rest of the tile.
Source B's multipliers glitch more for their power than source A's (29% and
27% against 16%), although their nets toggle less at zero delay. Source B is
valid in 32% of the workload's cycles, and whether its idle stretches cause
this was not looked into. The gain stage of A glitches least, with 15% and 12%
extra toggles. The faster grade's tile has more repair buffers (1,196 nets
against 472), whose glitch power rises from 0.003 to 0.011 mW, but its
multipliers' share stays at 20%.

What the estimate leaves out
----------------------------

- The SDF holds the typical corner's delays from the timer's tables, one
  value for each arc and edge, taken midway between the early and late
  values. A glitch in the simulator is a full swing with the delays of a
  full swing, where a narrow pulse on silicon may swing only part of the way
  and draw less. Against that, the simulator's path delays are inertial, so
  it drops every pulse shorter than the delay of the cell it enters, and
  some of those would reach the cell's output in part. Which way the two
  errors net out is not known.
- Internal power comes from Liberty tables characterised for full
  transitions at the slews of the timing, not at a glitch's slew.
- Every input changes at one time, 158 or 150 ps after the mean clock
  arrival. In the row the lateral inputs arrive over a range that depends on
  the leg, and the neighbours' own glitches do not reach the tile, since the
  record comes from the RTL.
- 2,309 and 2,310 arcs of the SDF hold 0, because the timer leaves out arcs
  from constant inputs (the tie cells, and ``scan_en`` and ``test_mode``,
  which the constraints hold at 0). These inputs do not switch in the replay
  either.
- The window is 3,800 cycles of one workload on lane 8, whose wrap, hold and
  result registers run where the other lanes' do not. The ``make power``
  workload with sequencing held off or on, the other fifteen lanes, the top
  and the other corners were not run.

The layouts
-----------

The figures above come from the ECO stages of both grades built at commit
f7d1db6 with uncommitted edits to the clock stage's scripts and the blocks'
settings, so they cannot be rebuilt from a commit. Their netlists and SPEF
files had these SHA-256 prefixes: ac2f89b4195a and 16f2029e9f0c at 1.40625
GHz, bbca3c915b77 and ea2adbed46f4 at 1.5 GHz. A tile built from the
committed files of f7d1db6 at 1.40625 GHz (47,161 instances against 47,151)
gave 0.955 mW of glitch power over 10.504 mW at zero delay (9.1%) and 18.2%
extra toggles, with every check passed. The 1.5 GHz tile was not built from
committed files.

On the released layouts of both grades (the project's build of commit
351b2f3, which the release run of record 31 rebuilt), ``make power-glitch``
and ``make GRADE=1500 power-glitch`` give::

   glitch: 1406: zero delay 10.258 mW (3.213 mW switching), with delays 11.211 mW, glitch power 0.952 mW (9.3%), 0.360 switching and 0.593 internal
   glitch: 1406: multipliers (A), glitch power 0.406 mW of 2.625 mW at zero delay, toggles +28.6%
   glitch: 1406: multipliers (B), glitch power 0.426 mW of 1.515 mW at zero delay, toggles +42.4%
   glitch: 1406: rest, glitch power 0.120 mW of 6.118 mW at zero delay, toggles +4.4%
   glitch: 1500: zero delay 11.215 mW (3.466 mW switching), with delays 12.231 mW, glitch power 1.017 mW (9.1%), 0.384 switching and 0.633 internal
   glitch: 1500: multipliers (A), glitch power 0.457 mW of 2.852 mW at zero delay, toggles +30.9%
   glitch: 1500: multipliers (B), glitch power 0.438 mW of 1.622 mW at zero delay, toggles +41.5%
   glitch: 1500: rest, glitch power 0.122 mW of 6.741 mW at zero delay, toggles +4.0%

so the release's tiles glitch as the ones above within 0.02 mW. No sign-off
was run on the glitch figures, and the glitch power is part of no power
check.
