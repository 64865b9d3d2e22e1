Second run of the 1.5 GHz grade: tile margins, extraction and spare flops
========================================================================

The second attempt changed three things that the first run and the review
of release 1.1 had shown, and ran ``make GRADE=1500 lane_tile lamego_trig``
at commit d92a942.

- The tile's tree stage repairs with 12 ps of setup margin and swaps paths
  under 16 ps to SLVT in this grade (``flow/lane_tile/setup.tcl``), since
  the first run lost 7 ps on the port paths from placement to the tree.
- The routed and ECO stages extract their wires with the same tool and
  rules as sign-off (record 19).
- The tile's spare flops sit behind a clock gate held off, and the tile's
  tree margin in the 1.40625 GHz grade went back to 0 (record 20).

.. list-table:: Stage figures at 667 ps, setup at SS and hold at FF, ps
   :header-rows: 1

   * - Stage
     - Tile setup
     - Tile hold
     - Top setup
     - Top hold
   * - Placement
     - -0.1
     - +3.9
     - +36.2
     - +11.6
   * - Clock tree
     - -2.2
     - +4.1
     - -17.5
     - -24.3
   * - Routing
     - +3.0
     - +2.5
     - -16.1
     - -22.5
   * - ECO
     - +3.0
     - +2.7
     - -16.1
     - -12.1

The tile met 667 ps at every routed stage, with 23.8% SLVT. At the top
every miss starts at ``event_ready``. Setup misses at the FIFO slots' clock
gates and the level bits, and hold at FF misses by 12.1 ps into
``u_fifo.level[0]``, where the ECO found only 8.7 ps of setup room for a
delay cell. The hold miss is new: the sign-off extraction shows the control
region's late clock, which the router's extraction had hidden. Flat timing
of the routed row met +18.2 ps between registers, and the worst path of the
row was ``event_ready`` at -20.6 ps.

What followed: the logic from ``event_ready`` was cut to one late select
(record 21) and its capture registers clocked ahead of the mean (record 25).
