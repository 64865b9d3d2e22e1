Register port: acknowledged requests over a reset
=================================================

Fault
-----

*Lamego-TRIG interface*, section Register port, says that every request is
acknowledged at most once, and section Accesses and resets that a request
acknowledged before either reset is complete. The register side of the port
kept no record that the request on ``reg_req`` had been acknowledged. Both
resets cleared ``reg_ack``, and once both domains were out of reset the port
took a ``reg_req`` still held high as a new request: the write was executed
and acknowledged a second time, and a request that the host raised as soon
as it saw ``reg_ack`` low could take that acknowledgement and be lost.

Mend
----

Commit 7b84779. The register side holds a mark, ``acknowledged``, that is set
when ``reg_ack`` rises and cleared only when the port samples ``reg_req``
low. Neither reset clears it, and the port starts an access only for a
request without the mark. A request that was never acknowledged, held or
raised over a reset, is executed once after both resets, as before. The port
has no ``SOURCES`` parameter, so the mend is the same at both values.

Test
----

The vector generator writes the case ``reset_linger`` (seed 1515) with the
testbench host's linger option, which keeps ``reg_req`` and the command up
after ``reg_ack`` until a given cycle and fails the run on a second
acknowledgement:

- a write of HOLDOFF = 100, acknowledged, then ``rst_n`` low for 5 cycles
  with the request held until well after both domains are out of reset; the
  read that follows gives the reset value;
- a write of HOLDOFF = 200, then ``reg_rst_n`` low for 7 cycles, one
  ``reg_clk`` period over one rising edge; the read gives 200;
- a write of A_HIGH = 0x3EB, then ``reg_rst_n`` low for 21 cycles, three
  ``reg_clk`` periods; the read gives 0x3EB.

The bench changes ``reg_rst_n`` at falling edges of ``reg_clk`` only, so no
pulse shorter than a ``reg_clk`` period was simulated.

On the RTL before commit 7b84779 the run fails with a second acknowledgement
for the access to 0002 at cycle 199 (``make checks-linger-bad`` keeps that
failure in the project's checks, on a copy of the RTL whose start condition
lacks the mark), and each reset
alone fails too. On the mended RTL it passes with every other run, and the
four-state reset check (``make checks-xcheck``) passes.

The sign-off bench takes at most twelve runs. ``reset_linger`` takes the
place of ``midstream`` among the sign-off runs of both levels' design
descriptions; ``midstream`` stays in ``tb/run_bench.sh`` and
``make checks-bench``.

Power recovery at 1.5 GHz
-------------------------

The new top of the 1.5 GHz grade at first failed the power recovery stage's
hold floor: its 68 register swaps moved the mean arrival that the port
budgets count from, and the shift-mode hold from ``scan_in[0]`` fell under
the floor at SS and FF. Commit 2016e23 keeps that grade's registers on their
Vt in the stage, as the 1.40625 GHz stage already does when its port floor
is missed. On this build the 1.40625 GHz top's stage swapped 26 registers,
47 port buffers and 260 other cells to LVT, and the 1.5 GHz top's 453 other
cells and no register or port buffer.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit e53cca9 with the testbench
guide's edit of dd8707c, whose tree is that of commit 494f8cd, on an empty
build folder, four sign-off jobs for each run, both grades side by side. It
rebuilt both levels of both grades, ran the project's checks and the
sign-off command on each level, and compared the grades' pins. It started at
09:45 and ended at 12:15 (150 minutes). Excerpts are in
``signoff/record34_*.txt``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - IR drop
   * - ``signoff/lane_tile.toml`` (711 ps)
     - PASS, 27 checks
     - +6.0 ps
     - +3.1 ps
     - 8.94 mW
     - as record 33
   * - ``signoff/lamego_trig.toml`` (711 ps)
     - PASS, 29 checks
     - +16.0 ps (``event_ready`` to ``u_control.u_fifo.level[3]``)
     - +3.2 ps (``sample_data[105]`` to ``tile[13]``)
     - 146.80 mW (own cells 3.80 mW)
     - 0.36% VDD, 0.26% VSS
   * - ``signoff/lane_tile_1500.toml`` (667 ps)
     - PASS, 27 checks
     - +1.6 ps
     - +2.4 ps
     - 9.76 mW
     - as record 33
   * - ``signoff/lamego_trig_1500.toml`` (667 ps)
     - PASS, 29 checks
     - +9.8 ps (``event_ready`` to ``u_control.u_fifo.level[1]``)
     - +3.7 ps
     - 160.20 mW (own cells 3.99 mW)
     - 0.42% VDD, 0.30% VSS

The tiles' RTL and flow did not change; their figures equal record 33's, and
their pictures rebuild as the same files. The top's function checks: bench
16 of 16, coverage 100% of lines and 97.8% of branches, mutants 29 of 30 and
16 of 20 in control, survivors 24, 90, 92, 108 and 109, with 23 and 104
proved equivalent and 96 set aside (the testbench guide, section Surviving
mutants). These were run on the same tree after the sign-off:

- ``make release-views`` at 1.40625 GHz: eleven figures within 10 ps of
  release 1.2; the latest ``clk`` register at FF is 11.6 ps later (342.3
  against 330.7 ps) and is listed open. The flat skew check names registers
  of the control region's strip as both the latest and the earliest ``clk``
  registers at SS and FF (skew 57.0 ps at SS, 59.5 ps at FF, against 44.7
  and 37.6 ps in release 1.3). At 1.5 GHz: eleven within 10 ps, the latest
  ``clk`` register at SS +13.5 ps, listed open as before.
- The skew check passes in both grades: tile pins spread 3.4 and 2.6 ps at
  SS (2.6 and 2.4 ps at FF), port registers within 7.2 and 15.3 ps of their
  mean at SS.
- ``make lamego_trig-event-ready``: +15.3 ps at 1.40625 GHz and +8.8 ps at
  1.5 GHz, both into ``u_control.u_fifo.level[3]``.
- Flat timing of the row: +12.2 and +16.8 ps between registers, +101.2 and
  +55.6 ps across a tile boundary.

Not run on this build: ``make power``, ``make power-bars`` and the power by
unit. The top's sign-off power meets its bar of 146.85 mW by 0.05 mW at
1.40625 GHz; the top's own cells draw 0.13 mW more than in release 1.3, which
no power run by unit of this build breaks down. The cause of the later strip registers was not traced beyond the
skew check's report, and no tree change was tried.
