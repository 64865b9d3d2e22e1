# Lamego-TRIG

Lamego-TRIG is the filtered trigger path of a real-time oscilloscope acquisition ASIC. It takes sixteen 8-bit samples
every cycle, runs two first-order filters on every sample as a look-ahead recursion, finds threshold crossings with
hysteresis, interpolates each crossing to 1/64 of a sample, and reports time-stamped events 29 cycles after the sample.
It is hardened in ASAP7 as one top level, `lamego_trig`, that holds sixteen copies of one hard macro, the lane tile
`lane_tile`, in a row. The chip places four copies of the top, one for each input channel. Two speed grades are built
from the same sources: 1.40625 GHz (711 ps, 22.5 GS/s) and 1.5 GHz (667 ps, 24 GS/s). They have the same function, the
same latency, the same pins and pin order and the same outlines, so either drops in for the other.

![The routed top level of the 1.5 GHz grade at commit f76f228: sixteen lane tiles from lane 0 (left) to lane 15 under the M7 straps, the clock trunk and sample pins along the bottom, the control region at the right end](runs/img/lamego_trig_1500_route.png)

**Main is release 1.3 with the register port's mark of acknowledged requests, and is signed off in both grades.** A
request acknowledged before either reset is no longer executed or acknowledged again while `reg_req` stays high
(*Lamego-TRIG interface*, section Accesses and resets). The top's clock tree hangs the control region's strip sinks
from the control branch and aims the tile pins at one insertion, so that the 1.40625 GHz clock views lie within 10 ps of
release 1.2's in all twelve figures, as in release 1.3. `make signoff SIGNOFF_FLAGS=--record` on the tree of commit
f76f228 gives SIGNOFF PASS at both levels of both grades (record 35, `runs/35_strip_band.rst`, excerpts
`runs/signoff/record35_*.txt`); the tiles are those of release 1.3. It was not a release run.

**Release 1.3 is commit e2edf77 and is signed off in both grades.** It is a lower-power drop-in replacement of release
1.2 with the same function cycle for cycle, latency, outlines, pins and pin order. The release run, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of e2edf77 with an empty build folder and the locked files beside it
(record 33), gives SIGNOFF PASS with the release bars at both levels of both grades in 149 minutes.

Release 1.3 meets every power bar in both grades: `make power` at most 0.92 of release 1.2 with sequencing off and on,
and the top's sign-off power at most 0.92 of release 1.2's, the 1.40625 GHz grade by 0.18 mW. Its clock views lie within
10 ps of release 1.2's, but for one figure of the 1.5 GHz grade: the latest `clk` register at SS, a tile register, is
13.7 ps later (below). The first release run of 1.3, at commit 351b2f3 (record 31), failed the top's `rtl` check and
stopped the 1.5 GHz grade before its sign-off; commit 5b4614c fixed the first and d0a5940 the second.

The table gives each target on main, from the build of record 35 (commit f76f228): the sign-off figures, and from the
same build flat timing, skew, the clock views, `event_ready`, `make power`, the spare distances, the SLVT share and
the hold buffers. The tile's size and utilization are those of its layout, which main keeps from release 1.3. Release 1.2's power is
beside.

| Target | Specification | 1.40625 GHz (711 ps) | 1.5 GHz (667 ps) |
|---|---|---|---|
| Power under `make power`, one copy with every lane once | at most 0.92 of release 1.2: 109.88 and 220.39 mW (1.5 GHz: 126.78 and 250.14 mW) | 102.9 and 219.9 mW with sequencing off and on (1.2: 119.4 and 239.6) | 114.1 and 241.9 mW (1.2: 137.8 and 271.9) |
| Power at sign-off, the top | at most 0.92 of release 1.2: 146.85 mW (167.98 mW) | 146.74 mW: each tile 8.94 mW, the top's own cells 3.74 mW (1.2: 159.62, 9.69 and 4.57) | 160.16 mW: each tile 9.76 mW, own cells 3.95 mW (1.2: 182.59, 11.10 and 4.92) |
| Main clock at SS, setup | worst slack at least 0 | sign-off +18.8 ps at the top (`event_ready` into `u_control.u_fifo.level[2]`), +6.0 ps at the tile against its port budgets; flat routed row +12.2 ps between registers, +101.1 ps on the worst path across a tile boundary | sign-off +11.5 ps at the top (`event_ready` into the FIFO head slot's clock gate enable), +1.6 ps at the tile; flat +16.8 ps between registers, +55.5 ps across a tile boundary |
| Hold at FF, both modes | at least 0 | sign-off +3.8 ps at the top, +3.1 ps at the tile | sign-off +3.9 ps at the top, +2.4 ps at the tile |
| Clock insertion and skew | at most 650 ps and 120 ps to every flop | 507.1 ps and 51.6 ps at SS (343.3 and 40.9 ps at FF), flat | 509.8 ps and 43.4 ps at SS (346.2 and 32.1 ps at FF), flat |
| Tile clock pins | within 5 ps | 2.4 ps at SS, 1.8 ps at FF | 2.6 ps at SS, 2.4 ps at FF |
| Port registers | within 30 ps of the mean | 7.6 ps at SS, 12.0 ps at FF, flat | 15.6 ps at SS, 15.4 ps at FF, flat |
| Clock views against release 1.2 (`make release-views`) | `clk` and `reg_clk`, earliest, latest and port registers' mean, within 10 ps at SS and FF | all twelve within 10 ps | eleven within 10 ps; open: latest `clk` register +12.8 ps at SS, a tile register |
| `event_ready`, worst path from the port, which ends in the FIFO level | met at both grades | +18.8 ps at sign-off into `level[2]`, the top's worst setup path (+18.1 ps by `make lamego_trig-event-ready`) | +11.5 ps at sign-off to the head slot's gate enable, the top's worst setup path (+11.2 ps there and +16.1 ps into `level[1]` by `make lamego_trig-event-ready`) |
| Sample-to-event latency | constant, at most 30 cycles | 29 on every event | 29 on every event |
| Throughput | 16 samples a cycle | 16 (22.5 GS/s) | 16 (24 GS/s) |
| Tile size | about 19,000 cells (limit 57,000) | 19,939 synthesized, 25,950 routed with buffers and spares | 20,606 synthesized, 27,118 routed |
| Tile utilization | 62% | 61.5% at placement, 64.8% routed | 64.1% at placement, 66.8% routed |
| Outline, pins and pin order | as release 1.2 (`make release-pins`) | the same as release 1.2 at both levels | the same as release 1.2 at both levels |
| Spare cells | a whole set near every register | tile within 13.9 um of each kind (limit 15 um), top within 46.5 um (limit 50 um) | tile within 14.0 um, top within 47.2 um |
| SLVT share | at most 35% of instances | 18.2% of the whole row, tile 18.6% (1.2: 23.7% and 24.2%) | 19.8% of the whole row, tile 20.2% (1.2: 24.2% and 24.7%) |
| Hold buffers | under 7% of cell area | 2.84% of the whole row, tile 2.81% | 2.83% of the whole row, tile 2.79% |
| Static IR drop | 1.5% a level | tile 0.62%, top 0.36% | tile 0.48%, top 0.33% |
| Router violations, DRC and LVS | none, clean | 0; clean beside the kit's stock markers; LVS passes at both levels | 0; clean beside the kit's stock markers; LVS passes at both levels |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | top 100% of lines and 97.8% of branches (222 of 227), tile 100% and 98.4% (60 of 61); mutants 29 of 30 and 16 of 20 at the top and at the tile | the same RTL and testbench, the same figures |
| Glitch power, not counted above | not set | 0.95 mW a tile at TT, 9.3% of its zero-delay power (record 30) | 1.02 mW a tile, 9.1% |

## Release 1.3

Release 1.3 is commit e2edf77, a lower-power replacement of release 1.2 in both grades (`doc/release.rst`):

- register clock gates on the interpolators, the sample delay line, the register file and the event word, each with its
  test enable on `scan_en`; the register file holds each source's staged settings as packed registers of its own;
- a power recovery stage after routing that swaps SLVT cells to LVT wherever every path through them keeps 17 ps;
- the tile's port buffers on LVT and sized to need in the 1.40625 GHz grade;
- clock trees that hold release 1.2's views: the tile's capture registers ahead of its mean, a hand-built register port
  tree hung from a buffer at its pin, the top's trunk apart from the tile tree, and a control region whose strip sinks,
  synchronizer stages and clock gates are placed and delayed to keep its registers together (record 32);
- the checks and reports of the release: `make release-pins`, `release-views`, `power-bars`, `power-units`,
  `power-glitch` and `lamego_trig-event-ready`.

The power record is record 29 (`runs/29_power_recovery.rst`), after the measurement of release 1.2 in record 28, and
record 30 estimates the glitch power that both power figures leave out. Record 32 gives the fixes after the first
release run (record 31), and record 33 the release run. The design review's rows for this release are in
`doc/design_review.rst`. No limits file changed and nothing new is locked, so release 1.2 (e29b598) still rebuilds
beside the same lock; its release run was not repeated for this release.

Open items on main: `tb/pending` lists no row of the sign-off command, and four rows of the project's own figures: one
of the clock views, and the 1.5 GHz tile's setup at placement, after its clock tree and in its hold ECO's own timing.

- At 1.5 GHz the views' latest `clk` register at SS is 12.8 ps later than release 1.2's (479.6 against 466.8 ps; 13.7 ps
  in release 1.3). Both the earliest and the latest register of that grade's views are tile registers: the 1.5 GHz
  tile's own view puts its registers 109.7 to 159.0 ps after its clock pin, and the top's own registers all lie between.
  Against release 1.2 the latest tile register has come 16.7 ps nearer the flat port registers' mean, so a shift of the
  whole tree brings both within 10 ps only in a window 3.3 ps wide, at which the clock stage does not aim (record 35). A
  chip tree balanced on the views' means or earliest paths still fits; one that balances on the latest path at SS sees
  the 12.8 ps.
- After its clock tree the 1.5 GHz tile reads -9.2 ps on its port budgets on placement parasitics, and its hold ECO
  -2.5 ps in the flow's own timing, which reads the budgets again; the tile's sign-off passes with +1.6 ps (+1.1 ps in
  release 1.2). The power recovery stage leaves every port path of the 1.5 GHz tile as the tree stage left it, so it
  spent none of that room.

Known weaknesses, each listed with what was run:

- The top's sign-off power at 1.40625 GHz meets its bar by 0.11 mW on main (146.74 against 146.85 mW; 0.18 mW in
  release 1.3), since the tile at sign-off is lane 8 and counts sixteen times. `make power` with sequencing on meets its
  bar by 0.46 mW (219.93 against 220.39 mW); `make power-bars` passes in both grades on the build of record 35.
- The registers that `event_ready` reaches are no longer moved up the clock tree: no buffer above them lies within 15 ps
  before the mean, so they are clocked 9 to 12 ps after it on the tree stage's estimate, where hold padding at FF can
  reach their paths. `event_ready` keeps +18.8 ps into the FIFO level at 1.40625 GHz and +11.5 ps to the head slot's
  gate at 1.5 GHz at sign-off on main (+39.6 and +24.0 ps in release 1.2), and the tops' hold at FF passes (+3.8 and
  +3.9 ps).
- The power recovery stage takes back all its register swaps when a hold path from an input port misses its floor. On
  main the 1.40625 GHz top's stage swaps 29 registers and 2 port buffers to LVT, and the 1.5 GHz top's none of either:
  that grade's stage keeps registers on their Vt, since its 68 register swaps moved the port budgets' mean and the
  shift-mode hold from `scan_in[0]` fell under its floor at SS and FF.
- The tile's partition model drives each input with an SLVT BUFx4f, while the 1.40625 GHz grade's port buffers start on
  LVT and are sized to need. Every output keeps the model's 50 ps transition limit, and the flat timing of the row,
  which reads the real buffers, meets every leg.
- The hold ECO lets the router reshape a clock net's wires where its pins and cells stay; the flat skew check and the
  views then time the tree on its new wires.
- The mutant survivors are those of the testbench guide's section Surviving mutants (mutant 92 of the top, the register port's loaded flag's reset value, is caught
  by no run), and the four-state check does not show that the recursion loop reset is needed, as in release 1.2.
- Both power figures leave glitches out, about 1 mW a tile (record 30).
- The register port's mark of acknowledged requests (record 34) is tested at `SOURCES` = 2 only; the port has no
  `SOURCES` parameter, and no run at `SOURCES` = 1 was made. The testbench changes `reg_rst_n` at falling edges of
  `reg_clk` only, so no pulse shorter than a `reg_clk` period is simulated.

Not run for this release: corners other than SS, TT and FF; power at corners other than TT; IR drop with the chip's
bumps; mirrored placements of the top; the flat timing of four copies on the chip; and the shift-mode hold of the scan
inputs and the removal of the reset pins for the integration guide.

## Release 1.2 (history)

Release 1.2 is commit e29b598. Its release run gave SIGNOFF PASS with the release bars at both levels of both grades
in 101 minutes (record 27, whose table gives its figures). Compared with release 1.1 it has:

- the 1.5 GHz grade, built by `make GRADE=1500` in `build/1500/` from the same sources, with its own sign-off
  configurations `signoff/lane_tile_1500.toml` and `signoff/lamego_trig_1500.toml` beside its locked limits;
- register revision 2 in the RTL, model, testbench and vectors, where release 1.1 made it by a metal-only ECO; that ECO
  is kept in `eco/` as the procedure of the next one (`eco/README.rst`);
- an event FIFO whose entries behind the head form a ring, so that `event_ready` passes one late select, with the
  registers it reaches clocked just ahead of the mean (records 21 and 25);
- wires extracted as sign-off extracts them in the routed and ECO stages and the hand-off (record 19), the tile's spare
  flops behind a clock gate held off (record 20), and the top's tile tree routed at three times the spacing and balanced
  to the tiles' mean arrival (record 26);
- hand-off views, power and pictures for each grade, named by grade.

The release notes are in `doc/release.rst`, and the design review's rows for this release in `doc/design_review.rst`.

Open items: one row in `tb/pending`, the project's own figure `lane_tile_1500_clock_setup_wns_ps`. After its clock
tree the 1.5 GHz tile reads -3.8 ps on its port budgets on placement parasitics; routing and the ECO close it to +0.4 ps
on extracted wires, and the tile's sign-off passes. The sign-off command does not read project rows, so the grade ran
with the release bars.

Known weaknesses, each listed with what was run:

- The sign-off mutant check counts survivors 24, 29, 90, 93 and 105 at the top and 12, 27, 91, 92, 107, 109 and 111 at
  the tile, of the same kinds as in release 1.1: clock gate enables, which change power but no output, a constant in the
  register file's reset, and the TIME_HI latch. The clock gating checks and the timestamp run of `tb/run_bench.sh` catch
  the gate-enable survivors and the TIME_HI latch outside the sign-off command, whose bench may not reach inside the
  design.
- The four-state check does not show that the recursion loop reset is needed, and the equivalence checker gave no answer
  on a deep fault at the top, as in release 1.0.
- The 1.5 GHz tile passes its port budgets at sign-off with +1.1 ps of setup. The budgets at 667 ps (150, 51 and 122
  ps) leave the tile little room, while flat timing keeps 63.8 ps on every path across a tile boundary.
- The tile pins' spread moves from build to build with the routing of the top's tree: builds of this release read 2.1 to
  6.7 ps at SS before the final one (record 26).
- The top's 20 spare flops still run on the live clock (about 0.035 mW), and no tile ECO was made.

Not run for this release: corners other than SS, TT and FF; power at corners other than TT; IR drop with the chip's
bumps; mirrored placements of the top; and the flat timing of four copies on the chip.

Release 1.1 is rebuilt from its commit fe0850c beside the lock of that release, which held only the two 1.40625 GHz
limits files. Beside today's lock its lock check fails, because that commit carries the testbench of register revision
1 and `signoff/pending`, and its sign-off run stops there.

## Release 1.1 (history)

Release 1.1 is commit fe0850c. Compared with release 1.0 it has:

- spare cells in both levels, placed at the floorplan and kept by every later stage (*Lamego-TRIG specification*,
  section ECO readiness), and 120 ps of setup kept at the register file's read data for register map changes;
- register revision 2 (ID 0x4C540002, FIFO_LEVEL with an empty and a full flag; *Lamego-TRIG interface*, section Register
  revisions), made as a metal-only ECO: an RTL and testbench patch in `eco/rev2/function.patch` that make applies to a
  copy of the frozen sources, a gate-level patch of 24 spare gates in `eco/rev2/patch.tcl`, the ECO stage
  `eco/rev2/layout.tcl`, its proofs and its own sign-off configuration `signoff/lamego_trig_rev2.toml`;
- power and the hand-off views from the ECO layout.

The frozen RTL in `rtl/` is that of release 1.0. Make proves the base netlist equal to it and the ECO netlist equal to
the patched RTL.

Open items of release 1.1: none. Its `signoff/pending` listed no row. Its targets against its release run are in
record 18 (`runs/18_release.rst`).

Known weaknesses, each listed with what was run:

- The sign-off mutant check counts survivors 23, 28, 90, 93 and 104 at the top and 12, 27, 91, 92, 107, 109 and 111 at
  the tile, as in release 1.0. The clock gating checks and the timestamp run of `tb/run_bench.sh` catch the gate-enable
  survivors and the TIME_HI latch outside the sign-off command, whose bench may not reach inside the design. Mutant 93
  changes no output at the specified clocks.
- The four-state check does not show that the recursion loop reset is needed, and the equivalence checker gave no answer
  on a deep fault at the top (`event_source` in `u_control.u_select`), as in release 1.0.
- Hold at the top has +0.3 ps at FF at sign-off, on the scan path between two tile reset registers in the strip
  (`u_control.u_reset.tile_rst[12]` to `tile_rst[13]`), where the flow's own timing gave +3.1 ps.
- Flat timing of the row counts the input budget of `event_ready` from the mean clock arrival of every register of the
  row, the tiles' included, and then misses it by 16.9 ps into the FIFO level. The block's sign-off and its timing views
  count from the top's own registers, as the specification's port convention says, and pass it at +7.4 ps. Release 1.0
  had +6.6 ps flat.
- The sign-off configuration of the ECO does not hold M1 frozen, because its check counts a new V1 via on a spare's M1
  pin as an M1 change. The layer by layer GDS comparison shows the M1 mask unchanged.
- No tile ECO was made. The tile's spares and the steps for a tile ECO are in the specification, section Metal-only ECO.

Not run for this release: corners other than SS, TT and FF; power at corners other than TT; IR drop with the chip's
bumps; mirrored placements of the top; the flat timing of four copies on the chip; and the integration guide's figures,
which are of release 1.0.

## Release 1.0 (history)

Release 1.0 is commit 9c5f157. Its release run, `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6` on a clean
checkout of that commit with an empty build folder, gave SIGNOFF PASS at the tile (27 checks) and the top (29 checks).
That checkout had no locked files beside it, so its lock check read not applicable. Its record is
`runs/15_release.rst`. Release 1.0 had no spare cells and register revision 1.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, testbench, coverage and mutants) at both levels, the flow
of the 1.40625 GHz grade at full size at both levels through detailed routing, the ECO and GDS, the routed layout check
of each level with its failing inputs, the early sign-off run on each placed level, the project's own checks with their
failing inputs, the equivalence of each level's last netlist with the RTL, the spare cell checks of both levels, the
metal-only ECO checkers on their bad inputs, the outline, pins and pin order of both levels against release 1.2 with
their failing inputs, the power bars' check on its failing input, and the report of the paths from `event_ready` with its failing
input. Of the 1.5 GHz grade it checks only the
configurations and the design descriptions, which share the RTL and testbench; its flow, its layout checks and the
comparison of the two grades' pins are left to `make signoff`. The metal-only ECO of register revision 2 no longer runs
on main, since the sources carry it; `eco/README.rst` says which of its targets still run and why the others do not. It
took 32 minutes on 15 cores on a clean checkout of commit 7efda83 with an empty HOME.
Single steps:

| Command | What it does |
|---|---|
| `make GRADE=1500 TARGET` | any target below for the 1.5 GHz grade, in `build/1500/` |
| `make lane_tile` | tile: synthesis, floorplan, placement, clock tree, routing, power recovery, ECO, GDS, checks and pictures under `build/lane_tile/` |
| `make lamego_trig` | top: tile views, synthesis, floorplan, placement, clock tree, routing, power recovery, ECO, GDS, checks, pictures, flat timing and the insertion and skew check under `build/lamego_trig/` |
| `make lane_tile-route-check lamego_trig-route-check` | the routed layout check of each level and its stage slack |
| `make eco-instances-bad eco-gds-layers-bad` | the metal-only ECO's component and GDS layer checks failing on their bad inputs (`eco/README.rst`) |
| `make spares-lane_tile spares-lamego_trig` | the largest distance from a register to a spare of each kind, at each level |
| `make signoff` | both grades side by side: rebuilds both levels, runs the project's checks and the sign-off command in full on the tile, then on the top, and compares the two grades' outlines, pins and pin order (`SIGNOFF_FLAGS=--release` for the release bars, which a grade with rows in `tb/pending` runs without; four sign-off jobs for each run by default, `SIGNOFF_JOBS`; not in CI) |
| `make checks` | four-state reset check, scan shift through every chain, SLVT share, hold buffer area, stage slack |
| `make handoff` | the hand-off views of both levels of the 1.40625 GHz grade, or of the 1.5 GHz grade with `GRADE=1500` (below) |
| `make power` | power of the grade's routed row under the workload with sequencing held off and on, the bench clocked at the grade's period, in `build/power/` or with `GRADE=1500` in `build/1500/power/` (about 15 minutes each) |
| `make release-pins` | the outline, pins and pin order of both levels' final layouts against those of release 1.2 in the same grade, listed in `tests/cases/release_1.2/` (`release-pins-bad` shows it failing on a pin moved by a track) |
| `make release-views` | the `clk` and `reg_clk` insertion delays at SS and FF against release 1.2, each within 10 ps: the earliest and latest register in the top's functional views at 40 ps of slew at the pin, and the port registers' mean in the skew check; builds the grade's hand-off views first; a figure that `tb/pending` names is reported open (`release-views-bad` fails on a view 12 ps later than the build's own) |
| `make power-bars` | the grade's `make power` figures and, where the build has them, its sign-off power against the power bars: 0.92 of release 1.2's figure rounded down to 0.01 mW where lower is better, and release 1.2's figure as a floor for the gating figures where higher is better; prints the table of bars and figures; a figure that `tb/pending` names is reported open (`power-bars-bad` fails on figures 0.01 mW over their bars) |
| `make release-reference RELEASE_BUILD=DIR` | writes the pin lists, clock figures and power bars of `tests/cases/release_1.2/` again from a build of release 1.2 with both grades, their hand-off views and sign-off runs, and its power runs in `RELEASE_POWER_BUILD` if they lie elsewhere |
| `make power-units` | the power of both runs of `make power` by unit of the tile and the top, split by source, into clock network, sequential, combinational and leakage, with the registers' activity and what LVT would save in the SLVT cells, in `build/power/units/`; `make power-units-signoff` does the same for the sign-off folders of both levels, and `make power-units-bad` shows it failing (record 28) |
| `make power-glitch` | the tile's glitch power at TT: lane 8's ports under the workload replayed on the grade's routed tile at zero delay and with its delays from SDF, priced by the timer and broken down by unit, in `build/glitch/1406/` or with `GRADE=1500` in `build/glitch/1500/` (about a minute; `GLITCH_TILE_DIR` names another ECO stage folder, and `power-glitch-bad` shows it failing, record 30) |
| `make lamego_trig-event-ready` | the setup at SS of the worst path from `event_ready` and of the worst into the FIFO's fill level on the routed top, each with its endpoint (`lamego_trig-event-ready-bad` shows it failing) |
| `make images` | pictures of the tile's edge and of the spare cells of both levels, and the placed and final picture of each level named by grade in `build/images/` or with `GRADE=1500` in `build/1500/images/` (those alone with `make layout-images`) |
| `sh tb/run_bench.sh` | every testbench run in Verilator, with the clock gating checks and the timestamp run |
| `signoff run signoff/lane_tile.toml` | sign-off of a level (`--only GROUPS` while working) |

Stages are redone when the content of their inputs changes. Make `build/` a link to a folder with room (the flow
writes about 5 GB).

## Hand-off views

The chip places four copies of `lamego_trig`, one for each input channel. You build the views that chip integration
needs for each speed grade with

    make handoff
    make GRADE=1500 handoff

The target reads the database of each level's last layout stage in the grade's build folder: the tile's setup and hold
ECO after routing (`build/lane_tile/eco/`) and the top's (`build/lamego_trig/eco/`), or the same under `build/1500/`
for the 1.5 GHz grade. `HANDOFF_TILE_STAGE` and `HANDOFF_TOP_DIR` in `handoff.mk` name these stages. It writes one
folder for each level, and every folder and file is named by the grade: `build/handoff/lamego_trig_1406/` and
`lane_tile_1406/` for the 1.40625 GHz grade (711 ps), and `build/1500/handoff/lamego_trig_1500/` and `lane_tile_1500/`
for the 1.5 GHz grade (667 ps). The LEF macros, Liberty cells and netlist modules keep the names `lamego_trig` and
`lane_tile` in both grades, so either grade drops into the same instances. The target takes about 3 minutes on built
layouts, and builds the layouts first where they are missing or out of date. CI needs none of these files, and none is
committed.

| File in `build/handoff/lamego_trig_1406/` (the same in `lane_tile_1406/`, and with `1500` for the other grade) | Contents |
|---|---|
| `lamego_trig_1406.gds` | layout, with the sixteen tiles merged |
| `lamego_trig_1406.lef`, `lamego_trig_1406.def` | abstract and routed layout |
| `lamego_trig_1406.v`, `lamego_trig_1406.spef` | routed netlist, and its wires extracted in OpenROAD as in the routed and ECO stages; the tile instances take the tile's |
| `lamego_trig_1406_MODE_CORNER.lib` | Liberty timing views of `func` and `shift` at SS, TT and FF, each corner written in a session of its own |
| `lamego_trig_1406_func.sdc`, `lamego_trig_1406_shift.sdc` | clocks and port budgets of each mode at the grade's period, with no internal names |
| `lamego_trig_1406_flat_timing.rpt` | flat timing of the whole block at SS and FF at the grade's period, every tile included (top only) |
| `lamego_trig_1406_pins.rpt`, `lamego_trig_1406_manifest.txt` | pins by edge and layer, and the grade, its clock period and the checksum and source of every file |

Before it writes the manifest, the target checks that the views agree on every port, and that the functional
constraints and the flat timing report clock `clk` at the grade's period. `make handoff-bad` (with `GRADE=1500` for
that grade) shows it stopping on a missing final database and failing on a port without a budget or a pin, and on the
top's views checked against the other grade's period. The document *Lamego-TRIG integration* tells the chip integrator
how to place, clock and connect the four copies.

## What you need

- The sign-off command `signoff` (1.6 or later), which judges every level from `signoff/NAME.toml`.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with their versions and
  the step each runs.
- OpenROAD, KLayout, Verilator 5, Python 3 and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration guide, release notes |
| `rtl/` | RTL, one module per file; `lamego_pkg.sv` holds `SOURCES` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | top-level testbench, its vectors and the project's check benches |
| `constraints/` | constraints by level and mode |
| `flow/` | Tcl flow library and the scripts of each level |
| `scripts/`, `checks.mk`, `handoff.mk`, `power.mk` | the project's own checks, pictures, hand-off and power runs |
| `eco/` | the metal-only ECO procedure of register revision 2, kept for the next ECO: its patches, ECO stage, proofs and make files (`eco/README.rst`) |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, pictures and sign-off excerpts |
| `tools/` | everything that names the installed tools |
