Timestamp high bits, paused triggering and two listed weaknesses
================================================================

This record covers three verification items on the RTL: the TIME_HI latch
that no sign-off run could reach, the outcome of switching trigger enable off
while a sequence is armed, and two weaknesses of the project's checks that
stay listed. Figures are from commit 4d564d0 unless a row names another tree.
The mutant runs were made in a clean export of the named tree, with
``signoff run signoff/lamego_trig.toml --only design,bench,mutants -j 3``, and
the testbench runs with ``tb/run_bench.sh`` and ``BENCH_JOBS=3``.

Timestamp bits 47:32
--------------------

The mutant that keeps the TIME_HI latch from loading on a TIME_LO read
survived every earlier run. TIME_HI holds bits 47:32 of the timestamp, which
stay 0 for the first 2^28 cycles after reset, and the register map has no way
to load or preset the counter. On the chip a tester loads it through the scan
chains after the flush. The RTL has no stitched chains, and the sign-off bench
may not reach inside the design, so the new timestamp run uses a testbench of
its own around the top-level one. It deposits both cycle counters of the
control region (the register file's ``now`` and the event stamp's
``data_cycle``) in cycle 0, after checking that they still hold their reset
values. The model and the case generator take the start value (2^44 - 1024)
from the case, so the timestamp wraps from 2^48 - 1 to 0 in cycle 1024, and
the run checks event timestamps, TIME_LO, TIME_HI and the apply stamps on both
sides of the wrap::

   run timestamp: cycle counters at ffffffffc00 in cycle 0
   cycle 46: cycle counters loaded with ffffffffc00
   run timestamp: 421 events made, 421 delivered and compared, 0 dropped, 16 register accesses

On a copy of the RTL with the latch condition stuck at 0 the run fails at the
first TIME_HI read::

   FAIL  timestamp  226 ms: BENCH FAIL: read of 0007 gave 00000000, model 0000ffff (cycle 689, run timestamp)

The sign-off mutant check still counts this mutant as a survivor, since the
timestamp run is not among the sign-off runs. After the tile bus wiring of
commit 295327c it is mutant 104 of the draw, where it was 105 before.

Trigger enable off while armed
------------------------------

The specification left this case undefined. In the RTL the hysteresis scan
ANDs every trigger with the enable before the select, and the sequencer's
armed flag clears only on reset, with sequencing off or when an event is made,
and sets only on an unmasked A trigger. With triggering off no trigger reaches
it, so the flag holds. The behaviour is deterministic, cannot lock up, and has
a defined way out (CONTROL = 0 clears the sequence), so it is taken as the
specified outcome. The specification (Masks, sequencing and select), the
interface description (Register map, and Cases that meet on one resource) and
the model now say that the sequencer pauses with its state, that the first B
trigger after triggering is on again makes the event of an armed sequence,
and that A triggers arm nothing while triggering is off.

The twelve sign-off runs are the most that sign-off's bench allows, so the
directed case went into the restart run rather than a run of its own. After
the restart run's own check, A arms the sequence, CONTROL = 2 pauses
triggering, B crosses with no event, CONTROL = 3 resumes and the next B
crossing makes the event. An A trigger while paused arms nothing, and
CONTROL = 0 drops an armed sequence. Cases written from a model with a fault
make the run fail::

   --fault enable: BENCH FAIL: event_trigger low, model event timestamp 24744 fraction 45 source 1 ... (cycle 1621, run restart)
   --fault pause:  BENCH FAIL: event_trigger high with no event in the model (cycle 1877, run restart)

Weaknesses that stay listed
---------------------------

The four-state reset check was run on a copy of the RTL without the reset of
the recursion loop registers (``sum_q``, ``carry_q`` and ``result``), and it
passed as it does on the RTL, with 3,391 cycles checked and no unknown output.
All thirteen testbench runs pass on that copy too. The flush runs with every
coefficient at 0, which clears the loop, so no check shows that the loop reset
is needed.

The equivalence checker's open verdict on a deep fault at the top was not run
again. The recorded runs of the swapped ``u_control.u_select.event_source``
flop ended without an answer after 600 s of a 900 s budget, and after 260 s of
a 300 s budget with both resets named. Both items are listed in the testbench
README, and the first one also in the design review results.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - c9374f6
     - RTL of 5dd8555, tests of 05368cd
     - 4d564d0
   * - Mutants caught, all modules
     - 27 of 30
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20
     - 17 of 20
   * - Survivors
     - 0, 29, 32, 90, 93, 105
     - 0, 29, 32, 90, 93, 105
     - 23, 28, 90, 93, 104
   * - TIME_HI latch mutant
     - survives
     - survives in sign-off, caught by the timestamp run
     - survives in sign-off, caught by the timestamp run
   * - Sign-off bench runs, wall time in all (s)
     - 
     - 5.2
     - 4.2
   * - Coverage, lines and branches
     - 100% and 99.5%
     - 
     - 100% and 99.5% (217 of 218)
   * - ``tb/run_bench.sh``, all runs (ms)
     - 
     - 8,591 (13 runs)
     - 8,722 (13 runs)

The second column is a tree that was never committed as such, the RTL before
the tile bus wiring with the tests of this work. Its mutant draw is the one
of c9374f6, and mutant 109 of that draw stays caught by the longer restart
run. The two new survivors at 4d564d0 (23 and 28) are clock gate enables of
source B whose extra or missing loads no output can see, and are judged in
the testbench README.

The coverage figure at 4d564d0 comes from ``--only coverage`` in the same
export, and the one branch left is the test-mode bypass of the reset
synchronizer. Not checked for this record: the timestamp run in the
four-state simulator, and the gate-level runs of the sign-off command.
