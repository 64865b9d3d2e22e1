Power recovery of release 1.3
=============================

Release 1.3 takes power out of both grades of release 1.2 with the same
function cycle for cycle, the same outlines, pins and pin order, and every
timing and physical target of 1.2 held. Record 28 measured where the power of
1.2 goes and ranked the candidates. This record gives what each change gave,
in the order in which the changes were made, the units before and after, and
what was tried and gave nothing.

The bars are 0.92 times release 1.2's unrounded figures, written by
``scripts/power_bars.py`` into ``tests/cases/release_1.2/power_bars_*.tsv``
and checked by ``make power-bars``:

.. list-table:: Figures of release 1.3 against the bars (mW)
   :header-rows: 1

   * - Figure
     - 1.2, 711 ps
     - Bar
     - 1.3, 711 ps
     - 1.2, 667 ps
     - Bar
     - 1.3, 667 ps
   * - ``make power``, sequencing off
     - 119.44
     - 109.88
     - 102.85
     - 137.81
     - 126.78
     - 114.14
   * - ``make power``, sequencing on
     - 239.56
     - 220.39
     - 219.87
     - 271.90
     - 250.14
     - 241.97
   * - sign-off power of the top
     - 159.62
     - 146.85
     - 146.69
     - 182.59
     - 167.98
     - 160.16
   * - the tile at sign-off (shown, no bar)
     - 9.691
     -
     - 8.937
     - 11.104
     -
     - 9.763
   * - the top's own cells at sign-off (shown)
     - 4.573
     -
     - 3.693
     - 4.924
     -
     - 3.947

The 1.3 sign-off figures are those that ``signoff run --record`` wrote into
``signoff.csv`` at commit 351b2f3 from the project's build (both tiles in
full, the tops' power, slack and size checks). The release run of record 31
rebuilt the same layouts, and its 1.40625 GHz tile and top reproduce these
figures. ``make power`` ran on the same build.

What each change gave
---------------------

Each build below is a full build of both levels of the 1.40625 GHz grade
from synthesis or from the stage that the change reached. Builds 2 to 4 were
made from working files between the commits named, and their figures are not
rebuilt from a commit; the release run rebuilds the last. Sign-off is
``signoff run signoff/lane_tile.toml --only power,slack,electrical`` into a
folder of its own, and the top's figure is predicted as its own cells plus
sixteen times the tile.

.. list-table:: 1.40625 GHz grade
   :header-rows: 1

   * - Build
     - Change
     - ``make power`` off / on (mW)
     - Tile at sign-off (mW)
     - Tile setup / hold at sign-off (ps)
   * - 1.2
     - release 1.2 (record 27)
     - 119.44 / 239.56
     - 9.691
     - +4.8 / +2.7
   * - 1
     - register clock gates of the interpolator, delay line, register file
       and event word (77c696c)
     - 105.53 / 225.10
     - 9.197
     - not run
   * - 2
     - power recovery stage, capture registers ahead of the mean, the top's
       register port tree (4bc1e80 to 3d1a19a)
     - not run
     - 9.158
     - +4.0 / +3.9
   * - 3
     - port buffers sized to need at the clock tree stage
     - 104.95 / 223.46
     - 9.132
     - +7.7 / +3.1
   * - 4
     - port buffers from LVT, tile registers kept on their Vt in the
       recovery stage (a815099, 4a82c7b)
     - 102.82 / 219.83
     - 8.937
     - +6.0 / +3.1
   * - release
     - the top's trunk apart from the tile tree (58ad91b)
     - 102.85 / 219.87
     - 8.937
     - +6.0 / +3.1

The register clock gates took 13.9 mW off with sequencing off and 14.5 mW
on, most of it in the interpolators (11.98 and 12.87 mW of the two sources
over the sixteen lanes with sequencing on in 1.2, 2.18 and 3.10 mW in build
3) and the delay line at sign-off. Build 1 also showed what ate part of it:
repair had put most of the tile's port buffers on BUFx6f SLVT. In build 3
the input buffers drew 13.27 mW of the row with sequencing on against 7.41
mW in 1.2, the output buffers 18.96 mW, and the repair buffers, which had
driven many of the input nets in 1.2, 2.24 mW against 5.60 mW. The power
recovery stage swapped 276 port buffers and 1,180 gates of the tile to LVT,
but its 17 ps kept the port paths, so it gave 0.04 mW at sign-off.

Sizing the port buffers at the clock tree stage (the smallest of BUFx2,
BUFx3, BUFx4f and BUFx6f that keeps 20 ps through the buffer and its driver)
changed 148 of them and gave 0.03 mW. Starting them on LVT gave 3.6 mW of
the row with sequencing on and 0.20 mW of the tile at sign-off: repair now
swaps only the port buffers on paths under the tree stage's 10 ps margin to
SLVT, where before it left SLVT on every port buffer.

.. list-table:: 1.5 GHz grade
   :header-rows: 1

   * - Build
     - ``make power`` off / on (mW)
     - Tile at sign-off (mW)
     - Tile setup / hold at sign-off (ps)
   * - 1.2
     - 137.81 / 271.90
     - 11.104
     - +1.1 / +4.6
   * - 1
     - not run
     - 9.731
     - +1.4 / +4.0
   * - 2
     - 114.14 / 241.97
     - 9.755
     - +1.6 / +2.3
   * - release
     - 114.14 / 241.97
     - 9.763
     - +1.6 / +2.4

The 1.5 GHz grade keeps its port buffers on SLVT and every path to or from
a tile port out of the recovery stage, so its saving is the register clock
gates' and the recovery stage's on the rest of the tile (51 registers and
536 gates in build 2, 560 gates in the release, where the registers keep
their Vt).

Units before and after
----------------------

The tables give each unit's power before and after, from ``make
power-units`` on the project's build and from the breakdown of the sign-off
power folders of both levels (``scripts/power_units.py``, as ``make
power-units-signoff`` runs it), against record 28's tables of release 1.2.

.. list-table:: 1.40625 GHz tile by unit (mW): sign-off, on lane 8, and ``make power`` with sequencing on, sixteen lanes
   :header-rows: 1

   * - Unit
     - Sign-off, 1.2
     - Sign-off, 1.3
     - On, 1.2
     - On, 1.3
   * - sample capture
     - 0.028
     - 0.027
     - 0.419
     - 0.394
   * - gain stage (A)
     - 0.175
     - 0.168
     - 2.765
     - 2.661
   * - gain stage (B)
     - 0.129
     - 0.129
     - 4.100
     - 4.112
   * - stage1 (A)
     - 0.302
     - 0.295
     - 5.609
     - 5.485
   * - stage1 (B)
     - 0.174
     - 0.174
     - 10.033
     - 10.074
   * - stage2 (A)
     - 0.366
     - 0.362
     - 7.156
     - 7.134
   * - stage2 (B)
     - 0.208
     - 0.212
     - 11.557
     - 11.843
   * - stage4 (A)
     - 0.508
     - 0.507
     - 10.552
     - 10.533
   * - stage4 (B)
     - 0.241
     - 0.245
     - 12.969
     - 13.196
   * - stage8 (A)
     - 0.584
     - 0.584
     - 12.145
     - 12.135
   * - stage8 (B)
     - 0.238
     - 0.241
     - 12.772
     - 12.968
   * - stage16 lookback (A)
     - 0.408
     - 0.415
     - 8.515
     - 8.665
   * - stage16 lookback (B)
     - 0.199
     - 0.200
     - 10.861
     - 10.955
   * - recursion (A)
     - 0.247
     - 0.245
     - 4.858
     - 4.817
   * - recursion (B)
     - 0.137
     - 0.139
     - 7.516
     - 7.611
   * - output select (A)
     - 0.276
     - 0.254
     - 4.540
     - 4.185
   * - output select (B)
     - 0.127
     - 0.115
     - 4.874
     - 4.762
   * - interpolator (A)
     - 0.571
     - 0.102
     - 11.981
     - 2.189
   * - interpolator (B)
     - 0.259
     - 0.067
     - 12.865
     - 3.101
   * - sample delay line
     - 0.381
     - 0.113
     - 5.735
     - 5.670
   * - configuration copy
     - 0.093
     - 0.092
     - 1.380
     - 1.367
   * - valid bits (B)
     - 0.040
     - 0.040
     - 0.691
     - 0.684
   * - result bus (A)
     - 0.170
     - 0.158
     - 0.395
     - 0.329
   * - result bus (B)
     - 0.066
     - 0.063
     - 0.511
     - 0.437
   * - wrap and hold (A)
     - 0.671
     - 0.679
     - 2.143
     - 2.152
   * - wrap and hold (B)
     - 0.251
     - 0.256
     - 2.241
     - 2.217
   * - input buffers
     - 0.253
     - 0.413
     - 7.411
     - 11.649
   * - output buffers
     - 0.641
     - 0.732
     - 19.266
     - 19.419
   * - clock gates
     - 0.032
     - 0.030
     - 0.484
     - 0.490
   * - clock gates (A)
     - 0.025
     - 0.034
     - 0.108
     - 0.210
   * - clock gates (B)
     - 0.069
     - 0.071
     - 2.298
     - 2.368
   * - clock tree
     - 0.587
     - 0.633
     - 9.372
     - 11.468
   * - clock tree (A)
     - 0.572
     - 0.626
     - 5.522
     - 5.622
   * - clock tree (B)
     - 0.342
     - 0.302
     - 12.414
     - 10.717
   * - hold buffers
     - 0.135
     - 0.129
     - 2.612
     - 1.922
   * - repair buffers
     - 0.185
     - 0.083
     - 5.597
     - 2.034
   * - spare cells
     - 0.001
     - 0.001
     - 0.023
     - 0.020
   * - total
     - 9.691
     - 8.937
     - 234.291
     - 215.595

.. list-table:: 1.5 GHz tile by unit (mW): sign-off, on lane 8, and ``make power`` with sequencing on, sixteen lanes
   :header-rows: 1

   * - Unit
     - Sign-off, 1.2
     - Sign-off, 1.3
     - On, 1.2
     - On, 1.3
   * - sample capture
     - 0.025
     - 0.027
     - 0.376
     - 0.405
   * - gain stage (A)
     - 0.174
     - 0.184
     - 2.772
     - 2.914
   * - gain stage (B)
     - 0.138
     - 0.139
     - 4.369
     - 4.393
   * - stage1 (A)
     - 0.323
     - 0.321
     - 6.037
     - 5.965
   * - stage1 (B)
     - 0.190
     - 0.187
     - 11.040
     - 10.800
   * - stage2 (A)
     - 0.387
     - 0.387
     - 7.594
     - 7.578
   * - stage2 (B)
     - 0.225
     - 0.223
     - 12.520
     - 12.384
   * - stage4 (A)
     - 0.541
     - 0.560
     - 11.216
     - 11.626
   * - stage4 (B)
     - 0.262
     - 0.264
     - 14.107
     - 14.167
   * - stage8 (A)
     - 0.622
     - 0.644
     - 12.925
     - 13.332
   * - stage8 (B)
     - 0.260
     - 0.262
     - 13.921
     - 13.989
   * - stage16 lookback (A)
     - 0.436
     - 0.436
     - 9.112
     - 9.092
   * - stage16 lookback (B)
     - 0.215
     - 0.213
     - 11.779
     - 11.713
   * - recursion (A)
     - 0.268
     - 0.265
     - 5.276
     - 5.227
   * - recursion (B)
     - 0.148
     - 0.146
     - 8.119
     - 8.009
   * - output select (A)
     - 0.291
     - 0.283
     - 4.657
     - 4.662
   * - output select (B)
     - 0.132
     - 0.124
     - 4.974
     - 5.141
   * - interpolator (A)
     - 0.730
     - 0.113
     - 15.640
     - 2.423
   * - interpolator (B)
     - 0.320
     - 0.076
     - 16.035
     - 3.495
   * - sample delay line
     - 0.403
     - 0.121
     - 6.058
     - 6.107
   * - configuration copy
     - 0.099
     - 0.099
     - 1.477
     - 1.478
   * - valid bits (B)
     - 0.042
     - 0.042
     - 0.731
     - 0.733
   * - result bus (A)
     - 0.161
     - 0.174
     - 0.392
     - 0.391
   * - result bus (B)
     - 0.068
     - 0.068
     - 0.612
     - 0.520
   * - wrap and hold (A)
     - 0.698
     - 0.747
     - 2.314
     - 2.337
   * - wrap and hold (B)
     - 0.254
     - 0.272
     - 2.305
     - 2.465
   * - input buffers
     - 0.481
     - 0.409
     - 13.657
     - 11.833
   * - output buffers
     - 0.791
     - 0.818
     - 20.505
     - 22.302
   * - clock gates
     - 0.029
     - 0.031
     - 0.433
     - 0.501
   * - clock gates (A)
     - 0.026
     - 0.035
     - 0.104
     - 0.225
   * - clock gates (B)
     - 0.073
     - 0.077
     - 2.463
     - 2.546
   * - clock tree
     - 1.010
     - 0.696
     - 16.148
     - 12.114
   * - clock tree (A)
     - 0.530
     - 0.634
     - 4.283
     - 6.226
   * - clock tree (B)
     - 0.352
     - 0.340
     - 12.781
     - 12.249
   * - hold buffers
     - 0.130
     - 0.162
     - 2.178
     - 2.896
   * - repair buffers
     - 0.270
     - 0.185
     - 7.366
     - 5.101
   * - spare cells
     - 0.001
     - 0.001
     - 0.021
     - 0.022
   * - total
     - 11.104
     - 9.763
     - 266.297
     - 237.361

The interpolators carry most of the saving in both workloads, and the delay
line at sign-off, where the workload leaves highpass off for a third of the
run. At 1.40625 GHz the input buffers drew 11.65 mW of the row with
sequencing on against 7.41 mW in 1.2, while the repair buffers fell from 5.60
to 2.03 mW, since repair now drives the input nets from the port buffer
rather than from repair buffers behind it. The tile's shared clock tree rose
from 9.37 to 11.47 mW at 1.40625 GHz and fell from 16.15 to 12.11 mW at
1.5 GHz. At the top the register file's gates and the
recovery stage took the own cells down by about a fifth:

.. list-table:: 1.40625 GHz top's own cells by unit (mW): sign-off, and ``make power`` with sequencing on
   :header-rows: 1

   * - Unit
     - Sign-off, 1.2
     - Sign-off, 1.3
     - On, 1.2
     - On, 1.3
   * - register file
     - 0.704
     - 0.116
     - 0.709
     - 0.111
   * - scan and select
     - 0.177
     - 0.179
     - 0.203
     - 0.205
   * - scan and select (A)
     - 0.044
     - 0.043
     - 0.051
     - 0.050
   * - scan and select (B)
     - 0.037
     - 0.038
     - 0.056
     - 0.057
   * - sequencing
     - 0.013
     - 0.012
     - 0.015
     - 0.014
   * - timestamp
     - 0.266
     - 0.238
     - 0.267
     - 0.238
   * - event FIFO
     - 0.203
     - 0.199
     - 0.256
     - 0.247
   * - results pipeline (A)
     - 0.429
     - 0.411
     - 0.458
     - 0.429
   * - results pipeline (B)
     - 0.165
     - 0.153
     - 0.510
     - 0.471
   * - event registers
     - 0.257
     - 0.167
     - 0.270
     - 0.182
   * - register port
     - 0.020
     - 0.020
     - 0.020
     - 0.020
   * - reset strip
     - 0.046
     - 0.046
     - 0.046
     - 0.046
   * - own clock tree
     - 1.471
     - 1.292
     - 1.590
     - 1.412
   * - tile clock tree
     - 0.595
     - 0.592
     - 0.595
     - 0.592
   * - input buffers
     - 0.023
     - 0.028
     - 0.019
     - 0.023
   * - output buffers
     - 0.012
     - 0.012
     - 0.016
     - 0.015
   * - hold buffers
     - 0.028
     - 0.051
     - 0.051
     - 0.047
   * - repair buffers
     - 0.045
     - 0.060
     - 0.097
     - 0.077
   * - spare cells
     - 0.035
     - 0.035
     - 0.035
     - 0.035
   * - top's own total
     - 4.572
     - 3.693
     - 5.264
     - 4.272

.. list-table:: 1.5 GHz top's own cells by unit (mW): sign-off, and ``make power`` with sequencing on
   :header-rows: 1

   * - Unit
     - Sign-off, 1.2
     - Sign-off, 1.3
     - On, 1.2
     - On, 1.3
   * - register file
     - 0.743
     - 0.125
     - 0.748
     - 0.119
   * - scan and select
     - 0.187
     - 0.195
     - 0.214
     - 0.224
   * - scan and select (A)
     - 0.049
     - 0.047
     - 0.057
     - 0.055
   * - scan and select (B)
     - 0.042
     - 0.041
     - 0.067
     - 0.063
   * - sequencing
     - 0.014
     - 0.014
     - 0.016
     - 0.016
   * - timestamp
     - 0.284
     - 0.254
     - 0.284
     - 0.254
   * - event FIFO
     - 0.223
     - 0.212
     - 0.277
     - 0.297
   * - results pipeline (A)
     - 0.458
     - 0.439
     - 0.490
     - 0.459
   * - results pipeline (B)
     - 0.177
     - 0.166
     - 0.548
     - 0.512
   * - event registers
     - 0.270
     - 0.183
     - 0.283
     - 0.202
   * - register port
     - 0.022
     - 0.022
     - 0.021
     - 0.021
   * - reset strip
     - 0.049
     - 0.049
     - 0.049
     - 0.049
   * - own clock tree
     - 1.613
     - 1.391
     - 1.738
     - 1.521
   * - tile clock tree
     - 0.631
     - 0.630
     - 0.631
     - 0.630
   * - input buffers
     - 0.027
     - 0.035
     - 0.022
     - 0.028
   * - output buffers
     - 0.014
     - 0.014
     - 0.018
     - 0.018
   * - hold buffers
     - 0.031
     - 0.043
     - 0.028
     - 0.036
   * - repair buffers
     - 0.054
     - 0.049
     - 0.072
     - 0.067
   * - spare cells
     - 0.038
     - 0.038
     - 0.038
     - 0.038
   * - top's own total
     - 4.924
     - 3.947
     - 5.602
     - 4.610


Power recovery on release 1.2's layouts
---------------------------------------

The stage was first run on the routed databases of release 1.2 (commit
e29b598, the build of record 27), so that only it and the stages after it
ran. The 17 ps that it keeps are the clock tree stage's 16 ps at 1.5 GHz
plus the flow's lead over sign-off: each ECO database of 1.2 timed afresh as
the stage times it and compared endpoint by endpoint with the sign-off
timing of record 27 gave the flow at most 0.2 ps more setup at SS and 0.3 ps
more hold at FF on every endpoint within 60 ps of its limit, at both levels
and in both grades.

.. list-table:: The stage on release 1.2's layouts
   :header-rows: 1

   * - Figure
     - Tile, 711 ps
     - Tile, 667 ps
   * - registers, port buffers, gates swapped
     - 127, 284, 1,582
     - 96, 0, 860
   * - SLVT share of the row (``make checks-vt``), 1.2 in parentheses
     - 16.6% (24.2%)
     - 21.2% (24.7%)
   * - power at TT, sign-off (mW)
     - 9.603 (9.691)
     - 11.052 (11.104)
   * - setup at SS, sign-off (ps)
     - +4.8 (+4.8)
     - +1.1 (+1.1)

At the tile of 1.2 the 127 registers saved 0.038 mW and the 1,866 gates and
port buffers 0.047 mW, 0.9% of the tile. Only 127 of the tile's 819 SLVT
registers kept 17 ps with an LVT flop, which costs about 14 ps at SS on both
its launch and its capture paths.

What gave nothing or was not adopted
------------------------------------

- Downsizing with the routing of the changed nets, on 1.2's tile: 1,813
  cells downsized saved 0.004 mW at sign-off (0.040 mW more in the smaller
  cells, 0.044 mW less in their drivers), the router moved two clock nets
  while it routed 3,974 nets again, and 119 changed cells ended under the
  kept setup. Downsizing is off.
- Register swaps in the recovery stage of this release's tile: with the port
  buffers on LVT the stage swapped 99 registers, and its check, which reads
  the constraints again, found 28 changed cells up to 13.6 ps under their 17
  ps and the worst setup 0.4 ps under its floor. Each register's clock pin
  loads its leaf of the tree, which moves the mean arrival that the port
  budgets count from. The tile's registers keep their Vt.
- A maximum clock slew of 90 ps in the tile's tree (60 ps kept): the tree
  drew 8.5% less at SS, but the tile's setup fell by 3.8 ps. The builder's
  cluster settings (48 sinks a cluster: 2.53 against 2.78 mW of clock group
  power at SS) spread the leaves further and cost the port paths. No tree
  setting was changed.
- Holding the operands of source B's gain stage while B is idle would save
  about 1.56 mW with sequencing off (record 28). It was not made, since the
  run with sequencing off meets its bar without it, and it saves nothing with
  sequencing on.
- A first top run of the stage at 1.5 GHz swapped two inverters of the
  register file's read data that later swaps on other branches left 45 ps
  under their 120 ps reserve. The stage now takes such swaps back.

Glitches are left out of every figure here. Record 30 estimates them at
0.97 mW a tile at 1.40625 GHz and 1.02 mW at 1.5 GHz, about 9% of the
tile's zero-delay power.

What was not run
----------------

- ``make power`` of build 2 at 1.40625 GHz, and of build 1 at 1.5 GHz.
- The sign-off power of the top for the intermediate builds: the top's check
  counts the tiles only from a tile run that passed in full, so the builds'
  top figures are predictions.
- Power at corners other than TT.
