Register revision 2 as a metal-only ECO
=======================================

Register revision 2 reads ID 0x4C540002 and adds two flags to FIFO_LEVEL: bit
8 when no event is stored and bit 9 when 16 are (*Lamego-TRIG interface*,
section Register revisions). The frozen RTL stays as it is. The change is a
patch of the RTL, model, vectors and testbench in
``eco/rev2/function.patch``, which make applies to a copy, and a gate-level
patch in ``eco/rev2/patch.tcl``, which the stage ``eco/rev2/layout.tcl``
makes on the routed base top with spare cells alone.

Figures are from ``make lamego_trig rev2`` and the proofs named below at
commit e7b0c50.

The patch
---------

Every input of the patch is the QN pin of a register: the address, the
handshake registers that make ``read_exec``, and the FIFO level. Bits 1:0 of
ID and bits 9:8 of FIFO_LEVEL change only under ``read_exec`` at address 0 or
9, where their old values are known (1, 0, 0 and 0), so each new D pin of
``read_data`` is its old net exclusive-or the condition. The patch has 24
gates: ten AND3, four NOR2, four XOR2, two NAND2, two AO22, an AOI22 and an
INV, from ten of the twelve sets in the control region. No AND3 of the strip
was needed.

The stage takes, for each gate in order, the free spare of its kind nearest
to its inputs, or for the XOR gates nearest to the register that they drive.
It moves the spare's pins off the tie net (the tie net stays dont_touch for
the spares that it still holds), destroys the wires of the 63 nets whose pins
changed and routes them alone. It then checks that all 41,608 cells keep
their master, place and orientation, extracts, and times both modes at SS
and FF.

Timing
------

The first trial missed setup by 33.2 ps at SS, from ``address[2]`` through
the read multiplexer and the XOR into ``read_data[8]``. The old path had about
20 ps of slack on its rising edge, the XOR added 54 ps with 30 um of wire to
the D pin, and the patch's loads on the address registers slowed the
multiplexer. Taking the XOR nearest to its register brought the XOR from 53
to 34 ps and the multiplexer's last gate from 56 to 41 ps. The base now keeps
a setup reserve at the 32 ``read_data`` D pins, by swapping the paths short of
it to SLVT after the clock tree and again on the routed wires. A reserve of
60 ps was not enough: the unpatched paths have their worst slack on the
falling edge, at 86.7 ps on the routed base, so nothing was swapped, while
the XOR makes the rising edge count. The reserve is 120 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Reserve
     - Patch paths, setup at SS
     - Patch paths, hold at FF
   * - first
     - none
     - -33.2 ps
     - +49.9 ps
   * - reserve
     - 60 ps after the clock tree only
     - -43.0 ps
     - +48.9 ps
   * - XOR beside its register
     - 60 ps, also on the routed wires
     - -0.9 ps
     - +44.6 ps
   * - final
     - 120 ps
     - +54.8 ps
     - +38.7 ps

After the final stage, the whole top meets setup by +5.0 ps at SS and hold by
+3.1 ps at FF in both modes, as the base does (+5.2 ps and +3.1 ps). The
router rerouted no net besides the 63.

Proofs
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - ``make equiv-rev2``: the ECO netlist against the patched RTL
     - equivalent
     - the base netlist against the same RTL: not equivalent at ``reg_rdata[0]``
   * - ``make eco-instances``: every component against the base
     - 41,608 kept, none added, removed or changed
     - one cell moved by a site and one added: fails on both
   * - ``make eco-gds-layers``: the GDS layer by layer
     - every layer up to M1 the same; M2 to M7 and V1 to V6 changed
     - one cell moved: 17 base layers differ; an unknown layer: fails
   * - ``make rev2-route-check``
     - passes, no router violation
     -
   * - ``make rev2-bench``, ``make rev2-bench-bad``
     - 13 runs pass on the copy; the frozen register file fails the ID and flag checks
     -

The GDS comparison reads both files in deep mode in about 85 s. The changed
areas are small: 19.4 um2 of M7, 4.7 um2 of M4 and 0.10 um2 of V1, for
example.

On the patched copy, the sign-off command's function checks give the same
figures as release 1.0 (``make rev2-function``): coverage 100% of lines,
mutants 28 of 30 and 17 of 20, with the same five survivors. No mutant was
drawn on the changed read line, so eleven mutants of its two lines were made
by hand, and the testbench caught all of them. The sign-off of the ECO layout
is in record 18.
