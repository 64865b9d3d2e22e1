The 1.40625 GHz layouts timed at 667 ps
=======================================

Before anything was changed for the 1.5 GHz grade, the layouts of the
1.40625 GHz grade were timed at 667 ps to see which path classes would miss
and by how much. The layouts are those of commit 86daebc (register revision 2
folded into the sources), built by ``make ci-flow``. They were timed by
``scripts/flat_timing.tcl`` with ``PERIOD_PS=667`` and ``FLAT_CLASSES=60000``,
which sorts the worst path to every endpoint into a class and reports the
worst of each. The placed row is the top's placed netlist with the final
tiles and ideal clocks. The routed row is the top's final netlist with every
tile's, on extracted wires, with propagated clocks. The same run at 711 ps is
given for comparison. Setup is at SS with 21 ps of uncertainty and 5% OCV.

.. list-table:: Worst setup slack by class, ps
   :header-rows: 1

   * - Class
     - Routed, 711 ps
     - Placed, 667 ps
     - Routed, 667 ps
   * - Interpolator (division steps)
     - +6.1
     - -34.0
     - -37.9
   * - Lateral stages within a tile (multiply-add)
     - +9.4
     - -21.4
     - -34.6
   * - Recursion loop
     - +11.5
     - -19.8
     - -32.5
   * - Top's control
     - +19.1
     - +6.3
     - -24.9
   * - ``event_ready`` into the FIFO level
     - -7.4
     - +35.5
     - -51.4
   * - Event ports
     - +97.1
     - +77.0
     - +53.1
   * - Sample ports
     - +115.9
     - +186.8
     - +71.9
   * - Wrap legs
     - +136.0
     - +121.7
     - +92.0
   * - Results across tiles
     - +140.5
     - +121.6
     - +96.5
   * - Lateral legs across tiles
     - +151.2
     - +143.3
     - +107.2
   * - Tiles into the control region
     - +174.6
     - +170.6
     - +130.6

Causes
------

Every class inside a tile lost the whole 44 ps. The tile was repaired only
until it met 711 ps, so at 667 ps its worst paths are those that ended just
above zero. The interpolator's worst path is the second division step,
``interpolator.second_divisor`` to ``interpolator.third_remainder``. The
multiply-add's is the carry-propagate add with rounding and saturation,
``stage4.mac.sum_q`` to ``stage4.mac.result``. The recursion's is its loop,
``recursion.carry_q`` to ``recursion.result``. None of these was timed at
667 ps by synthesis or repair, so the first attempt is the flow at 667 ps
before any change to the RTL.

The lateral legs that cross tile boundaries keep 92 ps or more. Their budget
in the tile's constraints (launch 158 ps, 55 ps for each feedthrough tile,
capture 130 ps) adds up to the whole period less the uncertainty, so it must
be split again for 667 ps. The feedthroughs measured 51 ps on the routed
tile, so the split keeps 51 ps and takes 8 ps from both launch and capture
(150 ps and 122 ps). The constraints of the tile give the derivation.

The top's control misses on the 44-bit data cycle counter of the event
builder, ``u_event.data_cycle``, which was also repaired only to 711 ps.

``event_ready`` misses in two ways. Flat timing counts the port's input
delay from the mean clock arrival of every register of the row, about 40 ps
later than the top's own registers, so it misses already at 711 ps. At 667 ps
the top's own timing also loses the 44 ps. The logic from the port to the
FIFO level is the subject of a record of its own.

The sample and event ports keep over 50 ps at 667 ps and need nothing.

Not run: hold at 667 ps (the period does not change hold), the tile alone
against its port budgets (the flat row times every tile path on the same
wires), and any corner other than SS.
