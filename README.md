# Lamego-TRIG

Lamego-TRIG is the filtered trigger path of a real-time oscilloscope acquisition ASIC. It takes sixteen 8-bit samples
every cycle of a 1.40625 GHz clock (22.5 GS/s), runs two first-order filters on every sample as a look-ahead recursion,
finds threshold crossings with hysteresis, interpolates each crossing to 1/64 of a sample, and reports time-stamped
events 29 cycles after the sample. It is hardened in ASAP7 as one top level, `lamego_trig`, that holds sixteen copies
of one hard macro, the lane tile `lane_tile`, in a row.

![The routed top level: sixteen lane tiles from lane 0 (left) to lane 15 under the M7 straps, the clock trunk and sample pins along the bottom, the control region at the right end](runs/img/lamego_trig_route.png)

**The design is not signed off.** Both levels are built at full size from committed files through detailed routing
and GDS, and the sign-off command has been run in full on each: the tile is OPEN on its own port budgets and on the
pins of its feedthrough buses, which have no port buffer, and the top is OPEN on the tile's level and on one hold end
in the shift mode (`runs/signoff/`, `signoff/pending`). Flat timing of the routed row, every tile included, meets setup
and hold. The RTL is frozen at commit 014ab38 (see *Lamego-TRIG specification*, section RTL freeze). The table gives
each target against the figure of the build of commit 86cf588, recorded in `runs/08_first_full_pass.rst` (the other
records give the history).

| Target | Specification | Measured | Record |
|---|---|---|---|
| Main clock at SS, setup | 711 ps, worst slack at least 0 | flat routed row +7.2 ps, +52.3 ps across tile boundaries; top routed +3.2 ps through the tile views (sign-off +8.5 ps); tile routed -34.9 ps against its own port budgets (sign-off -25.5 ps) | 08 |
| Hold at FF | at least 0 | flat routed row +1.9 ps; top routed +3.5 ps (sign-off +2.2 ps, and -6.0 ps in the shift mode); tile routed +0.8 ps (sign-off -1.6 ps at SS) | 08 |
| Clock insertion and skew | at most 650 ps and 120 ps to every flop | 532.7 ps and 62.8 ps at SS (364.7 and 51.9 at FF), routed | 08 |
| Tile clock pins, port registers | within 5 ps, within 30 ps of the mean | 1.9 ps, 21.9 ps at SS and 19.7 ps at FF | 08 |
| Sample-to-event latency | constant, at most 30 cycles | 29 on every event | testbench, workload run |
| Throughput | 16 samples a cycle | 16 | testbench, workload run |
| Tile size | about 19,000 cells (limit 57,000) | 24,646 routed | 08 |
| Top's own logic | about 25,000 cells (limit 75,000) | 13,077 routed | 08 |
| Tile utilization | 62% | 62.0% routed | 08 |
| Floorplan | about 5:1, channels at most 10 um | 747.1 x 140.9 um (5.3:1), channels 2.16 um | 04 |
| SLVT share | at most 35% of instances | 20.3% of the whole row, tile 20.8% | CI run of 3e7d275 |
| Hold buffers | under 7% of cell area | 2.18% of the whole row, tile 2.11% | CI run of 3e7d275 |
| Static IR drop | 1.5% a level | tile 0.49%, top 0.38% | full sign-off runs |
| Router violations | none | 0 at both levels | 08 |
| DRC and LVS | clean | 0 violations beside the kit's stock markers (tile 36 of 70 windows, top 225 of 1,125); LVS passes at both levels | full sign-off runs |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | CI run of 3e7d275 |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30) and 85% (17 of 20); the survivors and their reasons are in `tests/README.rst` | sign-off function run of c9374f6 |

Open items and their causes stand in `signoff/pending`.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, testbench, coverage and mutants) at both levels, the flow
at full size at both levels through detailed routing and GDS, the routed layout check of each level with its failing
inputs, the early sign-off run on each placed level, the project's own checks with their failing inputs, and the
equivalence of each level's last netlist with the RTL. It takes about 25 minutes on 15 cores. Single steps:

| Command | What it does |
|---|---|
| `make lane_tile` | tile: synthesis, floorplan, placement, clock tree, routing, GDS, checks and picture under `build/lane_tile/` |
| `make lamego_trig` | top: tile views, synthesis, floorplan, placement, clock tree, routing, GDS, checks, picture, flat timing and the insertion and skew check under `build/lamego_trig/` |
| `make lane_tile-route-check lamego_trig-route-check` | the routed layout check of each level and its stage slack |
| `make signoff` | rebuilds both levels, runs the project's checks and the sign-off command in full on the tile and then the top (about an hour and a half; not in CI) |
| `make checks` | four-state reset check, scan shift through every chain, SLVT share, hold buffer area, stage slack |
| `sh tb/run_bench.sh` | every testbench run in Verilator |
| `signoff run signoff/lane_tile.toml` | sign-off of a level (`--only GROUPS` while working) |

Stages are redone when the content of their inputs changes. Make `build/` a link to a folder with room (the flow
writes about 5 GB).

## What you need

- The sign-off command `signoff` (1.6 or later), which judges every level from `signoff/NAME.toml`.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with their versions and
  the step each runs.
- OpenROAD, Verilator 5, Python 3 and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | RTL, one module per file; `lamego_pkg.sv` holds `SOURCES` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | top-level testbench, its vectors and the project's check benches |
| `constraints/` | constraints by level and mode |
| `flow/` | Tcl flow library and the scripts of each level |
| `scripts/`, `checks.mk` | the project's own checks and pictures |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, pictures and sign-off excerpts |
| `tools/` | everything that names the installed tools |
