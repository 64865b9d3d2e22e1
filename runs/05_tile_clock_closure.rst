Lane tile timing after the clock tree and routing
=================================================

The tile placed at -19.2 ps and then lost more than 40 ps at the clock tree.
Every failing path starts or ends at a lateral port, and the tile's own
register-to-register paths meet at both corners (+3.2 ps setup at SS, +4.1 ps
hold at FF after routing). This record covers the clock tree and routing
stages. Placement is unchanged.

Cause
-----

The port budgets count from the clock arrival at one register near the mean,
the reference register. A port path is therefore timed between two registers
of the tile, the reference and the port register, with the late derate on one
clock path and the early derate on the other and no credit for the part of the
tree that they share. That costs 5% of both insertion delays, about 0.1 times
the mean insertion delay, at each end of every leg. With the tree in LVT and
the RTL's RVT clock gates the mean insertion delay was 207 ps at SS and 121 ps
at FF.

The RVT gates made it worse. They are slower than the LVT buffers at SS and
faster at FF, so a register behind a gate sat late at SS and early at FF
against an ungated one. The reference register was behind a gate and the
capture registers of the chain inputs were not, which cost both checks::

   Startpoint: chain2_in[16] (input port clocked by clk)
   Endpoint: gen_source[0].stage2.remote_q[0]$_DFF_P_
     110.9   clock network delay (reference register, early, FF)
     133.2   clock network delay (capture register, late, FF)
     -21.3   slack (VIOLATED)  (hold, FF)

   Startpoint: wrap2_in[0] (input port clocked by clk)
     225.8   clock network delay (reference register, late, SS)
     187.0   clock network delay (capture register, early, SS)

The routing stage also timed the layout without its extracted wires, because
the router's extraction reaches timing only through a SPEF. Read through a
SPEF, the routed tile gave -66.0 ps setup and -25.8 ps hold, not the -63.7 ps
and -20.8 ps that the stage had reported. The mean insertion delay moved from
150 ps to 207 ps at SS, and the reference register changed with it.

Port registers were not far from the mean. On the extracted wires all 1,030
registers on port paths lie within 13 ps of the mean arrival at both corners,
before and after the fix, against the 30 ps that the specification allows.
The offsets that the earlier routed report showed (a launch register at
188.7 ps against a reference register at 133.8 ps) came from the missing
wires.

Fix
---

* The routing stage writes the extracted wires as a SPEF, reads them back and
  reads the constraints again, so that the reference register and the port
  budgets follow the extracted clock arrivals, as at sign-off.
* The clock tree is built from SLVT buffers, and every clock gate is swapped to
  ``ICGx2_ASAP7_75t_SL`` before the tree is built. The mean insertion delay
  falls to 141 ps at SS and 91 ps at FF. Swapping the gates to the flavour of
  an LVT tree alone took the routed hold from -25.8 ps to -17.5 ps, and the
  SLVT tree then gained 9 ps of setup. The routed tile is proved equivalent to
  the RTL with the swapped gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Clock tree, setup WNS at SS (ps)
     - -66.9
     - -55.7
   * - Clock tree, setup TNS at SS (ps)
     - -71,008
     - -50,301
   * - Clock tree, hold WNS at FF (ps)
     - -26.4
     - -18.5
   * - Routing, setup WNS at SS (ps)
     - -66.0 (-63.7 without the extracted wires)
     - -54.6
   * - Routing, setup TNS at SS (ps)
     - -65,366
     - -44,116
   * - Routing, hold WNS at FF (ps)
     - -25.8 (-20.8 without the extracted wires)
     - -17.5
   * - Routing, timed in OpenROAD from the routed DEF and SPEF, one corner a session, setup / hold (ps)
     - -65.2 / -21.3
     - -52.5 / -13.6
   * - Mean insertion delay, SS / FF (ps)
     - 207 / 121
     - 141 / 91
   * - Port registers from the mean arrival (ps)
     - -10 to +10
     - -13 to +10
   * - Cells, utilization
     - 25,383, 63.4%
     - 25,365, 62.9%
   * - SLVT share, hold cell area
     - 19.7%, 3.70%
     - 20.3%, 3.32%
   * - Router violations
     - 0
     - 0

The flow's session and the OpenROAD session choose different reference
registers, so their figures differ by a few ps. Sign-off extracts the wires
again and was not run.

Other settings were tried on the same placement. Each traded hold for setup,
so none was kept.

.. list-table::
   :header-rows: 1

   * - Variant (routed)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - LVT tree, gates swapped to ``ICGx2_ASAP7_75t_L``
     - -63.8
     - -17.5
   * - SLVT tree and gates (kept)
     - -54.6
     - -17.5
   * - Gates ``ICGx4_ASAP7_75t_SL``
     - -52.2
     - -23.8
   * - ``BUFx16f_ASAP7_75t_SL`` allowed in the tree
     - -48.6
     - -32.8
   * - Larger scan flops allowed in repair (+3.3% area)
     - -48.0
     - -28.7
   * - Skew bound of 25 ps, or hold margin of 0 ps
     - -54.6, -53.7
     - -17.5, -17.4

What remains open
-----------------

The remaining misses are set by the port budgets and the tile's structure, not
by the tree.

Input capture. A lateral input must reach its register within 99 ps - 23 ps
of setup - 14 ps of derate on the insertion delays = 62 ps at SS, and no
sooner than 10 ps + 8 ps of uncertainty + 7 ps of hold + 9 ps of derate = 34 ps
at FF. The shortest input path (the pin, the slot select and the flop) takes
about 50 ps at SS and 14 ps at FF, and every delay cell is two to three times
slower at SS than at FF. No path meets both, so hold repair puts 60 to 110 ps
of delay cells on the wrap and results inputs and their setup fails::

   Startpoint: result_in[91] (input port clocked by clk)
   Endpoint: results.hold_first[46]$_DFF_P_
     HB1xp67 23.5, HB1xp67 26.0, HB3xp67 60.9
     -52.5   slack (VIOLATED)

The chain inputs of stages 1, 2 and 4 have 16 to 140 ps of setup slack, but
their slot select is shared with the wrap input of the same slot, so the
delay cells sit behind the select and the wrap side pays for them. The
remaining hold misses (-17.5 ps) are on these paths.

Launch to the wrap outputs. The flop's clock to output (58 ps), the local
choice between the own value and the lane 8 register (NOR2 and AO21, 33 ps),
the boundary cell (25 ps) and a buffer to the pin (23 ps) take 139 ps against
the 115 ps launch budget. The clocks take 30 ps more. The lane 8 register of
source B sits behind two clock gates, 10 ps after the mean, and the rest is the
derates on both clock paths, less 5 ps for the part of the tree they share::

   Startpoint: gen_source[1].stage4.wrap.hold[50]$_DFF_P_
   Endpoint: wrap4_out[114] (output port clocked by clk)
     164.8   clock network delay (launch, late, SS)
     129.2   clock network delay (reference register, early, SS)
     -54.6   slack (VIOLATED)

Feedthroughs. Where hold repair buffered an input's stem, the feedthrough on
the same net passes the delay cell too (``wrap2_in[26]`` to
``wrap2_out[10]``, -26.5 ps). The feedthrough bound also adds the mean
arrival at the late derate, while the input counts from the reference
register's own late arrival, which differs by a few ps.

Closing these needs a change of the port budgets or of the RTL. The skew term
of a leg (56 ps at SS, 38 ps at FF) counts OCV on the whole unshared tree of
two tiles eight apart, their own insertion delays included, and each tile's
own check counts the derates on its insertion delay again. Counting the
tile's share once would give back about 14 ps at SS and 9 ps at FF at each
end, which is less than the misses. Removing the local choice from the launch
path needs a register that holds the own value in source lanes and the lane 8
value in lane 8, without adding a cycle. Neither was made here, and the port
budgets are those of the sign-off configuration.

Not checked
-----------

The full sign-off run was not made on this layout. The shift mode is timed at
placement only. The top's placed flow, its checks and its flat timing with
ideal clocks pass on the new tile. In the top's clock tree stage the tile
registers are clocked about 720 ps after the clock pin at SS, and flat timing
with propagated clocks misses by up to 274 ps on the legs from lane 8 to
lane 0. That stage was not run on the earlier tile here, so the change at the
top is not measured.
