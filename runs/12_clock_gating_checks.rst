Clock gating checks of source B
===============================

Before this run no testbench run looked at a gated clock, so every clock gate
enable of source B whose fault changes no output survived the mutant check as
a gate that merely runs too often or misses the flush. At commit a49d618 the
top's sign-off mutant check left three such survivors (23, 28 and 90) beside
mutants 93 and 104.

Checks
------

Commit c9e39b8 adds the clock gating checks to every run of
``tb/run_bench.sh``. A probe in each clock gate cell reports the pulses of its
clock, and the gating module works out from the CONTROL and APPLY writes at
the register port which samples are valid for source B. From the tile
pipeline's register table it knows the cycle in which each gated register
group takes a sample, so it fails a run when a gate of source B pulses with
sequencing off, when a lane 8 hold gate pulses in another tile, and when a
gate pulses with no valid sample behind it, or stays off while one passes or
during the flush. The thirteen runs pass, with 737 gates under check in every run::

   gating: 737 clock gates under check in 16 tiles and the control region
   gating: 4885 cycles checked, 3192 of them with source B off, 1300239 of 1902376 clock edges of source B registers gated off
   FIGURE source_b_edges_gated_pct 68.3

The probes were first bound in the sign-off bench itself. Sign-off's design
check then failed on ``bench/inside`` (``bind ICGx1_ASAP7_75t_R``), and its
mutant check stopped at the run without a mutant. The flattened netlist that
it simulates has no hold gates outside lane 8, whose registers drive nothing
since commit 295327c, so the gating module found a tile without all its
gates::

   BENCH FAIL: no clock gate for 'B stage1 hold_gate' in tile 0 (cycle -1, run workload)

The probe file is therefore compiled by ``tb/run_bench.sh`` alone, as
the timestamp run's testbench is, and the sign-off runs print that clock
gating is not checked.

Mutants
-------

The sign-off figures are unchanged, since the sign-off bench binds no probe.
The tile's own check shows seven more survivors, all gate enables. A copy of
each of the ten, made by hand in a private copy of commit c9e39b8 and never
committed, was run with ``tb/run_bench.sh rounding workload``. Seven fail
both runs, because a gate stays off in the flush or a lane 8 hold gate runs
in every tile. Top mutant 28 and tile mutants 27 and 107 fail the workload
alone, since their step gates run only while the stage clock does.

.. list-table::
   :header-rows: 1

   * - Figure
     - a49d618
     - c9e39b8
   * - Top, sign-off mutants over all modules / control logic
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - Tile, sign-off mutants over all modules / control logic
     - not run
     - 28 of 30 / 15 of 20
   * - Top survivors
     - 23, 28, 90, 93, 104
     - 23, 28, 90, 93, 104
   * - Tile survivors
     - not run
     - 12, 27, 91, 92, 107, 109, 111
   * - Gate survivors caught by a run of ``tb/run_bench.sh``
     - none
     - all ten, top 23, 28, 90 and tile 12, 27, 91, 92, 107, 109, 111
   * - ``FIGURE source_b_edges_gated_pct`` (workload)
     - not measured
     - 68.3

The runs behind the table::

   signoff run signoff/lamego_trig.toml --only design,bench,mutants -j 3      # a49d618, private copy
   signoff run signoff/lamego_trig.toml --only lock,design,bench,mutants -j 3 # c9e39b8
   signoff run signoff/lane_tile.toml --only lock,design,bench,mutants -j 3   # c9e39b8
   tb/run_bench.sh                                                            # c9e39b8

The thirteen runs of ``tb/run_bench.sh`` took 10.3 s together at c9e39b8,
where twelve runs without the checks took 8.0 s at 5dd8555.

Each check of the gating module, and each of its guards for missing probes, a
renamed gate and an undecided apply boundary, was seen to fail on a bad input
(*Lamego-TRIG testbench*, section Clock gating). Mutants 93 and
104 keep their reasons, and 104 is caught by the timestamp run.

Not checked
-----------

The ten gate survivors stay in the sign-off figures, because the checks that
catch them reach inside the design. The remote register of a lateral stage
follows the local sample's gate, while the specification gives it the remote
value's valid bit. In lanes 0 to d - 1 the two differ at the ends of a B run,
where the product forced to zero hides the difference, and the checks accept
the shared gate. The configuration and FIFO gates are not judged. Four guards
never failed: an APPLY acknowledged after its boundary, a run with no edge
checked, more gates than the module holds and a workload with no edge of
source B.
