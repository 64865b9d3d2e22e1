# Lamego-TRIG

Lamego-TRIG is the filtered trigger path of a real-time oscilloscope acquisition ASIC. It takes sixteen 8-bit samples
every cycle of a 1.40625 GHz clock (22.5 GS/s), runs two first-order filters on every sample as a look-ahead recursion,
finds threshold crossings with hysteresis, interpolates each crossing to 1/64 of a sample, and reports time-stamped
events 29 cycles after the sample. It is hardened in ASAP7 as one top level, `lamego_trig`, that holds sixteen copies
of one hard macro, the lane tile `lane_tile`, in a row. The chip places four copies of the top, one for each input
channel.

![The routed top level: sixteen lane tiles from lane 0 (left) to lane 15 under the M7 straps, the clock trunk and sample pins along the bottom, the control region at the right end](runs/img/lamego_trig_route.png)

**Release 1.0 is signed off.** The sign-off command gives SIGNOFF PASS at both levels, with the release bars, in the
release run on a clean checkout of commit 9c5f157 (tag `v1.0`): the tile with 27 checks passed and the top with 29,
every check that applies. No item is pending (`signoff/pending`). Flat timing of the routed row, every tile included,
meets setup and hold at SS and FF. The sample-to-event latency is 29 cycles on every event, unchanged since the RTL
freeze (`FIGURE latency_cycles 29` of the workload run in that release run, and the latency goal of the top's sign-off).

The table gives each target against the figure of the release run: `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit 9c5f157 (tag `v1.0`) with an empty build folder, which rebuilds both levels, runs the project's checks
and runs the sign-off command in full, with the release bars, on the tile and then the top. Its excerpts are in
`runs/signoff/` and its record is `runs/15_release.rst`.

| Target | Specification | Release run |
|---|---|---|
| Main clock at SS, setup | 711 ps, worst slack at least 0 | sign-off +9.4 ps at the top and +4.8 ps at the tile against its port budgets; flat routed row +11.7 ps between registers, +104.2 ps on the worst path across a tile boundary |
| Hold at FF | at least 0 | sign-off +3.7 ps at the top (shift mode) and +3.5 ps at the tile; flat routed row +3.7 ps |
| Clock insertion and skew | at most 650 ps and 120 ps to every flop | 533.4 ps and 53.4 ps at SS (363.3 and 45.7 ps at FF), flat |
| Tile clock pins, port registers | within 5 ps, within 30 ps of the mean | 2.5 ps; 22.0 ps at SS and 20.0 ps at FF, flat; sign-off port skew 25.4 ps against 35.6 ps |
| Sample-to-event latency | constant, at most 30 cycles | 29 on every event |
| Throughput | 16 samples a cycle | 16 |
| Tile size | about 19,000 cells (limit 57,000) | 18,806 logic cells at sign-off, 25,915 cells routed with buffers included |
| Top's own logic | about 25,000 cells (limit 75,000) | 7,173 synthesized, 12,711 routed with buffers included |
| Tile utilization | 62% | 63.3% routed |
| Die area | tile at most 5,800 um2, top at most 110,000 um2 | 5,565.8 um2 and 105,302 um2 (747.1 x 140.9 um, 5.3:1, channels 2.16 um) |
| SLVT share | at most 35% of instances | 23.1% of the whole row, tile 23.6% |
| Hold buffers | under 7% of cell area | 2.84% of the whole row, tile 2.82% |
| Static IR drop | 1.5% a level | tile 0.51%, top 0.31% |
| Port buffers | a buffer at every switching tile pin | every pin of the tile, the feedthrough buses included |
| Router violations | none | 0 at both levels |
| DRC and LVS | clean | 0 violations beside the kit's stock markers; LVS passes at both levels |
| Power at TT under the workload | not set | 162.7 mW for one copy, each tile 9.88 mW |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches (217 of 218) |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 17 of 20, tile 28 of 30 and 15 of 20 |

## Release 1.0

Release 1.0 is commit 9c5f157, tagged `v1.0`. It contains:

- the RTL of both levels, frozen at 014ab38 with one later change (295327c, the hold ports, for the tile's sign-off
  report on its port buffers; see *Lamego-TRIG specification*, section RTL freeze), the bit-exact model, the testbench
  with twelve sign-off runs and the timestamp run and clock gating checks of `tb/run_bench.sh`;
- the specification, the interface description, the design review and the integration guide (`doc/`), whose
  figures later commits bring to the release run, as they do the records and excerpts in `runs/`;
- the flow of both levels from RTL to GDS: synthesis, floorplan, placement with scan stitching, clock tree, routing,
  and a setup and hold ECO on the routed database that keeps the clock tree, with the project's checks of each stage;
- the sign-off configuration of both levels and the hand-off views (`make handoff`, below).

Closed in this release: a port buffer on every tile pin, with the lane 8 choice taken off the pass-through slots into
hold ports (record 09); the tile's partition budgets for buffered pins (record 10); hold at both corners and in both
modes, closed on the routed database (record 11); testbench checks of clock gating (record 12); the TIME_HI read across
the timestamp wrap, trigger enable off while armed (record 13); and the measured clock gating of source B (record 14,
*Lamego-TRIG specification*, section Measured gating).

Open items: none. `signoff/pending` lists no row.

Known weaknesses, each listed with what was run in `tests/README.rst` and `doc/design_review.rst`:

- The sign-off mutant check counts survivors 23, 28, 90, 93 and 104 at the top and 12, 27, 91, 92, 107, 109 and 111 at the tile. Ten gate-enable survivors are caught by the clock gating checks and the
  TIME_HI latch by the timestamp run of `tb/run_bench.sh`, outside the sign-off command, whose bench may not reach inside
  the design. Mutant 93 changes no output at the specified clocks.
- The four-state check does not show that the recursion loop reset is needed: it still passes with that reset removed.
- The equivalence checker gave no answer on a deep fault at the top (the flop `event_source` in `u_control.u_select`).
- The clock gating checks do not judge the configuration and FIFO gates, and the RTL gates a lateral stage's remote
  register by the local value's valid bit (*Lamego-TRIG specification*, section Clock gating).

Not run for this release: corners other than SS, TT and FF; power at corners other than TT; IR drop with the chip's
bumps (the sign-off command feeds each rail over all of its M7 pin shapes); mirrored placements of the top; and the
flat timing of four copies on the chip.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, testbench, coverage and mutants) at both levels, the flow
at full size at both levels through detailed routing, the ECO and GDS, the routed layout check of each level with its
failing inputs, the early sign-off run on each placed level, the project's own checks with their failing inputs, and
the equivalence of each level's last netlist with the RTL. It took 26 minutes on 15 cores at commit 9c5f157.
Single steps:

| Command | What it does |
|---|---|
| `make lane_tile` | tile: synthesis, floorplan, placement, clock tree, routing, ECO, GDS, checks and pictures under `build/lane_tile/` |
| `make lamego_trig` | top: tile views, synthesis, floorplan, placement, clock tree, routing, ECO, GDS, checks, pictures, flat timing and the insertion and skew check under `build/lamego_trig/` |
| `make lane_tile-route-check lamego_trig-route-check` | the routed layout check of each level and its stage slack |
| `make signoff` | rebuilds both levels, runs the project's checks and the sign-off command in full on the tile and then the top (`SIGNOFF_FLAGS=--release` for the release bars; about an hour and a half; not in CI) |
| `make checks` | four-state reset check, scan shift through every chain, SLVT share, hold buffer area, stage slack |
| `make handoff` | the hand-off views of both levels (below) |
| `make power` | power of the routed row under the workload with sequencing held off and on (about 15 minutes) |
| `sh tb/run_bench.sh` | every testbench run in Verilator, with the clock gating checks and the timestamp run |
| `signoff run signoff/lane_tile.toml` | sign-off of a level (`--only GROUPS` while working) |

Stages are redone when the content of their inputs changes. Make `build/` a link to a folder with room (the flow
writes about 5 GB).

## Hand-off views

The chip places four copies of `lamego_trig`, one for each input channel. You build the views that chip integration
needs with

    make handoff

It reads the database of each level's last layout stage, the setup and hold ECO after routing (`build/lane_tile/eco/` and
`build/lamego_trig/eco/`, named by `HANDOFF_TILE_STAGE` and `HANDOFF_TOP_STAGE` in `handoff.mk`), and writes one folder
for each level under `build/handoff/`. It takes about 2 minutes on built layouts, and builds the layouts first where
they are missing or out of date. CI needs none of these files, and none is committed.

| File in `build/handoff/lamego_trig/` (and the same in `lane_tile/`) | Contents |
|---|---|
| `lamego_trig.gds` | layout, with the sixteen tiles merged |
| `lamego_trig.lef`, `lamego_trig.def` | abstract and routed layout |
| `lamego_trig.v`, `lamego_trig.spef` | routed netlist and extracted wires; the tile instances take the tile's |
| `lamego_trig_MODE_CORNER.lib` | Liberty timing views of `func` and `shift` at SS, TT and FF, each corner written in a session of its own |
| `lamego_trig_func.sdc`, `lamego_trig_shift.sdc` | clocks and port budgets of each mode, with no internal names |
| `lamego_trig_flat_timing.rpt` | flat timing of the whole block at SS and FF, every tile included (top only) |
| `lamego_trig_pins.rpt`, `lamego_trig_manifest.txt` | pins by edge and layer, and the checksum and source of every file |

Before it writes the manifest, the target checks that the views agree on every port. `make handoff-bad` shows it
stopping on a missing final database and failing on a port without a budget or a pin. The document *Lamego-TRIG
integration* tells the chip integrator how to place, clock and connect the four copies.

## What you need

- The sign-off command `signoff` (1.6 or later), which judges every level from `signoff/NAME.toml`.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with their versions and
  the step each runs.
- OpenROAD, KLayout, Verilator 5, Python 3 and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration guide |
| `rtl/` | RTL, one module per file; `lamego_pkg.sv` holds `SOURCES` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | top-level testbench, its vectors and the project's check benches |
| `constraints/` | constraints by level and mode |
| `flow/` | Tcl flow library and the scripts of each level |
| `scripts/`, `checks.mk`, `handoff.mk`, `power.mk` | the project's own checks, pictures, hand-off and power runs |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, pictures and sign-off excerpts |
| `tools/` | everything that names the installed tools |
